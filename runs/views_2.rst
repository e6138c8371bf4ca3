.. ----------------------------------------------------------------------------
.. views_2.rst  Clock-to-output arcs of the views against the early analysis
.. ----------------------------------------------------------------------------

======================================================================
Views 2: clock-to-output arcs of the views against the early analysis
======================================================================

1. Run
======

Flat timing of top_route_6 found hold at SS from bank 0's read data into the
BIST signature at -10.4 ps, where the top timed on the bank views read
+24.7 ps (run record top_route_6). Run on the hand-off of top_route_6, whose
bank is the layout of bank_signoff_4 and of release_1:

- the bank alone in sta as its views are written (routed netlist, extracted
  SPEF, the bank's functional SDC without driving cells, propagated clock,
  source latency 0, clock pin at 30 ps), with and without derates, on
  ``bk_rd_data[1]``;
- ``make view-arcs`` (``scripts/view_arcs.tcl`` and ``view_arcs.py``,
  written here): each level so timed at SS, TT and FF with every derate at 1,
  and the earliest arrival at every output divided by the view's
  clock-to-output table at the SDC's load of 4 fF;
- ``make flat-timing`` with the top's constraints of commit 05e6446, which
  derate the bank views' cell delays early by 0.86, against the same flat
  sessions (the flat sessions do not load the views and read the same
  figures as in top_route_6).

Not run: flat timing at TT, which ``make flat-timing`` does not time, and
any of it on a layout built with the derate in the flow (that is the next
whole run).

2. Cause
========

``write_timing_model`` writes one clock-to-output table for each output, from
the late analysis. The top derates that table as one of its own cells, by
0.95 early and 1.05 late. The kit's Liberty gives every input pin a
capacitance range (for a BUFx24 input, 0.87 to 1.16 fF), and OpenSTA takes
its low end in the early analysis and its high end in the late one, so the
earliest arrival inside the bank lies several percent below the latest
before any derate. On ``bk_rd_data[1]`` at SS the clock input net loads 3.6
fF early and 4.7 fF late, and the path runs:

=====================================  =========  =========
bk_rd_data[1], SS, ps                  Late       Early
=====================================  =========  =========
Register clock pin, with derates       337.9      286.1
Output, with derates (1.05, 0.95)      471.3      400.7
Output, without derates                448.9      421.8
View table at 4 fF                     457.9      455.1
=====================================  =========  =========

The late column is the rising output, the early column the falling one. The
top timed the early arrival as 0.95 x 455.1 = 432.3 ps, where flat timing
reads 400.7 ps: 31.6 ps too late, the size of the hold difference found.

3. Ratios
=========

``make view-arcs`` on the same hand-off (``build/analysis/handoff/view_arcs/
summary.txt``). The ratio is the earliest arrival without derates over the
table, and E is the largest early derate on the views that is not optimistic
(0.95 x the smallest ratio).

========  ======  ======  ==============  ====================  =====
Level     Corner  Tables  Smallest ratio  Output                E
========  ======  ======  ==============  ====================  =====
vrf_bank  SS      778     0.919           bk_rd_data[42] rise   0.873
vrf_bank  TT      778     0.926           bk_rd_data[382] rise  0.879
vrf_bank  FF      778     0.931           bk_rd_data[42] rise   0.884
vrf_top   SS      930     0.923           scan_out[3] rise      0.877
vrf_top   TT      930     0.926           scan_out[3] rise      0.880
vrf_top   FF      930     0.929           scan_out[3] rise      0.883
========  ======  ======  ==============  ====================  =====

The medians are 0.929 to 0.938 (bank) and 0.947 to 0.956 (top). In the top's
session the bank views keep the part of their derate above the top's own
(0.86 / 0.95), so that paths through a bank count with the bank's earliest
arrival; ``scan_out[3]`` leaves the last bank of its chain.

4. Fix
======

The top's constraints derate the bank views' cell delays early by 0.86 in
every mode (0.873 at SS rounded down), with ``get_lib_cells -quiet`` so
that the line falls away in flat timing, where no view is loaded (commit
05e6446). The routed repair no longer sets its own derate on the banks
(0.85, top_route_6b), since the constraints carry it. ``make view-arcs``
judges the bank views against the derate at every corner (PASS at 0.86; the
same views against 0.95 fail, ``make view-arcs-bad``). For the top's views
the integration notes ask the chip for an early derate of 0.87 or less.

Boundary of the top of top_route_6 at SS and FF, flat against the views, in
ps (``scripts/final_checks_boundary.py``; difference = flat - view, so a
negative figure is an optimistic view):

====================  =======  ==================  ==================
Group, func mode      Corner   Views at 0.95       Views at 0.86
====================  =======  ==================  ==================
read data, hold       SS       -35.1 (-37.8)       +5.4 (+3.7)
read data, hold       FF       -18.6 (-19.5)       +4.3
busy, hold            SS       -23.6 (-24.0)       +19.2
busy, hold            FF       -13.2 (-13.5)       +12.0
scan out, hold        SS       -36.7 (-39.6)       +13.2 (+8.3)
scan out, hold        FF       -19.3 (-20.7)       +9.0
read data, setup      SS       +10.1               +10.1
broadcast, setup      SS       +1.7                +1.7
scan in, setup        FF       -2.6                -2.6
====================  =======  ==================  ==================

Figures in brackets are the worst single bank where it differs from the
group's. Setup and the bank inputs do not change, since only early cell
delays of the views are derated. With the derate the top on the views reads
hold at SS in func and bist -15.8 ps against -10.4 flat, and at FF +3.4
against +4.7: the views are now the more pessimistic side on every output
group. The layout of top_route_6 itself still misses flat hold at SS; the
flow with the derate repairs it from the tree onward, which the next whole
run shows.
