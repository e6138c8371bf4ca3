.. ----------------------------------------------------------------------------
.. release_2.rst  Release 1.0: clean make signoff of commit 05e6446
.. ----------------------------------------------------------------------------

============================================================
Release 2: release 1.0, clean make signoff of commit 05e6446
============================================================

1. Run
======

A fresh clone of commit 05e6446, with ``build/`` linked to an empty folder,
ran ``make signoff`` at the default thread counts (bank flow 12 threads, top
flow 11, the bank's sign-off 3 beside the top's flow, the top's sign-off 8
beside the own checks). It started at 03:18:11 UTC and ended at 06:10:10 UTC
(2 h 52 min; peak resident memory 22.5 GB), and every one of its 12 steps passed:

=========================  ========  =========================================
Step                       Result    What it ran
=========================  ========  =========================================
bank-handoff               passed    bank flow to GDS, views (15 sessions), LEF
signoff-bank-run           passed    ``signoff run signoff/vrf_bank.toml``
bank-clocks                passed    the project's clock report of the bank
top-handoff                passed    top flow with the routed repair stage,
                                     GDS with the banks merged, views, LEF
netsim                     passed    scan shift, four-state reset and BIST on
                                     the final netlists
netsim-saif                passed    activity of the three loads
signoff-top-run            passed    ``signoff run signoff/vrf_top.toml``
power-ir                   passed    power of the three loads, IR drop at 1.25
                                     times full load
flat-timing                passed    the top with eight flat banks, every mode
                                     at SS and FF
final-checks               passed    size, threshold mix, floorplan, keep-out
top-clocks                 passed    the project's clock report of the top
handoff                    passed    ``build/handoff/`` and its manifest
=========================  ========  =========================================

The bank's flow took 38 min (synthesis at 03:18, final report at 03:56). The
top's flow started at 03:58; detailed routing ran 30 min (3,997 markers after
the first pass, then 423, 259, 44, 4, 4, 0), and the final database was
written at 04:49, its views at 04:50. The bank's sign-off took 21 min beside
the top's flow, the top's 32 min beside the own checks (drc 1,941 s of it).

2. Sign-off
===========

``signoff run`` gave **SIGNOFF PASS** at both levels: the bank with 29 checks
passed (frozen, antenna, rebuilt, levels and faults not applicable), the top
with 30 (frozen, antenna, rebuilt and faults not applicable). Both compared
the lock, and the record check found every main figure within 2% of
``runs/signoff.csv`` (25 figures at the bank, 26 at the top).

Worst slack in ps, SS / TT / FF; TNS is 0 everywhere:

========  ==========  ==============================  ====================
Level     Mode        Setup                           Hold
========  ==========  ==============================  ====================
vrf_bank  func, bist  +21.6 / +122.1 / +175.2         +32.6 / +21.6 / +7.5
vrf_bank  shift       +4,688.2 / +4,781.1 / +4,831.2  +32.6 / +21.6 / +7.5
vrf_top   func        +11.7 / +200.7 / +302.3         +9.2 / +14.9 / +4.9
vrf_top   bist        +11.7 / +204.9 / +302.6         +9.2 / +14.9 / +4.9
vrf_top   shift       +1,079.5 / +1,088.9 / +1,094.9  +9.2 / +14.9 / +4.9
========  ==========  ==============================  ====================

The top's worst setup path runs from ``wr_addr[9]`` to ``u_port.rf_ready``
at SS, its worst hold at FF from ``axi_bready`` to ``u_axi.axi_bvalid``.
Removal in shift at the top (rst_n to the core reset synchronizer): +77.1 /
+32.7 / +6.5 ps; recovery at least +872.7 ps.

======================================  ========================  ========================
Figure                                  vrf_bank                  vrf_top
======================================  ========================  ========================
DRC judged (stock markers, not judged)  0 (12,302)                0 (441,297)
LVS                                     pass                      pass
Router markers                          0                         0
Antenna                                 N/A, no rules in the kit  N/A, no rules in the kit
IR drop VDD / VSS (limit)               0.448% / 0.416% (0.5%)    1.483% / 1.244% (1.9%)
Power at the workload, TT               20.99 mW                  183.9 mW
Clock latency, skew (SS)                323 ps, 43 ps             682 ps, 165 ps
Port skew, clk, func (limit 55.6 ps)    30.8 ps                   23.0 ps (aclk 5.9 ps)
Port skew, clk, shift (limit 500 ps)    30.5 ps                   145.2 ps
Clock slew, TT (limit 60 ps)            29.1 ps                   41.9 ps
Worst slew at SS (limit 320 ps)         307.1 ps                  293.0 ps
Cells synthesized, placed               32,387, 34,345            6,252, 15,514
Die (goal)                              7,499.5 um2 (7,500)       100,791.9 um2 (100,800)
Wire length                             196,599 um                834,705 um
======================================  ========================  ========================

The top's port skew in shift is set by the one register
``u_reset.bank_reset_n[0]``, whose clock arrives 145 ps after the mean; the
limit in shift is 500 ps. The bank's figures equal those of bank_signoff_4:
its flow repeats exactly at 12 threads.

3. Routed repair stage
======================

The top's routed repair (``flow/vrf_top/eco_route.tcl``) read, with its own
extraction:

