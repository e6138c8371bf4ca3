==========================================
Bank placement 1: first placed bank
==========================================

1. Run
======

The bank was taken from RTL to a legal global placement with ``make bank-ci
NUM_CORES=8`` on a clean build folder, with ``LEVELS`` = 6 in ``vrf_pkg``. The
flow is ORFS with the project's hooks: flat synthesis (LVT first, no adder
map, ``-noabc``), scan swap and outline before the floorplan, SRAMs in the
south corners, the bank's own grid, pins on the north edge, timing-driven
global placement, ``repair_design`` and ``repair_timing`` with a 20 ps
margin. Timing is read at SS (0.63 V, 100 C) with placement parasitics, an
ideal clock, 5% OCV, 30 ps setup uncertainty and the SRAM derated by 10%.
The placed bank is shown in ``vrf_bank_placed.png``.

2. Results
==========

The figures of the placed bank are listed below.

==============================  =====================================
Item                            Value
==============================  =====================================
Synthesized cells               32,011 (5,390 buffers, 2,641 flops)
Placed instances                29,623 (902 taps, 2 SRAMs)
Scan flops                      2,641 SDFHx1, no plain flop left
Clock gates                     32 ICGx1, as many as in the RTL
Die                             121.392 x 61.560 um
Core                            120.528 x 60.480 um (aspect 1.99)
Starting utilization            0.533 of the free core area
Placed utilization              0.505 of 6,821 um2 free
SLVT share                      6.3% of the instances
Global route (estimate)         0 overflow, 35% of M2 to M6 used
==============================  =====================================

Timing by mode is given in the next table (ps, setup at SS, hold with the
ideal clock).

=====  ========  ====  =====  =====================================================
Mode   WNS       TNS   Hold   Worst path
=====  ========  ====  =====  =====================================================
func   +155.3    0     +11.6  ``bc_rd_valid[3]`` to ``u_gate_edge.u_icg/ENA``
shift  +4605.5   0     +11.6  ``scan_en`` to ``u_visible.g_register[7].u_gate.u_icg/SE``
bist   +155.3    0     +11.6  ``bc_rd_valid[3]`` to ``u_gate_edge.u_icg/ENA``
=====  ========  ====  =====  =====================================================

The worst path between registers is the write decode from
``wr_entry[6]$_DFF_P_`` into ``u_visible.g_register[3].value[1]`` at
+267.3 ps, and the worst output is ``bk_rd_data[207]`` at +259.6 ps. The
edge gate's enable is the closest path because it comes straight from the
pins through an OR tree:

.. code-block:: text

     700.0  700.0 v input external delay
      25.8  727.3 v input182/Y (BUFx2_ASAP7_75t_L)
      59.9  787.2 v _58096_/Y (OR4x1_ASAP7_75t_R)
      42.4  829.6 v _58097_/Y (OR5x1_ASAP7_75t_SL)
      41.3  870.9 v _58098_/Y (OR5x1_ASAP7_75t_SL)
     -54.9 1026.1   library setup time
             155.3   slack (MET)

After the clock tree the gate's clock arrives one tree depth before the
registers' mean, which the port budget allows for (about 100 to 150 ps).

3. Cause and fix
================

The first placement left 4,140 supply pins of buffers from placement and
repair on no net, which ``placed_check.tcl`` reported (see Bank checks 1).
``connect_supplies.tcl`` now applies the grid's connection rules after
detailed placement. The same run had the core equal to the die, so pdngen
removed the vias of the rails on the south edge (PDN-0195) and made the M1
and M2 rail ends supply pins:

.. code-block:: text

   [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (32.7000 um, 0.0010 um) for VSS
   MISS  supply pin layer             572 shapes on ['M1', 'M2', 'M6'] (target M6)

The core now keeps one row pair from the die at the south and north edges and
one 0.432 um step at the west and east edges. The SRAMs sit 0.036 um above
the core edge, because ``place_macro`` puts their M4 pins on track.

The RTL changed from ``LEVELS`` = 8 to 6 between the runs, after the first
synthesis count. The comparison is given below.

=========================  =============  =============  =============
Item                       First run      L8, fixed      L6 (this run)
=========================  =============  =============  =============
``LEVELS``                 8              8              6
Synthesized cells          34,543         34,543         32,011
Core (um)                  124.8 x 62.6   124.0 x 62.1   120.5 x 60.5
Floating supply pins       4,140          0              0
Supply pin layers          M1, M2, M6     M6             M6
func WNS (ps)              +174.8         +131.1         +155.3
=========================  =============  =============  =============

4. Not checked
==============

The clock is ideal and there is no clock tree, routing, extraction or fast
corner yet. Scan chains are not stitched (each SI is tied to its own QN).
``signoff run --early`` on this database fails its ``sdc`` item in
``bank-ci`` because ``signoff/vrf_bank.toml`` has no ``[[timing.port]]``
entries yet; with the port budgets of the specification added to a copy of
that file the early run gave SIGNOFF PARTIAL (lock, placement, exceptions,
constrained and sdc passed). ``bank-ci`` took 15 min 21 s from synthesis
with ``NUM_CORES=8``.
