.. ----------------------------------------------------------------------------
.. release_3.rst  Release 1.0.1: clean make signoff of commit 3459300
.. ----------------------------------------------------------------------------

==============================================================
Release 3: release 1.0.1, clean make signoff of commit 3459300
==============================================================

1. Run
======

A fresh clone of commit 3459300, with ``build/`` linked to an empty folder,
ran ``make signoff`` at the default thread counts (bank flow 12 threads, top
flow 11, the bank's sign-off 3 beside the top's flow, the top's sign-off 8
beside the own checks). It started at 16:15:13 UTC and ended at
19:12:23 UTC (2 h 57 min), and every one of its 14 steps passed:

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
final-checks               passed    size, threshold mix, floorplan, keep-out
view-arcs                  passed    late and early views of both levels
                                     against their arrivals
handoff-sdc-check          passed    hand-off SDCs against ``constraints/``,
                                     12 runs at SS and FF
top-clocks                 passed    the project's clock report of the top
handoff                    passed    ``build/handoff/`` and its manifest
=========================  ========  =========================================

The machine had 15 cores in this run (16 in release_2); the thread counts
are pinned, so the results do not depend on it. Other work ran beside the
release at four threads and less, so its stage times are not compared with
release_2's. The bank's flow wrote its final database at 17:01, the top's at
17:57; the bank's sign-off took 22 min beside the top's flow and the top's
29 min beside the own checks (drc 1,740 s of it).

2. Before and after
===================

Main figures of ``signoff run`` (``report.json`` of each level), release_2
(release 1.0, commit 05e6446) against release_3:

======================================  =======================  =======================
Figure                                  vrf_bank                 vrf_top
======================================  =======================  =======================
Verdict                                 PASS, PASS               PASS, PASS
Setup WNS, func SS (ps)                 +21.6, +21.6             +11.7, +11.7
Hold WNS, FF (ps)                       +7.5, +7.5               +4.9, +4.9
Setup WNS, shift SS (ps)                +4,688.2, +4,688.2       +1,079.5, +1,079.5
Instances with taps                     34,345, 34,345           15,514, 15,514
Cell area (um2)                         3,961.386, 3,961.386     1,835.724, 1,835.724
Wire length (um)                        196,599.496, same        834,704.844, same
Vias                                    366,453, 366,453         183,498, 183,498
Power at the workload, TT (mW)          20.986, 20.986           183.906, 183.906
IR drop                                 0.448%, 0.448%           1.483%, 1.483%
DRC judged (stock markers)              0 (12,302), same         0 (441,297), same
Clock latency, skew (SS, ps)            322.6, 42.9, same        682.0, 164.8, same
Port skew (ps)                          30.8, 30.8               145.2, 145.2
======================================  =======================  =======================

Of every figure in both reports, only ``rtl_simulation_s``, the run time of
the RTL simulation, differs. The final databases, DEF files and netlists of
both levels are the same byte for byte (SHA-256). The SPEF files differ only
in their ``*DATE`` line. The GDS files differ only in the dates of the
library and structure headers: with the payloads of every BGNLIB and BGNSTR
record set to zero (181 in the bank, 225 in the top), their SHA-256 sums are
equal.

The own checks gave the same reports as release_2 and handoff_1:
``power.rpt`` and ``ir.rpt``, the final checks, the flat-timing summary (every
session passing, setup +11.7 ps at SS, hold +4.9 ps at FF), ``make view-arcs``
(early ratio 1.053 at every corner, VIEW ARCS PASS at both levels) and ``make
handoff-sdc-check`` (12 of 12 runs, no port slack differing) are equal to the
byte to those of release_2 or of handoff_1, which ran on release_2's build.
Scan shift (36 chains at the top, 4 in the bank, 725 shift cycles), the
four-state reset checks and the BIST runs on the final netlists wrote the
same logs as release_2's: SCAN PASS and XCHECK PASS at both levels, BIST
signature 13f092183e124c34 with good SRAMs.

3. Hand-off
===========

``make handoff`` wrote 45 files with the manifest (239.5 MB), from the clean
tree at commit 3459300, as in handoff_1. Of the 45, 41 have the SHA-256 sums
that handoff_1 wrote on release_2's build, among them every late and early
view, LEF, netlist and SDC of both levels; the other four are the GDS and
SPEF files of both levels, which differ only by their dates (section 2).
``power.rpt``, ``ir.rpt`` and ``bist.log`` of the hand-off reports are the
same as handoff_1's.

4. Not run, and open
====================

- The SRAM has only a typical-corner model and no layout, so its timing at
  SS and FF, its power and the IR drop that rests on it are estimates.
- ``signoff`` lists top mutant 18 as its one survivor (29 of 30); the line is
  proved unreachable by induction (run record mutant_18).
- The typical-corner hand-off SDCs are written but not compared; sign-off
  times SS and FF.
- Antenna is not judged: the kit has no antenna rules.
- ``make selftest`` ran after the run, in the release clone on its build
  (about 9 min), and ended without an error: every own check failed on its
  bad input as it must, the view arcs' and the hand-off constraints' among
  them.
