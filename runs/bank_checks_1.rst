==========================================
Bank checks 1: each check on a bad input
==========================================

1. Purpose
==========

Every check that ``bank-ci`` runs on the bank was run once on an input that
must fail, so that a pass means something. The inputs were copies or edits
in a scratch folder, never in the repository. The placed database was the
one of Bank placement 1.

2. Results
==========

The checks, their bad inputs and what each reported are listed below.

========================  ==========================================  ===============
Check                     Bad input                                   Result
========================  ==========================================  ===============
``placed_check.tcl``      first placement, before ``global_connect``  fail, exit 1
``check_floorplan.py``    placed database with SRAM 0 turned to R0    fail, exit 1
``check_floorplan.py``    database file that does not exist           fail, exit 1
``mode_check.tcl``        func SDC with a misspelt port pattern       fail, exit 1
``mode_check.tcl``        func SDC without output delays              fail, exit 1
``check_gates.tcl``       expected clock-gate count set to 27         fail, exit 1
``stage.sh``              an input file that does not exist           fail, exit 1
========================  ==========================================  ===============

The first row was a real fault of the flow, not a planted one. Buffers that
placement and repair add join no supply net, and the check found them:

.. code-block:: text

   Placed check: 2 macros, 2 supply nets, 4140 floating supply pins
     supply pin place3973/VDD is not connected

``connect_supplies.tcl`` now reconnects them after detailed placement, and the
check reports 0 floating supply pins.

With SRAM 0 turned from MY to R0 about its origin, the floorplan check missed
both its corner and its orientation:

.. code-block:: text

   MISS  macro fakeregfile_64x64 SW   g_sram\[0\].u_sram.u_macro 8.360 and 0.036 um from the SW core edges
   MISS  macro fakeregfile_64x64 orie g_sram\[0\].u_sram.u_macro R0 (target MY)
   FLOORPLAN FAIL: 2 misses

The misspelt pattern ``bc_rd_vaild*`` and the missing output delays were
caught while the SDC was read:

.. code-block:: text

   Mode func: setup WNS 155.3 ps, TNS 0.0 ps, 1 constraint faults
     [WARNING STA-0366] port 'bc_rd_vaild*' not found.

   Mode func: setup WNS 155.3 ps, TNS 0.0 ps, 1 constraint faults
     Warning: There are 385 unconstrained endpoints.

The clock-gate check compared the netlist's 32 gates with a count of 27:

.. code-block:: text

   Clock gates: 32 in the netlist, 27 in the RTL

3. Not checked
==============

The shift-mode check lifts the case analysis on ``scan_en`` before it judges
unconstrained endpoints, because OpenSTA passes no clock edge through a clock
gate whose SE is held at 1 (3,110 endpoints were reported unconstrained
without it). Shift mode as written is timed only by sign-off. The scan-chain
trace of ``check_floorplan.py`` was not shown failing, because no chain is
stitched yet and the targets allow that.
