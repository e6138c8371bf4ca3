.. ----------------------------------------------------------------------------
.. release_1.rst  make signoff from a clean checkout, and the bank's rerun
.. ----------------------------------------------------------------------------

==================================================
Release 1: make signoff from a clean checkout
==================================================

1. Run
======

A fresh clone of commit 6be2a12 with an empty ``build/`` ran
``make signoff NUM_CORES=12 TOP_CORES=11 SIGNOFF_JOBS=10 SIGNOFF_BANK_JOBS=3``
from 08:14:45 to 12:38:33 UTC (4 h 24 min). It built both levels to GDS and
hand-off views and reached a verdict at both levels in every mode (func,
shift, bist) at SS, TT and FF. Step summary: 6 passed, 4 failed
(signoff-bank-run, signoff-top-run, power-ir, analysis). The clone did not lie
beside the lock, so ``lock`` was N/A in both runs. The bank's detailed route
took 60 min (9,563 markers after the first pass, 0 after eleven), the top's
43 min (3,775, then 348, 170, 1, 0).

2. Bank (vrf_bank)
==================

SIGNOFF FAIL, 25 checks passed; failed only ``ir`` (its pending row was no
longer needed: the drop passed) and ``record`` (cell area and wire length
recorded from the earlier route). Setup WNS SS/TT/FF +21.6/+122.1/+175.2 ps in
func and bist, +4,688/+4,781/+4,831 ps in shift; TNS 0 in every mode; hold
+32.6/+21.6/+7.5 ps in every mode. IR drop 0.448% VDD, 0.416% VSS (limit
0.5%). DRC 0 (12,302 stock markers not judged), LVS pass, router 0, antenna
N/A. Power 20.99 mW. Clock latency 323 ps, skew 43 ps, port skew 31 ps, clock
slew 29.1 ps. 32,387 cells synthesized, 34,345 placed; die 121.824 x 61.560
um, core 120.960 x 60.480 um, utilization 60.9%.

bank_signoff_3: the same layout, copied into the working checkout at commit
6756e23 with the pending row removed, ``signoff run signoff/vrf_bank.toml -j 8
--record``: **SIGNOFF PASS**, 27 checks passed, ``lock`` 2 of 2 passed.

3. Top (vrf_top)
================

SIGNOFF FAIL, 20 checks passed; failed ``routing``, ``lvs``, ``ir`` (each only
for a pending row that was no longer needed) and ``record``; open ``drc``,
``slack``, ``clocks``, ``electrical``, ``levels``.

- Setup WNS SS/TT/FF: func +5.2/+198.9/+296.4 ps, bist +5.2/+199.0/+296.6,
  shift +1,036/+1,060/+1,072; TNS 0 in every mode.
- Hold SS/TT/FF: func +17.4/+12.2/+5.2 ps, bist +17.4/+12.2/+6.3, shift
  +17.4/+12.2/+5.0; removal in shift -89.5/-71.5/-64.7 ps (4 endpoints).
- DRC: 465 markers of M7.W.2 on the new M7 straps (595,686 stock markers not
  judged); LVS pass; router 0; antenna N/A.
- IR drop 1.465% VDD, 0.940% VSS (limit 1.9%). Power 182.3 mW.
- Clock latency 635 ps, skew 89 ps, port skew 23 ps (clk) and 16 ps (aclk);
  clock slew 78.0 ps at u_reset.bank_reset_n[0] (limit 60). Slew over 0.32 ns
  on 16 pins at SS.
- 6,252 cells synthesized, 13,151 placed logic cells; die 542.592 x 185.760
  um, core 540.864 x 183.600 um.

4. Own checks
=============

- netsim: scan shift through 4 bank and 36 top chains, four-state reset check
  at both levels and BIST on the flat final netlist all PASS.
- Power (SAIF at TT): full 72.03 mW of standard cells, one third 33.94%, idle
  5.15%: PASS.
- Own IR at 1.25 x full load: top 0.905% / 0.845%, bank 0.562% / 0.523%,
  together 1.467% / 1.368% against 3%; FAIL on the bank's 0.5% share, which
  the script applies to the 1.25-times figure.
- Flat timing: setup -49.2 ps func and bist SS, hold -10.5 ps FF, shift
  hold -96.4 ps SS; FAIL.
- Final checks did not run inside ``analysis`` (make stopped at flat timing).
  Run afterwards on the same databases: SLVT bank 5.55%, top 9.44%, block
  5.72%; 299,184 instances with taps (+18.7% on the planned 252,050: MISS);
  bank aspect 2.000, start 0.533; channels 7.776 um; keep-out clean once its
  target followed the channel.

5. Changes since
================

Commit bfd50ee adds the top's global-route repair hook; 6756e23 narrows the
M7 straps to 0.544 um every 2.7 um, moves the keep-out target and splits the
analysis step. None of these has run through a whole flow yet.
