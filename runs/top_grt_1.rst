.. ----------------------------------------------------------------------------
.. top_grt_1.rst  Repairs after global routing of the top, first run
.. ----------------------------------------------------------------------------

==================================================
Top GRT 1: repairs after global routing, first run
==================================================

1. Run
======

The global-route stage of the top was run on a copy of the clock-tree
database of top_route_3 (``4_cts.odb``, the first supply grid, the routed bank
views of bank_signoff_2) on 3 threads, with ``flow/vrf_top/grt_repair.tcl``
as ``POST_GLOBAL_ROUTE_TCL``, to see the hook run through before a whole
flow takes it. It took 10 min 49 s, 163 s of them in the hook. Figures are
the flow's, with global-route parasitics, over the slow and fast corners.

2. Figures
==========

==========================================  ============  ============
Step                                        Setup (ps)    Hold (ps)
==========================================  ============  ============
after the stock repairs of the stage        +0.3          +9.7
slew repair (margin 20%), one clock-leaf    +2.8          +10.1
buffer, setup (margin 40 ps) and hold
resets in shift, before repair              +47.5         -107.8
resets in shift, after 13 hold buffers      +47.5         +10.4
after legalization and global route (func)  +2.0          +10.1
==========================================  ============  ============

The stock repairs left two pins over the 320 ps slew limit (place12311/A at
447 ps, place12302/A at 395 ps); the hook's ``repair_design`` put 209 buffers
on 180 nets, and none was over the limit afterwards. The clock sink
u_reset.bank_reset_n[0] (117.5 ps at the slow corner) got its buffer.
``repair_timing`` did not reach the 40 ps setup margin at one endpoint
(u_port.rf_ready, RSZ-0062). The removal of the four reset synchronizer flops
in shift went from -107.8 ps to +10.4 ps. Legalization took 12,810 cells, with
186 um of moves in all (the largest 62.1 um).

3. Open
=======

The effect on sign-off is judged only by a whole run of a top rebuilt with
the hook. The first version stopped on ``unset_input_delay`` of the reset
ports, which the constraints' helper refuses for delays with a reference pin;
those minimum delays now stay in the stage's constraints, with the functional
hold exception on the two ports restored.
