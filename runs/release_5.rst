.. ----------------------------------------------------------------------------
.. release_5.rst  Release 1.2: clean make signoff of commit e53d60f
.. ----------------------------------------------------------------------------

============================================================
Release 5: release 1.2, clean make signoff of commit e53d60f
============================================================

1. Run
======

A fresh clone of commit e53d60f, with ``build/`` linked to an empty folder,
ran ``make signoff`` at the default thread counts (bank flow 12 threads, top
flow 11, the bank's sign-off 3 beside the top's flow, the top's sign-off 8
beside the own checks). It started at 12:08:37 UTC and ended at 15:03:02
UTC (2 h 54 min), and every one of its 14 steps passed:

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
                                     to the bank's input budget, paths from the
                                     BIST enable register
view-arcs                  passed    late and early views of both levels
                                     against their arrivals
handoff-sdc-check          passed    hand-off SDCs against ``constraints/``,
                                     12 runs at SS and FF
top-clocks                 passed    the project's clock report of the top
handoff                    passed    ``build/handoff/`` and its manifest
=========================  ========  =========================================

Release 1.2 changes constraints, own checks and documents, and no RTL,
floorplan or flow setting. The BIST enable register (``u_bist/bc_bist_en``)
and, at the top's shift mode, ``scan_en`` are no longer held by case
analysis, because both switch with the clocks running: the register when a
BIST run starts, which can be during traffic, and when it ends; ``scan_en``
between shift and capture with both clocks at 10 ns. The bank's flow reads
the same inputs as in release 1.1. The top's routed repair now times the
register's paths, and it made the same changes as in release_4: 5 slew
drivers swapped, 1 hold buffer, 2 nets routed again::

   [INFO FLW-0990] eco_route: before repair
   worst slack max 30.1
   worst slack min -0.5
   [INFO FLW-0998] eco_route: 1 hold buffers
   [INFO FLW-0999] eco_route: 1 cells moved or new, 2 nets routed again
   [INFO FLW-0990] eco_route: after routing
   worst slack max 30.3
   worst slack min 2.6

Its ``runs/signoff.csv`` was written by ``signoff run --record`` on a
development build of the same flow: both levels in whole runs with the
BIST enable register free (both SIGNOFF PASS, recorded in commit 4fde137), then the
top's timing checks again with ``scan_en`` free in shift (``--record
--only slack,corners,constrained,sdc,exceptions,clocks``, every check
passing; electrical, crossings, power, placement and structure passed in a
run of their own). The release's record check found every main figure
within 2% of it (25 figures at the bank, 26 at the top). The development
build's and the release's ``6_final.odb`` and ``6_final.v`` are the same at
both levels (SHA-256), so the recorded figures are the release's.

The commit message of 20ed88f gave the ``scan_en`` tree as about 1,570 ps
at SS. That figure counted the reference register's clock latency (762 ps)
and the 100 ps input delay of a probe in func. The tree itself takes 809 ps
from the pin to ``u_bank7/scan_en`` (section 3).

2. Before and after
===================

Main figures of ``signoff run`` (``report.json`` of each level), release_4
(release 1.1, commit 658594d) against release_5:

======================================  =======================  =======================
Figure                                  vrf_bank                 vrf_top
======================================  =======================  =======================
Verdict                                 PASS, PASS               PASS, PASS
Setup WNS, func SS (ps)                 +17.7, +17.7             +27.3, +27.3
Hold WNS, FF (ps)                       +2.5, +2.5               +2.6, +2.6
Hold WNS, SS (ps)                       +10.6, +10.6             +17.2, +17.2
Setup WNS, shift SS (ps)                +4,728.8, +4,728.8       +1,046.8, +1,046.8
Removal WNS, shift FF (ps)              none timed               +12.3, +12.3
Exceptions                              3, 2                     14, 11
Timed endpoints                         20,250, 20,250           13,934, 15,004
Cell area (um2)                         3,662.861, 3,662.861     1,778.629, 1,778.629
Wire length (um)                        191,704, 191,704         835,130, 835,130
Power at the workload, TT (mW)          20.517, 20.517           179.439, 179.439
======================================  =======================  =======================

