.. ----------------------------------------------------------------------------
.. top_route_6.rst  Top closure: hold guard, spine repeaters, routed repair
.. ----------------------------------------------------------------------------

====================================================================
Top route 6: hold guard, spine repeaters and the routed repair stage
====================================================================

1. Run
======

The bank was built again from an empty ``build/`` (``make bank-handoff
NUM_CORES=12``). Its router went through the same markers as in release_1
(9,563 after the first pass, then 0), and its whole sign-off gave SIGNOFF PASS
with the same figures. The top then ran on 11 threads in the working checkout,
from placement to the final database and hand-off views, at the flow of commit
863740e. Run 6a stopped in detailed routing, run 6 went through. Detailed
routing of run 6 took 32 min (3,951 markers after the first pass, then 437,
291, 25, 2, 2, 0).

2. Cause of the setup miss at the ready register
================================================

In top_route_5, u_port.rf_ready missed setup by 11.2 ps on a path from
wr_addr[9] with three hold buffers of 134 ps. The clock tree at the port
registers was read with the project's clock script after the tree
(``make top-clocks-cts``, placement estimate with the clock wires on M5, SS),
for the tree of top_route_5's flow and for this run's.

=================================  ========  ========  ========  =========
Port registers on clk (SS)         min (ps)  mean      max       skew (ps)
=================================  ========  ========  ========  =========
flow of top_route_5                665.0     686.4     763.8     98.8
this run                           669.3     686.8     774.2     104.8
=================================  ========  ========  ========  =========

In both trees the maximum is one register, u_reset.bank_reset_n[0], which
hangs 76 um from its buffer and lies 87 ps after the mean. The branches behind
the eleven clock gates lie within 20 ps of the ungated registers, and the new
check before the tree balance added no delay buffer. The balance of the port
registers' clock branch is not the cause.

The paths themselves show it. The input delay refers to the mean arrival,
and no clock path is shared between it and the capturing register, so each
end is derated over the whole 700 ps of insertion. On the global-route
database of run 6a (placement estimate, SS) the launch read 746.2 ps and the
capture at rf_ready 647.8 ps, 98 ps apart, with the tree balanced. At FF the
same derate works the other way, so the short paths from the same inputs to
the broadcast registers (for example wr_addr[9] through three gates to
u_port.bc_wake[6]) need hold padding. The hold repair put
that padding on the start of the input's fanout, which the long path to
rf_ready shares. It did so with no setup guard in the stock repair of the
global-route stage (margin 0) and with whatever setup the placement estimate
still showed at the tree stage. Global routing then took the setup back.

3. Fixes and the two runs
=========================

- Hold buffers must leave ``HOLD_SETUP_GUARD`` of setup slack on every path
  through them, at the tree stage and in the global-route hook. Run 6a used
  40 ps and kept the stock repair of the global-route stage. Run 6 used 80 ps
  and replaced the stock repair by the hook (``SKIP_INCREMENTAL_REPAIR``).
- The removal margin of the reset synchronizers in shift is 25 ps at global
  route (``RESET_HOLD_MARGIN``), for the 15 ps lost in detailed routing in
  top_route_5.
- Spine repeaters are spaced by length after placement (120 um, 1,150
  repeaters). At placement the worst slew on a net of 100 um or more fell
  from 318.3 ps (BUFx3 over 198 um) to 205.3 ps, and the nets of 120 um and
  more from 1,138 to 56.
- The routed repair stage (``make top-eco``, ``flow/vrf_top/eco_route.tcl``)
  runs between detailed routing and the fill cells.

The global-route hook read, with global-route parasitics:

==================================================  ==========  ==========
Global route, func (ps)                             run 6a      run 6
==================================================  ==========  ==========
before the hook: setup / TNS                        -43.7 /     -115.1 /
                                                    -1,257.0    -14,013.7
after setup and hold repair: setup / hold           -81.3 /     +24.7 /
                                                    +10.0       +2.6
after legalization: setup / TNS                     -88.0 /     -19.9 /
                                                    -197.6      -38.8
resets in shift, after repair: hold                 +25.1       +25.2
==================================================  ==========  ==========

Run 6 starts the hook from the unrepaired stage, so its "before" is far
worse, and ends 68 ps better. Run 6a was stopped in detailed routing. In run
6 the worst path to rf_ready at global route carried two hold buffers instead
of five.

4. Routed repair
================

The stage extracted the routed database in a session of its own and read it
for the slow and the fast corner (``build/vrf_top/logs/5_4_eco.log``)::

    [INFO FLW-0990] eco_route: before repair
    worst slack max 20.0
    worst slack min 5.9
    tns max 0.0
    [INFO FLW-0991] eco_route: before repair, shift
    worst slack min 21.8
    [INFO FLW-0992] eco_route: before repair, 6 pins over 280 ps at the slow corner
    [INFO FLW-0993]   place11049/A 305.3 ps
    [INFO FLW-0996] eco_route: slew place11049/A 305.3 to 233.4 ps, driver _06842_ (OA21x2_ASAP7_75t_SL)
    [INFO FLW-0999] eco_route: 0 cells moved or new, 0 nets routed again
    [INFO FLW-0987] eco_route: 0 nets without wires
    [INFO FLW-0988] eco_route: no net changed, detailed routing skipped

