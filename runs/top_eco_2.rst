.. ----------------------------------------------------------------------------
.. top_eco_2.rst  Threshold swaps on the routed top of top_route_5
.. ----------------------------------------------------------------------------

===================================================
Top ECO 2: threshold swaps on the routed top
===================================================

1. Run
======

``flow/vrf_top/eco_vt.tcl`` (``make top-eco-vt``) read the final database of
top_route_5 with its SPEF at the slow and fast corners and the functional
constraints. LVT, RVT and SLVT cells share one layout, so a swap moves no pin
and touches no wire. In each round the cells on the paths under 8 ps of setup
slack went to SLVT, each kept only while the hold slack at its output stayed
over 3 ps; then the drivers of the five pins that sign-off listed over the
slew limit went to SLVT. The database was timed by ``signoff run --only
slack,electrical`` in a checkout of its own with the layout copied in, which
extracts its own parasitics; no GDS was written and no other check was run.

2. Results
==========

100 cells were swapped in 12 rounds (96 on the setup paths, among them the
hold buffers of the wr_addr path, and 4 drivers).

=====================================  ============  ============
Item (sign-off, 8 threads)             top_route_5   top_eco_2
=====================================  ============  ============
setup, func and bist SS (ps)           -11.2         +10.4
hold, func SS / FF (ps)                +3.7 / +5.9   +3.7 / +5.9
removal in shift, FF (ps)              -3.5          -3.5
pins over the slew limit, SS           5             2
pins over the slew limit, TT           1             1
=====================================  ============  ============

The swaps close setup in every mode and corner without losing hold. Two slew
pins stay over the limit (place14909/A at 353 ps, place14764/A at 320.5 ps at
SS; place14909/A at 324 ps at TT): a faster threshold does not make up for a
driver that is too small for its net. The removal miss cannot be mended by
threshold swaps, since the reset path's buffers are RVT already. Both need a
buffer or a larger driver, so a repair with routing. The swapped database has
no GDS and no whole sign-off, so it is not the hand-off, and the swaps are
not yet a stage of the flow.