The bank's final database and netlist are the development build's by
SHA-256, and so are the top's. The bank's stage inputs have the same
content as in release_4. Every other figure of
``runs/signoff.csv`` is unchanged. The exceptions fell by the case analysis
taken off: the bank's bist mode on ``bc_bist_en``, the top's func and bist
on the register, and the top's shift on ``scan_en``. The top's timed
endpoints rose by 26 with the register free (13,960 on the development
build before ``scan_en`` was freed) and by 1,044 more with ``scan_en`` free
in shift, equal to the count of the pins that it reaches there: the scan
enables of the top's 1,024 scan flops and 12 clock gates and the eight
banks' ``scan_en`` inputs.

The own checks, release_4 against release_5:

======================================  =======================  =======================
Figure                                  release_4                release_5
======================================  =======================  =======================
Endpoints from the BIST enable          not checked (0 of 80     80 of 80 in func and
register checked at SS and FF           with release 1.1's       bist, from both edges
                                        case analysis)
Worst slack from the register, setup    not timed                +170.1 / +46.6
SS / hold FF (ps)
Flat timing: setup SS, hold SS, hold    +27.3, +18.2, +2.5,      +27.3, +18.2, +2.5,
FF, hold shift FF (ps)                  +11.6                    +2.5
Hold buffers, bank (scan hops)          423 (7)                  423 (7)
Hold buffers, top (scan hops)           2,000 (159)              2,000 (159)
Least input delay delivered to a        56.1 ps FF               56.1 ps FF
bank (budget 40 ps)
Cells at full load, TT: top / banks     15.30 / 53.78 / 69.09    15.30 / 53.78 / 69.09
/ all (mW)
IR at 1.25 x full load, block VDD/VSS   1.385 / 1.270%           1.385 / 1.270%
======================================  =======================  =======================

3. Paths from the BIST enable register and from scan_en
=======================================================

``make bist-enable`` (part of ``make final-checks``) finds the endpoints
that the register reaches in the timing graph of the routed top, with the
bank views, and requires each to end in a setup check at SS and a hold
check at FF on ``clk``, one core period or no period after a rise and after
a fall of the register. It ran on the project's constraints and on the
hand-off SDCs of func and bist:

==============  ======  ======================  =========================================
Constraints     Corner  Endpoints, rise / fall  Worst slack (ps)
==============  ======  ======================  =========================================
func            SS      80 / 80 of 80           setup +170.1, ``u_bank7/bc_bist_en``, rise
func            FF      80 / 80 of 80           hold +46.6, ``u_bank0/bc_bist_en``, rise
bist            SS      80 / 80 of 80           setup +170.1, ``u_bank7/bc_bist_en``, rise
bist            FF      80 / 80 of 80           hold +46.6, ``u_bank0/bc_bist_en``, rise
hand-off func   SS, FF  80 / 80 of 80           the same as func
hand-off bist   SS, FF  80 / 80 of 80           the same as bist
==============  ======  ======================  =========================================

The 80 endpoints are the eight banks' ``bc_bist_en`` inputs, the 64 bits of
write lane 0 (``u_port.g_write_lane[0].data``) and the eight wake registers
(``u_port.bc_wake``). With release 1.1's case analysis added to release
1.2's constraints, the same check on the synthesized top finds 0 of 80
endpoints checked from either edge in both modes at both corners (``make
bist-enable-bad``), and in a session run by hand a two-cycle multicycle
path from the register gave 0 of 80 at SS.

``scan_en`` in shift was probed on the release's hand-off netlist, its
parasitics and the bank views, with ``constraints/vrf_top/shift.sdc`` as
committed (``report_checks -from [get_ports scan_en]`` in ``sta``, one
session at SS and one at FF). Its tree takes 809 ps at SS from the pin to
``u_bank7/scan_en``, the latest bank input, after the tester's 2,500 ps::

   2500.00 3261.79 ^ input external delay
      1.45 3263.24 ^ scan_en (in)
     12.04 4070.95 ^ u_bank7/scan_en (vrf_bank)
   u_bank7/scan_en (vrf_bank)           10074.91 4070.95 6003.96 (MET)
   u_axi.phase_seen$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)  491.73  523.98   32.26 (MET)

The worst setup slack from ``scan_en`` is +6,004.0 ps at SS (``u_bank7``)
and the worst hold slack +32.3 ps at FF (``u_axi.phase_seen``). A probe of
func with ``scan_en`` left free, on the development build whose databases
are the release's, has the bank inputs missing by up to 485 ps at the core
period (``u_bank7/scan_en``, -485.0 ps at SS), which is why the
specification's port budget of ``scan_en`` now counts on the 10 ns shift
cycle and not on a 500 ps top share.

