.. ----------------------------------------------------------------------------
.. hold_1.rst  Hold buffers of the bank by cause, and a bank rebuilt at the causes
.. ----------------------------------------------------------------------------

=====================================================================
Hold 1: the bank's hold buffers by cause, and a bank rebuilt at them
=====================================================================

1. Runs
=======

- Baseline: the build of release 1.0.1 (run record release_3, commit 3459300),
  read with the hold scripts of commit c3b95f9, which change no flow input:
  ``make hold-diagnosis`` (the bank's clock-tree database ``4_cts.odb`` with
  its 4,449 hold buffers taken out, placement estimate with clock wires on M5
  as in the flow's tree stage) and ``make hold-count`` (both levels' final
  databases with ``6_final.spef``). Each is one openroad session a corner.
- The top's delivery at the bank inputs: ``scripts/hold_budget.tcl`` in sta
  on the hand-off netlists and parasitics of release_3, with the reference
  registers that its flat timing chose (``flat_func_CORNER.sdc``), run by
  hand with the settings of ``make hold-budget``, then
  ``scripts/hold_budget.py`` against 40 ps (PASS). The same sessions on
  release_2's hand-off gave the same tables.
- Rebuild: the bank's flow from synthesis to its views at four threads, in a
  checkout of the flow changes of section 3, then ``signoff run
  signoff/vrf_bank.toml`` (three threads) and ``make hold-count`` for the
  bank. The sign-off's ``sdc`` check ran again alone after the port budgets
  of ``signoff/vrf_bank.toml`` were brought to the new minimum delay. The
  constraints' comments were reworded after the flow had read them; their
  commands are the ones that the rebuild read. The top was not rebuilt.

2. Diagnosis
============

Hold buffers of one bank before the repair that placed them, each put down
to the worst hold path among the pins that it feeds. Slack and skew in ps;
skew is the capture register's latest clock arrival less the launch
register's earliest, less the reconvergence credit (for an input, less the
input's arrival, which counts from the reference register's earliest clock).
The repair ran with a margin of 20 ps on every path and a hold uncertainty
of 8 ps.

============================  ========  ============  ============  ============  ==========  ==========  ======================
Cause                         Buffers   Worst slack   Median slack  Median skew   Least skew  Most skew   Corner of worst path
============================  ========  ============  ============  ============  ==========  ==========  ======================
scan hop, one clock gate      219       7.5           16.5          0.5           -0.3        9.5         219 fast
scan hop, two clock gates     2802      -33.6         3.0           15.8          -1.1        55.2        10 slow, 2792 fast
functional, inside            7         10.9          11.2          6.0           5.7         6.1         7 fast
partition boundary            0         --            --            --            --          --          --
level boundary                1421      -68.7         -53.3         68.4          37.4        79.7        1268 slow, 153 fast
============================  ========  ============  ============  ============  ==========  ==========  ======================

By the pins that they feed, 2,959 buffers feed only scan inputs, 1,403 only
functional pins and 87 both.

- Scan hops inside one gate's group (219): no hop needed a buffer for hold
  itself. The worst was +7.5 ps before repair; a hop in one leaf has a
  clock-to-output of about 33 ps at FF against a hold time of about 5 ps and
  the uncertainty of 8 ps. They were buffered only to reach the margin of
  20 ps.
- Scan hops across two gates (2,802): chains stitched by location crossed
  from one gate's registers to another's 357 to 587 times each (28 to 32
  gates). The capture clock is then up to 55 ps later than the launch clock,
  and half of these hops were below zero before repair.
- Level boundary (1,421): paths from the inputs to the edge registers, 1,003
  of them on ``bc_wr_data``, called at SS. The input delay of 0 ps counts from
  the reference register's earliest clock and the capture register's latest,
  with no common clock path: at about 340 ps of insertion the 5% derates
  alone put 34 ps between them, and the edge registers sit about 10 ps after
  the mean. Median slack before repair -53.3 ps.
- Functional paths inside the bank: 7 buffers.

The top delivered every bank input far later than the bank's budget of 0 ps
(delivered minimum input delay, least over the eight banks, ps):

================  ======  ======  ================  ======  ======
Input             SS      FF      Input             SS      FF
================  ======  ======  ================  ======  ======
``bc_bist_we``    151.3   44.8    ``bc_depth``      173.3   83.3
``bc_bist_addr``  147.8   46.4    ``bc_abort``      184.0   90.7
``bc_bist_re``    149.9   48.1    ``bc_mask``       185.2   91.1
``bc_rd_entry``   156.0   49.9    ``bc_commit``     198.3   96.8
``scan_in``       145.9   52.4    ``bc_rd_valid``   212.6   98.8
``bc_wr_data``    159.9   58.2    ``bc_wr_valid``   215.7   101.2
``bc_wr_entry``   167.1   59.1    ``bc_wake``       226.8   104.5
                                  ``rst_n``         325.4   210.6
