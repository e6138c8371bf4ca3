.. ----------------------------------------------------------------------------
.. release_4.rst  Release 1.1: clean make signoff of commit 658594d
.. ----------------------------------------------------------------------------

============================================================
Release 4: release 1.1, clean make signoff of commit 658594d
============================================================

1. Run
======

A fresh clone of commit 658594d, with ``build/`` linked to an empty folder,
ran ``make signoff`` at the default thread counts (bank flow 12 threads, top
flow 11, the bank's sign-off 3 beside the top's flow, the top's sign-off 8
beside the own checks). It started at 23:09:19 UTC and ended at 02:19:40
UTC the next day (3 h 10 min), and every one of its 14 steps passed:

=========================  ========  =========================================
Step                       Result    What it ran
=========================  ========  =========================================
bank-handoff               passed    bank flow to GDS, flow views, hand-off
                                     views and SDCs of the bank
signoff-bank-run           passed    ``signoff run signoff/vrf_bank.toml``
bank-clocks                passed    the project's clock report of the bank
top-handoff                passed    top flow with the routed repair stage,
                                     GDS with the banks merged, views and SDCs
netsim                     passed    scan shift, four-state reset and BIST on
                                     the final netlists
netsim-saif                passed    activity of the three loads
signoff-top-run            passed    ``signoff run signoff/vrf_top.toml``
power-ir                   passed    power of the three loads, IR drop at 1.25
                                     times full load
flat-timing                passed    the top with eight flat banks, every mode
                                     at SS and FF
final-checks               passed    size, threshold mix, floorplan, keep-out,
                                     hold buffers by cause, the top's delivery
                                     to the bank's input budget
view-arcs                  passed    late and early views of both levels
                                     against their arrivals
handoff-sdc-check          passed    hand-off SDCs against ``constraints/``,
                                     12 runs at SS and FF
top-clocks                 passed    the project's clock report of the top
handoff                    passed    ``build/handoff/`` and its manifest
=========================  ========  =========================================

The commit's flow is that of commit aafcaae (run record hold_1): each bank
scan chain ordered by clock gate and then by location, hold repaired with 3
ps on every path and 10 ps at the bank's ports, and a minimum delay of 40 ps
on the bank's broadcast and scan inputs. Its ``runs/signoff.csv`` was written
by ``signoff run --record`` of both levels on a development build of the same
flow (bank at four threads, from constraints that differed from the commit's
in comments only; top at seven), which passed at both levels; the
release's record check found every main figure within 2% of it (25 figures
at the bank, 26 at the top). The development build's and the release's
``6_final.odb`` and ``6_final.v`` are the same at both levels (SHA-256), so
the recorded figures are the release's. The bank's flow wrote its final
database at 23:46, the top's at 00:51; the bank's sign-off took about 21 min
beside the top's flow (mutants, its last check, ended at 1,221 s), the top's
about 30 min beside the own checks (drc, its last, at 1,768 s). Beside the
release, the development build's own checks (one thread each) ran in its
first 10 minutes, and nothing heavier after.

2. Before and after
===================

Main figures of ``signoff run`` (``report.json`` of each level), release_3
(release 1.0.1, commit 3459300, the layout of release 1.0) against release_4:

======================================  =======================  =======================
Figure                                  vrf_bank                 vrf_top
======================================  =======================  =======================
Verdict                                 PASS, PASS               PASS, PASS
Setup WNS, func SS (ps)                 +21.6, +17.7             +11.7, +27.3
Hold WNS, FF (ps)                       +7.5, +2.5               +4.9, +2.6
Hold WNS, SS (ps)                       +32.6, +10.6             +9.2, +17.2
Setup WNS, shift SS (ps)                +4,688.2, +4,728.8       +1,079.5, +1,046.8
Removal WNS, shift FF (ps)              none timed               +6.5, +12.3
Placed instances (logic cells)          34,345, 30,213           15,514, 15,142
Cell area (um2)                         3,961.386, 3,662.861     1,835.724, 1,778.629
Wire length (um)                        196,599.5, 191,703.9     834,704.8, 835,130.2
Vias                                    366,453, 343,207         183,498, 179,268
Power at the workload, TT (mW)          20.986, 20.517           183.906, 179.439
Leakage, TT (mW)                        0.2986, 0.2982           0.0457, 0.0320
IR drop, VDD / VSS                      0.448 / 0.416%,          1.483 / 1.244%,
                                        0.414 / 0.416%           1.449 / 1.217%
