==========================================
Bank sign-off 2: whole run on the ECO bank
==========================================

1. Run
======

The whole sign-off of the bank was run on the routed bank after its edge-gate
ECO (Bank sign-off 1), with ``signoff run signoff/vrf_bank.toml -j 5
--record``, in 31 minutes. Every check group ran: function (bench, gate
simulation from three random starts and all ones on the synthesized and the
final netlist, coverage, mutants), logic, timing in every mode at SS, TT and
FF, layout and decks. The pending list held one row, the bank's IR drop.

2. Results
==========

The verdict was SIGNOFF OPEN: 26 checks passed, the IR drop is open, and
frozen, antenna, rebuilt, levels, goals, faults and record had nothing to
judge (record wrote ``runs/signoff.csv``).

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   FAIL  ir           0 of 2 items passed (pending)
   SIGNOFF OPEN vrf_bank (not signed off): 26 passed; open: ir

The slack of each mode and corner is listed below (ps).

======  =========  =========  =========  =========  =========  =========
Mode    Setup SS   Setup TT   Setup FF   Hold SS    Hold TT    Hold FF
======  =========  =========  =========  =========  =========  =========
func    +18.7      +120.7     +174.3     +20.5      +10.2      +1.4
shift   +4,678.3   +4,779.5   +4,825.9   +20.5      +10.2      +1.4
bist    +18.7      +120.7     +174.3     +20.5      +10.2      +1.4
======  =========  =========  =========  =========  =========  =========

The other figures are listed below.

=============================  ===============================================
Figure                         Value
=============================  ===============================================
Clock latency, skew            333 ps at SS, 62 ps; port registers 43 ps
Clock slew                     33.7 ps at TT
Power, workload                21.1 mW, of which 13.8 mW in the two SRAMs
IR drop                        0.649% VDD, 0.641% VSS (limit 0.5%)
DRC, router, LVS               0 markers (13,199 stock markers not judged),
                               0 violations, pass
Coverage, mutants              100% lines and branches, 30 of 30 and 20 of 20
Cells                          32,009 synthesized, 32,004 placed, 2,641 flops
Area                           die 121.392 x 61.560 um, 59.0% utilization
=============================  ===============================================

3. Open
=======

The IR drop needs a denser SRAM grid (Bank sign-off 1, section 3). Hold at FF
is +1.4 ps, below the 4 to 6 ps by which flat timing can read a bank's hold
lower, so the flat run of the top decides it.