================  ======  ======  ================  ======  ======

The least is 44.8 ps at FF (``bc_bist_we`` of ``u_bank4``) and 145.9 ps at SS.

Final databases of release 1.0.1 (``make hold-count``): the bank holds 4,552
hold buffers, 3,113 of them put down to scan hops (223 inside one gate, 2,890
across two), 1,423 to the boundary and 16 inside; the top holds 2,197 (321 on
scan hops, 1,754 at its ports, 16 at the bank pins, 80 inside, and 26 on
``scan_en`` that no functional path reaches, which the shift-mode repair of
the top placed). These counts set the limits of ``make final-checks``: at most
1,138 in a bank (a quarter) and 311 on scan hops (a tenth).

3. Fixes
========

- Scan order (``flow/common/scan_chains.tcl``): the registers are grouped by
  the clock gate ahead of them, the groups taken in the order of their
  centres along the bank's longer side, each in a serpentine, and the
  sequence cut into four pieces of 661, 660, 660 and 660. The chains crossed
  10, 8, 3 and 10 times between 11, 9, 4 and 11 groups, the least the rule
  allows. Their wire grew from 4,694 to 14,053 um.
- Margins (``flow/vrf_bank/config.mk``, ``flow/common/cts_repair.tcl``): 3 ps
  on every path, for the change from the placement estimate to extraction,
  and 10 ps at the ports (``HOLD_BOUNDARY_MARGIN``), applied by lowering the
  minimum port delays by 7 ps in a copy of the constraints that the repair
  reads.
- Budget (``constraints/vrf_bank/*.sdc``, ``signoff/vrf_bank.toml``): a
  minimum delay of 40 ps on the broadcast and scan inputs, 4.8 ps under what
  the top delivered at FF; ``make hold-budget`` in ``make final-checks``
  fails if the top delivers less.
- No lockup latch or delay cell: no crossing left calls for one (section 4).

4. Rebuilt bank
===============

At the clock tree the repair found 297 endpoints under its margins and the
bank held 420 hold buffers, against 4,449. Global routing: no overflow,
243,630 um against 251,204, setup WNS -12.5 ps at the edge gate's enable
(-12.1 in the baseline; the routed ECO of ``flow/vrf_bank/eco.tcl`` mends
that path), 3 more hold buffers against 103.

=====================================  ================  ================
vrf_bank, sign-off figures             release 1.0.1     rebuilt
=====================================  ================  ================
Hold buffers (final)                   4,552             423
  of them on scan hops                 3,113             7
  at the boundary                      1,423             416
Instances with taps                    34,345            30,213
Cell area                              3,961.4 um2       3,662.9 um2
Utilization                            60.9%             56.8%
Wire length                            196,599 um        191,704 um
Power at the workload, TT              20.99 mW          20.52 mW
  standard cells (less the SRAMs)      7.22 mW           6.75 mW
  leakage                              0.299 mW          0.298 mW
Setup WNS, func SS                     +21.6 ps          +17.7 ps
Hold WNS, func SS / FF                 +32.6 / +7.5 ps   +10.6 / +2.5 ps
Hold WNS, shift and bist FF            +7.5 ps           +2.5 ps
Clock latency, skew (SS)               323 ps, 43 ps     327 ps, 39 ps
IR drop                                0.448%            0.416%
=====================================  ================  ================

``make hold-count`` on the rebuilt bank: 423 hold buffers, 7 on scan hops
across two gates (worst slack +5.7 ps at FF), 416 at the boundary; both
limits pass (1,138 and 311).

The bank's ``signoff run``: every check passed but ``record``, whose cell
area, power and wire length differ from release 1.0's recorded figures by
more than its bounds, as the design changed; and ``sdc``, whose port budgets
still said 0 ps at the minimum, which passed (29 of 29) once
``signoff/vrf_bank.toml`` gave 40 ps. Hold at FF is +2.5 ps, on the 3 ps
margin of the paths inside the bank.

5. Not run, and open
====================

- The top was not rebuilt on the new bank views, so the block's figures,
  flat timing, scan shift, BIST and power of the block are not measured with
  this bank; release 1.1 runs them.
- Setup at SS fell by 3.9 ps (+21.6 to +17.7). Whether this is run-to-run
  noise or the longer scan wires is not yet known.
- ``make bank-scan-order-bad`` and the hold counts' bad inputs were written
  with these changes; the order rule was seen to fail on release 1.0.1's
  placed bank (357 to 587 crossings a chain), and on the rebuilt bank's
  placed database with its chains stitched again by location
  (``scripts/scan_order_bad.py``, run by hand with the commands of the
  target, since the rebuild's stamps no longer match the reworded
  constraints: 201 to 590 crossings, the only miss), where the rebuilt
  chains pass. The make targets themselves run first in release 1.1.