DRC judged (stock markers)              0 (12,302), 0 (11,294)   0 (441,297), 0 (435,460)
Clock latency, skew (SS, ps)            322.6, 42.9;             682.0, 164.8;
                                        327.1, 39.2              714.9, 112.5
Port skew, func SS clk (ps)             30.6, 26.2               23.0, 16.4
Clock slew, TT (ps)                     29.1, 28.0               41.9, 34.3
Worst slew, SS (ps)                     307.1, 289.5             293.0, 308.2
======================================  =======================  =======================

The own checks, release_3 against release_4:

======================================  =======================  =======================
Figure                                  release_3                release_4
======================================  =======================  =======================
Logic cells, bank / top / block         34,345 / 15,514 /        30,213 / 15,142 /
                                        290,274                  256,846
Instances with taps, block              301,547 (+7.4% against   268,119 (-4.5% against
                                        280,644)                 280,644)
SLVT share, bank / top / block          5.55 / 13.63 / 5.98%     6.27 / 9.09 / 6.43%
Hold buffers, bank (scan hops)          4,552 (3,113)            423 (7)
Hold buffers, top (scan hops)           2,197 (321)              2,000 (159)
Least input delay delivered to a        44.8 ps FF, 145.9 SS     56.1 ps FF, 169.2 SS
bank (budget 40 ps)
Cells at full load, TT: top / banks     16.03 / 57.53 / 73.56    15.30 / 53.78 / 69.09
/ all (mW)
Idle, one third, of full load           5.11%, 34.13%            5.47%, 34.23%
IR at 1.25 x full load, block VDD/VSS   1.466 / 1.336%           1.385 / 1.270%
Flat timing: setup SS, hold SS, hold    +11.7, +9.2, +4.9,       +27.3, +18.2, +2.5,
FF, hold shift FF (ps)                  +3.7                     +11.6
======================================  =======================  =======================

The specification's planned size is corrected to release_4's routed counts
after the run (268,119 instances with taps in the block). ``final_checks.py``
with the corrected specification, run by hand on release_4's final databases,
reads the block at +0.0% of the planned size and passes every check.

The release_3 hold-buffer counts and delivered delays are those of run record
hold_1, made on release_3's build with ``make hold-count`` and
``scripts/hold_budget.tcl``; release_4's come from its own ``make
final-checks``. Hold buffers of release_4 by cause (``make hold-count``,
slack and skew in ps at the corner of the worst path fed):

============================  =========  =========  ============  ============
Cause                         Bank       Top        Bank worst    Top worst
                                                    slack         slack
============================  =========  =========  ============  ============
Scan hop, one clock gate      0          156        --            18.7
Scan hop, two clock gates     7          3          5.7           20.6
Functional, inside the level  0          83         --            26.1
Into a bank (top only)        0          92         --            18.0
Level boundary                416        1,645      8.6           2.0
No functional path            0          21         --            --
**All**                       **423**    **2,000**
============================  =========  =========  ============  ============

Against the targets of release 1.1, a bank holds 423 hold buffers, 9.3% of release
1.0.1's 4,552 (limit a quarter, 1,138), and 7 on scan hops, 0.2% of its
3,113 (limit a tenth, 311). The top's buffers on paths into the banks rose
from 16 to 92: the bank's minimum input delay of 40 ps leaves that repair to
the top, which delivers at least 56.1 ps at FF.

