.. ----------------------------------------------------------------------------
.. top_route_5.rst  Top on the bank views of tables over the transition
.. ----------------------------------------------------------------------------

=============================================================
Top route 5: whole flow and sign-off on the new bank views
=============================================================

1. Run
======

``make top-handoff TOP_CORES=11`` at commit e2fdb42, on the routed bank of
release_1 with its views written again as tables over the input transition
(views_1), from placement to the hand-off views (17:05 to 18:40 UTC; global
route with the repair hook 15 min, detailed route 64 min, 26 and then 0
violations in its last passes). Then the whole ``signoff`` run on 8 threads
with ``--record`` (18:47 to 19:45 UTC, drc 2,968 s), and the own checks on the
hand-off: ``make flat-timing``, ``final-checks``, ``netsim``,
``netsim-saif`` and ``power-ir``.

2. Sign-off
===========

SIGNOFF OPEN, 27 checks passed; slack and electrical are open on their
pending rows. DRC 0 judged markers (438,748 in the 17 rules that stock
blocks break too), LVS pass, router 0, antenna N/A (the kit has no rules).

=========  ==================  ==================  ==================
Mode       Setup SS / TT / FF  Hold SS / TT / FF   Removal SS / TT / FF
           (ps)                (ps)                (ps)
=========  ==================  ==================  ==================
func       -11.2 / +189.3 /    +3.7 / +9.5 / +5.9  n.a.
           +291.1
shift      +1,076.6 / +1,087.2 +3.7 / +9.5 / +5.9  +44.8 / +17.9 / -3.5
           / +1,093.9
bist       -11.2 / +189.3 /    +3.7 / +9.5 / +5.9  n.a.
           +291.1
=========  ==================  ==================  ==================

Worst setup path (func, SS)::

    Startpoint: wr_addr[9] (input port clocked by clk)
    Endpoint: u_port.rf_ready$_SDFF_PN0_
      0.4000    1.1330 v input external delay
      0.0342    1.1709 v hold18372/Y (BUFx2_ASAP7_75t_R)
      0.0395    1.2104 v hold17574/Y (BUFx2_ASAP7_75t_R)
      0.0605    1.4312 v hold18347/Y (BUFx2_ASAP7_75t_R)
      ...
                1.6910   data arrival time
                -0.011189 slack (VIOLATED)

Slew is over the 320 ps limit on 5 spine pins at SS (place14909/A 371 ps,
place14764/A 340 ps, place10841/A 339 ps, _08285_/C and place11047/A 322 ps)
and on one at TT. Every bank input is within its new 320 ps limit. Clock
latency 683 ps, skew 116 ps at the top's registers, clock slew 32.7 ps. IR
drop 1.481% VDD. Power (sign-off's) 183.3 mW. 14,436 cells placed.

3. Against release_1
====================

==================================  ============  ============
Item                                release_1     top_route_5
==================================  ============  ============
setup, func SS (ps)                 +5.2          -11.2
flat setup, func SS (ps)            -49.2         -11.2
flat hold, func FF (ps)             -10.5         +2.8
flat shift hold, FF (ps)            -60.2         +2.8
removal in shift, FF (ps)           -64.7         -3.5
pins over the slew limit, SS        16            5
clock slew (ps)                     78.0          32.7
DRC markers judged                  465           0
==================================  ============  ============

The top now reads the banks' inputs as flat timing does, and every bank
boundary meets setup and hold flat. The one setup miss is a top path, seen
alike by the views and flat. At global route the hook met the removal with
11.7 ps in shift and its setup margin, but the legalization after it left
-68.6 ps of setup at global-route parasitics, which detailed routing and
extraction brought to -11.2 ps.

4. Own checks
=============

Flat timing FAIL on func and bist at SS (-11.2 ps, the path above), every
other session PASS. ``make top-handoff`` does not refresh the bank's hand-off
copy, so the view sessions were run again after ``make bank-handoff`` (``make
signoff`` makes the bank's hand-off first). On the new views the bank inputs
agree with flat timing within 3.2 ps (broadcast setup at SS +2.0 ps flat,
-1.2 ps on the views), the wake path is read 29 ps too pessimistically, and
hold from the bank outputs up to 38 ps too well (read data at SS, +2.8 ps
flat, +37.6 ps on the views).
Final checks PASS: SLVT bank
5.55%, top 11.28%, block 5.83%; 300,469 instances with taps, +7.1% on the
routed planned size of 280,644; channels 7.776 um; keep-out clean. Scan of 36
top and 4 bank chains, four-state reset and BIST on the flat netlist PASS.
Power at TT: full load 72.94 mW of standard cells, one third 34.00%, idle
5.14% (PASS). Own IR drop at 1.25 times full load: 1.520% VDD and 1.502% VSS
against 3% (top 0.958%, bank 0.562% against 2.375% and 0.625%), PASS.