4. CI
=====

CI gained ``ci-top-floorplan``: the top is floorplanned and placed on the
placed bank's views that ``ci-top-early`` writes, ``check_floorplan.py``
holds it to ``flow/vrf_top/targets.toml`` (a target left unchecked fails
the step), and ``bumps.py --check`` requires the feed points in
``signoff/vrf_top.toml`` to equal those of the floorplan (304 VDD and 320
VSS points). ``ci-top-early`` also runs ``make bist-enable-early``.
``.ci/run`` ran on clean clones with an empty HOME, the first two at
``nice 10`` beside the release run:

=========  ==========  ========  ===========================================
Commit     Checks      Time      Result
=========  ==========  ========  ===========================================
e53d60f    4 of 5      1,602 s   ``ci-top-early`` failed: ``bist-enable-early``
                                 found the eight bank inputs unchecked at FF
034d099    5 of 5      1,667 s   passed
0f121c0    5 of 5      1,258 s   passed, after the run, on an otherwise idle
                                 machine
=========  ==========  ========  ===========================================

The failure at e53d60f came from the check, not from the constraints. It
took a path's capture edge from the required time less the clock delay and
the check's margin, which leaves out a bank view's own clock-tree delay:
about -1,190 ps at FF in the placed bank's views, against -298 ps at SS in
the routed bank's views that ``make signoff`` reads. Commit 034d099 reads
the capture edge from the path's report instead. On release_5's build it
gives the same result as the release's own ``make bist-enable`` (section 3).
Every CI run took longer than the requirements' aim of 20 minutes, the
first two on a machine loaded by the release. The top's floorplan check took
about 3.5 minutes in a run of its own at four threads.

5. Hand-off
===========

``make handoff`` wrote 45 files with the manifest (229.5 MB), from the
clean tree at commit e53d60f. The shift SDCs of the top now leave
``scan_en`` free, and the bist SDCs of both levels and the top's func SDCs
leave the BIST enable register free. ``make view-arcs`` passed at both
levels (the bank views' early derate of 0.86 is at most the allowed one at
every corner), and ``make handoff-sdc-check`` passed 12 of 12 runs within
0.5 ps.

6. Not run, and open
====================

- The SRAM has only a typical-corner model and no layout, so its timing at
  SS and FF, its power and the IR drop that rests on it are estimates.
- ``signoff`` lists top mutant 18 as its one survivor (29 of 30); the line is
  proved unreachable by induction (run record mutant_18).
- Hold at FF is +2.5 ps in the bank, +2.6 ps at the top and +2.5 ps in
  flat timing, on the flow's repair margin of 3 ps. Flat timing of shift
  at FF fell from +11.6 to +2.5 ps: with ``scan_en`` free the timer
  passes the clock through the gates in shift too, and the worst hold is
  then the bank scan hop that is also the worst in func (the SI pin of
  ``u_visible.g_register[0].value[7]`` in each bank, +2.50 ps).
- The routed databases of release_4 were not kept, so release_5's are
  compared with release_4's by their figures, not byte for byte.
- The typical-corner hand-off SDCs are written but not compared; sign-off
  times SS and FF.
- Antenna is not judged: the kit has no antenna rules.
- CI's floorplan check of the top requires four chains that hold all 1,024
  top flops, but not their scan port indices (32 to 35), which only the
  scan simulation of the final netlists checks. The top's placed check of
  supplies, macro legality and grid (``placed_check.tcl``, about 100 s)
  runs in ``make top-ci`` and not in CI. When the keep-out blockage misses,
  ``check_floorplan.py`` prints the same detail as when it passes, so the
  message does not say where the blockage lies.
- ``make selftest`` ran after the run in the release clone on its build,
  checked out at commit 034d099 (about 8 min), and ended without an error:
  every own check failed on its bad input as it must. Among them, the four
  new ones: ``bist-enable-bad`` (0 of 80 endpoints checked with release
  1.1's case analysis, in both modes at both corners),
  ``top-keepout-bad`` (``MISS keep-out 0 blockage`` with the blockage
  moved 4 um), ``top-pin-side-bad`` (``rd_valid[0] off side W``) and
  ``top-bumps-stale`` (one VDD feed point not from the floorplan).
- The routed pictures were not drawn again.