The scan chains of the bank (flow log of the placement stage) hold 661, 660,
660 and 660 flip-flops over 11, 9, 4 and 11 clock gates with 10, 8, 3 and 10
crossings, the least that the order rule allows, and 5,262, 3,423, 1,692 and
3,676 um of chain wire. The top's own chains are stitched by the same script
and so ordered alike: chains 32 to 35 cross 5, 5, 1 and 1 times, and the
top's hold buffers on scan hops fell from 321 to 159. Scan shift through
every chain of the final netlists (36 at the top, 4 in the bank, 725 shift
cycles), the four-state reset checks and the BIST runs passed: SCAN PASS and XCHECK PASS at both levels,
BIST signature 13f092183e124c34 with good SRAMs, as in release_3.

Bank setup at SS
----------------

The bank's worst setup path at SS is the same in both releases:
``bc_rd_valid[4]`` through ``input183``, ``_58849_`` (OR4x1), ``_58850_`` and
``_58851_`` (OR5x1) to the enable of ``u_gate_edge.u_icg``, with the same
cells. Its slack fell from +21.6 to +17.7 ps. The input delay counts from the
reference register's clock, which arrives 4.8 ps later (0.3556 ns at
``u_visible.g_register[8].value[32]`` against 0.3508 ns at
``u_bist.signature[85]``); the last OR5's load grew from 3.10 to 3.56 fF (1.8
ps); the capturing gate's clock arrives 3.2 ps later. Data arrives 6.3 ps
later and is required 2.4 ps later. The loss comes from the rebuilt
placement and tree, not from the path's logic or the scan wire. It is 0.35%
of the period, inside the record check's 2% (22.2 ps), and the top's setup at
SS rose by 15.6 ps in the same release.

3. Hand-off
===========

``make handoff`` wrote 45 files with the manifest (229.5 MB, against 239.5 MB
in release_3), from the clean tree at commit 658594d. Three of them have the
SHA-256 sums of release_3's: the LEFs of both levels (the outline and pins
are unchanged) and ``reports/bist.log``; the other 42, layouts, netlists,
parasitics, views, SDCs and the power and IR reports, follow the new layout.
``make view-arcs`` passed at both levels (early ratio 1.053 at every corner;
the bank views' early derate of 0.86 against 0.871 allowed at SS, 0.873 in
release_3), and ``make handoff-sdc-check`` passed 12 of 12 runs within 0.5
ps (no port slack differing). The top's late views raise 75 of 930 tables at
SS where the timer leaves a port net's wire out, by up to 59.9 ps (86, up to
64.9 ps in release_3).

4. Not run, and open
====================

- The SRAM has only a typical-corner model and no layout, so its timing at
  SS and FF, its power and the IR drop that rests on it are estimates.
- ``signoff`` lists top mutant 18 as its one survivor (29 of 30); the line is
  proved unreachable by induction (run record mutant_18).
- Hold at FF is +2.5 ps in the bank, +2.6 ps at the top and +2.5 ps in flat
  timing, on the flow's repair margin of 3 ps; release 1.0.1 had +7.5, +4.9
  and +4.9 ps.
- The typical-corner hand-off SDCs are written but not compared; sign-off
  times SS and FF.
- Antenna is not judged: the kit has no antenna rules.
- ``make selftest`` ran after the run, in the release clone on its build
  (about 10 min), and ended without an error: every own check failed on its
  bad input as it must. Among them, the two that ran through make for the
  first time: ``bank-scan-order-bad`` (the release bank's chains stitched
  again by location: 590, 521, 201 and 554 crossings over 11, 9, 4 and 11
  gates) and ``hold-budget-bad`` (56.1 ps delivered against a budget of
  1,000 ps), with ``hold-count-bad`` (423 hold buffers, 7 on scan hops, against
  limits of 0).
- The routed pictures ``vrf_bank_routed.png`` and ``vrf_top_routed.png``
  were drawn by ``make bank-image-routed top-image-routed`` in the release
  clone after the run, with every stage kept.
