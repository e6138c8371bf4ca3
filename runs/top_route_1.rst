.. ----------------------------------------------------------------------------
.. top_route_1.rst  Top clock trees and global routing on placed bank views
.. ----------------------------------------------------------------------------

====================================================================
Top route 1: clock trees and global routing on the placed bank views
====================================================================

1. Run
======

The top was taken from placement through clock tree synthesis and global
routing on the bank views of the placed bank, which had no clock tree. Their
``clk`` pin carries the unbuffered clock net (2,750.7 ps of
``max_clock_tree_path``), so read-data slack and hold at the bank pins are
void, and the bank insertion delay was replaced by an assumed 250 ps
(``BANK_CLOCK_LATENCY``). Scan was stitched after global placement. The flow
ran on 3 threads. Every figure here is an estimate for these reasons.

2. Clock trees
==============

The bank clock pins were taken off ``clk`` before clock tree synthesis, so
the tree builder built the register trees of ``clk`` and ``aclk`` only. The
banks then got an H-tree along the middle of the spine, and each tree that
came out early got buffers at its root until all three met. The log gives
the stages of the bank tree and the balance.

.. code-block:: text

   [INFO FLW-0950] bank tree bank_clk_trunk_0: input 26.9 ps, slew 61.3 ps
   [INFO FLW-0950] bank tree bank_clk_centre: input 172.6 ps, slew 56.0 ps
   [INFO FLW-0950] bank tree bank_clk_pair_0: input 245.3 ps, slew 110.2 ps
   [INFO FLW-0950] bank tree u_bank0: input 356.0 ps, slew 83.3 ps
   [INFO FLW-0947] round 0: clk 277.5, aclk 219.7, bank 605.5 (pins + 250.0) ps
   [INFO FLW-0949] trees balanced with 41 delay buffers at 612.6 ps

The bank pins are reached 356 ps after the port, which is about 0.7 ps per um
of the 510 um path to the farthest bank. The top's registers must therefore
sit at the bank pins' arrival plus the bank's own insertion delay, and each
register tree got about 330 ps of delay buffers at its root. Timing repair
after the tree met setup (WNS -5.5 ps before, +0.1 ps after).

3. Global routing
=================

Global routing had no overflow, but the long spine nets took the lowest
layers, where M2 has 46 ohm/um. Setup repair at global routing then stalled
on the broadcast to the east column, and the run was stopped. A run with
resistance-aware layer assignment spent 7 minutes in the fourth overflow
iteration without progress and was stopped too. The layer capacities given
through ``FASTROUTE_TCL`` had no effect in either, because ORFS reads that
file only in the floorplan stage. They were moved to
``PRE_GLOBAL_ROUTE_TCL`` (``flow/vrf_top/grt_layers.tcl``), with half of M2 and
M3 kept for pin access. The figures are listed below.

==========================  ========================  ========================
Figure                      Stock capacities          M2 and M3 at 0.50
==========================  ========================  ========================
Overflow                    0                         0
Usage M2 / M4 / M6 / M7     42.1 / 33.1 / 22.3 / 0.0  43.0 / 39.7 / 30.5 / 0.1
Total usage                 23.6 %                    not read (run stopped)
Wire length                 835,326 um                not read (run stopped)
Setup WNS during repair     -68.8 ps                  -80.3 ps
Worst endpoint              ``u_bank3/bc_wr_valid[0]``  ``u_bank3/bc_wr_valid[1]``
==========================  ========================  ========================

.. code-block:: text

   M2             1144560        482098           42.12%             0 /  0 /  0
   M7              665810            48            0.01%             0 /  0 /  0
   Total          6003181       1413799           23.55%             0 /  0 /  0

The worst endpoints are the setup arcs of the bank inputs, which the view of
a bank without a clock tree does not give correctly, so the spine's timing
was judged again on the views of the bank with its tree.

4. Not checked
==============

Detailed routing, hold and the read-data paths were not run or not judged on
these views.