No setup path was under the 10 ps goal and no hold or removal under its
margin, so the stage swapped only the six drivers of the pins over its 280 ps
slew goal to SLVT (none was over the 320 ps limit) and routed nothing. Its
incremental routing was tried on the platform's small example design: one
inserted buffer, one net without wires, and the router changed 5 of 431
routed nets. Two faults of the first versions were found on the way and are
fixed: extracting in the repair session rewrote the wires, so the router broke
untouched nets (5,685 markers on the small design), and a master swapped while
the incremental global route ran left the design reading as unrouted.

5. Sign-off
===========

The whole ``signoff`` run of the top (8 threads, ``--record``, 00:33 to 01:10
UTC, drc 1,546 s) gave **SIGNOFF PASS**, 29 checks passed, with the pending
rows of slack and electrical removed. A first whole run, started with the
rows still in, had failed only on them ("nothing fails under the pending
row"), and was stopped. DRC 0 judged markers (441,404 in the 17 rules that
stock blocks break too), LVS pass, router 0, antenna N/A (no rules in the kit).

=========  =======================  =======================  =======================
Mode       Setup SS / TT / FF (ps)  Hold SS / TT / FF (ps)   Removal SS / TT / FF
=========  =======================  =======================  =======================
func       +20.0 / +213.0 / +311.8  +12.9 / +14.9 / +4.7     n.a.
shift      +1,078.5 / +1,088.2 /    +12.9 / +14.9 / +4.7     +82.5 / +35.1 / +8.3
           +1,094.7
bist       +20.0 / +213.0 / +311.8  +12.9 / +14.9 / +4.7     n.a.
=========  =======================  =======================  =======================

TNS is 0 in every mode and corner. The worst setup path at SS runs from the
write lane's entry register to u_bank7/bc_wr_entry[2]. At TT and FF it ends
at u_port.rf_ready, from nest_open.
No pin is over the 320 ps slew limit (worst place14070/A, 279.9 ps at SS).
Clock latency 681 ps, port skew 21.3 ps on clk (limit 55.6 ps), clock slew
33.4 ps. IR drop 1.483% VDD and 1.244% VSS (limit 1.9%). Power 183.8 mW
(sign-off's, banks at their own runs' 20.99 mW). 15,533 cells placed, die
area 100,791.9 um2 against the goal of 100,800 um2.

The bank's whole sign-off on the rebuilt layout (bank_signoff_4, 3 threads)
gave SIGNOFF PASS, 29 checks, with setup +21.6 / +122.1 / +175.2 ps and hold
+32.6 / +21.6 / +7.5 ps at SS / TT / FF, IR 0.448%, power 20.99 mW and die area
7,499.5 um2 against 7,500 um2.

Own checks on the hand-off of this run: scan through 36 top and 4 bank chains,
four-state reset and BIST on the flat netlist PASS. Power at TT: full load
73.44 mW of standard cells, one third 34.06%, idle 5.11% (PASS). Own IR drop at
1.25 times full load 1.466% VDD and 1.344% VSS against 3% (PASS). Flat timing
FAIL: hold -10.4 ps at SS in func and bist (TNS -39.7 ps, five endpoints), from
u_bank0's read registers through one gate into u_bist.signature, which the
views pass. Setup flat +21.7 ps, shift hold +3.7 ps at FF.

6. Run 6b: hold from the bank outputs
=====================================

Flat timing of run 6 found the five BIST signature bits 10.4 ps short of hold
at SS, while the views read the same paths at +24.7 ps. The views read hold
from the read data of every bank 35 ps better than flat timing (u_bank0 +24.7
against -10.4 ps, u_bank1 +124.0 against +88.8, u_bank4 +106.8 against +71.3).
The routed repair now derates the early delay of the bank views' output arcs
to 0.85 for its functional hold pass. A first try at 0.90 left the worst of
these paths at +2.4 ps and so inserted only one buffer.

Run 6b repeated the repair stage on run 6's routed database (in a build
folder of its own, by the flow's commands), then the final stage and four flat
sessions:

======================================  ==========  ==========
Item                                    run 6       run 6b
======================================  ==========  ==========
hold buffers of the repair              0           12
nets without wires, routed again        0           25
detailed-route markers                  n.a.        442, 271, 267, 1, 1, 0
nets whose wires changed (of 18,923)    0           164
repair stage                            4 min       29 min
flat hold, func and bist SS (ps)        -10.4       +12.8
flat hold, func FF (ps)                 +4.7        +4.6
flat setup, func SS (ps)                +21.7       +20.2
sign-off setup, func SS (ps)            +20.0       +18.6
sign-off hold, FF (ps)                  +4.7        +4.6
sign-off removal, shift FF (ps)         +8.3        +8.0
======================================  ==========  ==========

The router walked the whole die and also mended 140 nets next to the new
buffers; the other 18,726 routed nets kept their wires. ``signoff run --only
slack,electrical,clocks`` on run 6b passed all three (worst slew 279.9 ps, port
skew unchanged). Its flat sessions shift at SS and bist at FF, the view
sessions, drc and lvs were not run on 6b.

7. Not run or open
==================

The runs came from the working checkout, not from a clean ``make signoff``.
Run 6b has no whole sign-off and no GDS of its own.
The tree check before the balance found nothing to do on this tree, so its
delay buffers are untried on the real design.
