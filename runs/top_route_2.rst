.. ----------------------------------------------------------------------------
.. top_route_2.rst  Top routed on the bank views with a clock tree
.. ----------------------------------------------------------------------------

==========================================================
Top route 2: routing on the bank views with a clock tree
==========================================================

1. Run
======

The top was placed, given its clock trees and routed on bank views written
from the bank after clock tree synthesis (scan chains, tree and hold repair,
placement parasitics). Their ``clk`` pin gives 311.5 ps of
``min_clock_tree_path`` and 365.8 ps of ``max_clock_tree_path`` at SS, and
the top's trees were balanced to the mean, 338.7 ps. The bank outline and
pins are those of the routed bank. The flow ran on 3 threads. Global routing
used the layer capacities of ``flow/vrf_top/grt_layers.tcl``, with half of M2
and M3 kept for pin access.

2. Clock trees
==============

The bank tree reaches the bank pins 330 ps after the port. The first
balancing loop stepped all three trees by one 17 ps buffer at a time against
a tolerance of 4 ps, so they overtook each other and the loop stopped after
60 rounds at 1,005 ps. The tolerance is now 10 ps, a little over half a
step, and the trees met at once.

.. code-block:: text

   [INFO FLW-0947] round 0: clk 274.0, aclk 228.3, bank 685.9 (pins + 338.7) ps
   [INFO FLW-0947] round 24: clk 665.9, aclk 673.5, bank 668.3 (pins + 338.7) ps
   [INFO FLW-0949] trees balanced with 46 delay buffers at 673.5 ps

3. Global routing
=================

Global routing had no overflow. Setup repair at global routing closed the
BIST compare path and the far broadcast paths, and hold repair added 30
buffers to the 691 of the tree stage. The figures are listed below.

==============================  ==========================================
Figure                          Value
==============================  ==========================================
Overflow                        0
Usage M2 / M3 / M4 / M5         43.8 / 25.6 / 40.0 / 21.3 %
Usage M6 / M7                   29.3 / 0.1 %
Setup WNS before repair         -105.3 ps (``u_bist.bist_pass``), 26 endpoints
Setup WNS after repair          +0.8 ps
Hold WNS after repair           +10.0 ps (margin 10 ps)
Hold buffers, tree and route    691 and 30
==============================  ==========================================

The sign-off configuration was read on this database with ``--only
crossings,structure``. The netlist could not be read at first, because the
bank tree's buffers had output nets of their own instance names:

.. code-block:: text

   ERROR: Cannot add cell `\bank_clk_centre' because a signal with the same
   name was already created

The nets are now named with the suffix ``_out``, and the ECO stage renames
any net that shares an instance's name. With the nets renamed, structure
passed 7 of 7 and crossings 9 of 9, after the two constant response bits,
the unread write data bits and the bank chain outputs were listed with their
reasons.

4. Detailed routing
===================

Detailed routing started on 3 threads from the global route above. Its first
pass took 51 minutes and left 3,938 markers, and the second pass had brought
them down to 2,605 at a fifth of its work when this record was written. The
router's own figures are listed below.

==========================  ================  ==========================
Pass                        Markers at end    Time
==========================  ================  ==========================
Iteration 0                 3,938             51 min
Iteration 1                 not ended         about 35 min expected
==========================  ================  ==========================

The routed bank views, written later from the routed bank, give a mean
``clk`` insertion of 329.3 ps against the 338.7 ps that the trees were
balanced to, and the same LEF. The 9.4 ps shift is left to the repair of
the ECO stage (``flow/vrf_top/eco.tcl``) on the routed database, rather
than a new tree.

5. Not checked
==============

Detailed routing had not ended when this record was written, so the routed
timing, the ECO stage, the final report, the GDS, the hand-off views and the
physical sign-off (timing and layout) were not run on this top. The tree
script was changed after this run (net names, tolerance), so a rebuild by
``make`` gives a slightly different tree.
