.. ----------------------------------------------------------------------------
.. top_route_4.rst  Top with the global-route repairs and the narrow M7 grid
.. ----------------------------------------------------------------------------

===================================================================
Top route 4: global-route repairs and the narrow M7 grid, whole flow
===================================================================

1. Run
======

``make top-handoff TOP_CORES=11`` at commit cad885b, on the routed bank of
release_1, from the floorplan to the hand-off views (15:27 to 16:50 UTC,
detailed route 48 min, 352, 150 and then 0 violations in its last passes). It
is the first whole flow with the global-route hook ``grt_repair.tcl`` and the
M7 straps of 0.544 um every 2.7 um. The flow read the bank views of the time,
with one ideal-transition value for each input.

While it ran, the bank views were rewritten as tables over the input
transition with the derates (views_1). The whole ``signoff`` run on the routed
top was then made with those views (a clean checkout of e2fdb42 beside the
lock, the layout copied in, 4 threads, 17:05 to 18:38 UTC), so its timing of
the bank inputs is the honest one and shows what a flow on the old views
leaves.

2. Results
==========

SIGNOFF FAIL, 24 checks passed. drc, clocks and levels failed only on pending
rows that nothing failed under any more (since removed), and record on the
figures recorded in release_1.

======================================  ============  ============  ==========
Item                                    release_1     top_route_4   Limit
======================================  ============  ============  ==========
DRC markers judged (M7.W.2)             465           0             0
Removal in shift, SS / TT / FF (ps)     -89.5 / -71.5 +61.4 / +28.8 >= 0
                                        / -64.7       / +8.4
Clock slew (ps)                         78.0          36.1          60
Setup, func SS (ps)                     +5.2          -36.0         >= 0
Hold, func FF (ps)                      +5.2          -4.5          >= 0
Pins over the slew limit, SS            16            200           0
IR drop, VDD                            1.465%        1.479%        1.9%
======================================  ============  ============  ==========

The M7 width rule, the reset removal and the clock leaf are closed by the
grid and the hook. Setup, hold and slew now miss at the bank inputs, which
the flow did not see: the broadcast into u_bank7 (-36.0 ps), scan_in[2] into
u_bank0 (-4.5 ps of hold at FF), and 200 bank input pins over the new 320 ps
limit (worst u_bank3/scan_in[1], 483 ps). The flow was rerun on the new views
(top_route_5).