==========================================  =========  =========  =========
vrf_top, func (ps)                          Before     After      After
                                                       repair     routing
==========================================  =========  =========  =========
Setup WNS at SS                             +0.7       +11.3      +11.3
Hold WNS (bank views derated early 0.86)    +5.3       +5.3       +5.3
Hold WNS in shift                           +21.9      +21.9      +21.9
Pins over 280 ps at SS                      8          1          1
==========================================  =========  =========  =========

It swapped 10 cells to SLVT for setup and 6 drivers for slew, added no
buffer, moved no cell and routed no net again (detailed routing skipped).
The pin left over 280 ps (``place15193/A``, 293.0 ps) is within the
sign-off limit of 320 ps. The hold repair of the functional mode found
nothing to do: with the bank views' early derate in the constraints, the tree
and global-route stages had already repaired the bank outputs' hold.

4. Own checks
=============

Each is the project's own script on the release's final netlists and
databases, and each has been seen to fail on a bad input (``make selftest``).

- Scan shift (``make netsim``): 36 chains at the top, through the banks, and
  4 in the bank, 725 shift cycles at 10 ns: SCAN PASS at both levels.
  Four-state reset: the top's 11 control outputs known in 257 samples, the
  bank's ``bk_busy`` and ``bk_rd_data`` in 153: XCHECK PASS.
- BIST on the final netlists (``build/handoff/reports/bist.log``): bist_pin
  and bist_axi pass with good SRAMs, 261 test cycles a run, signature
  13f092183e124c34, the golden one; with word 21 of every SRAM reading bit
  17 as 1 both fail with signature 1bf092183e124c34 and fail map ffff.
- Power at TT from SAIF of the routed netlists (``make power``): full load
  73.563 mW of standard cells (top 16.033, banks 57.530), one third 25.105 mW
  = 34.13% (limit 45%), idle 3.759 mW = 5.11% (limit 15%), 99.84% of pins
  annotated; 16 SRAMs at 32.0 mW apart (estimate). POWER PASS.
- IR drop at 1.25 times full load with the 50 um bump array (``make ir``):
  VDD top 0.904%, bank 0.562%, sum 1.466%; VSS top 0.813%, bank 0.523%,
  sum 1.336%, against 3% (est.). IR PASS.
- Flat timing (``make flat-timing``, 14 sessions): every session passes.
  Flat setup +11.7 ps at SS in func and bist, hold +9.2 ps at SS and +4.9 ps
  at FF, shift hold +3.7 ps at FF, TNS 0. At the bank boundary the views
  read hold from the outputs 4.9 to 19.8 ps worse than flat timing (read data
  +6.7 at SS, +4.9 at FF) and the inputs within 2.6 ps of it; the root gate
  wake is read 29.9 ps too pessimistically.
- Final checks (``make final-checks``): SLVT share bank 5.55%, top 13.63%,
  block 5.98% (limit 28%); 301,547 instances with taps, +7.4% on the routed
  plan of 280,644 (limit 15%); bank aspect ratio 2.000, starting
  utilization 0.533; channels 7.776 um; no instance, pin, signal or supply
  wire in the keep-out [406.016, 103.12, 426.016, 123.12]. FINAL CHECKS PASS.
- Clock report of the top (``make top-clocks``, final database and SPEF):
  port registers on clk at SS 662.4 to 827.2 ps, mean 682.0, skew 164.8 ps,
  set by ``u_reset.bank_reset_n[0]`` 145.2 ps after the mean (the register
  counts as a port register only in shift); aclk 11.1 ps; the eight bank
  clock pins within 15.5 ps (289.2 to 304.7 ps).
- Hand-off (``make handoff``): 27 files with the manifest, written from the
  clean tree at commit 05e6446; power and IR PASS, BIST PASS.

After the run, on its build and from a later commit, ``make view-arcs``
gave the smallest ratio of earliest arrival to view table 0.919 / 0.926 /
0.931 at the bank (SS / TT / FF; the bank's derate of 0.86 passes against
0.873) and 0.925 / 0.928 / 0.931 at the top, whose views the chip derates
early by 0.87 or less. ``signoff run --record`` of both levels on the same
build wrote ``runs/signoff.csv`` (SIGNOFF PASS again at both levels). The
bank's figures are unchanged; the top's moved within the record check's
bounds (setup +20.0 to +11.7 ps, inside 2% of the period).

5. Not run, and open
====================

- The SRAM has only a typical-corner model and no layout, so its timing at
  SS and FF, its power and the IR drop that rests on it are estimates.
- ``signoff`` lists top mutant 18 as its one survivor (29 of 30, 96.7%,
  limit 85%); the line is proved unreachable by induction (run record
  mutant_18).
- ``make selftest`` ran after the run, in the release clone on its build
  (437 s): every own check failed on its bad input as it must. The
  release commit's list lacks ``view-arcs-bad``, which was run apart on
  this build from a later commit and failed as it must.
- Antenna is not judged: the kit has no antenna rules.
- The release commit's ``signoff/pending`` still held the row of the flat
  hold miss of top_route_6, a row of the project's own that ``signoff`` does
  not judge. Flat timing passed in this run, and the row was removed after
  it.
