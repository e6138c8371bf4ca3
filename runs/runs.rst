.. ----------------------------------------------------------------------------
.. runs.rst  Table of flow and sign-off runs
.. ----------------------------------------------------------------------------

======
Runs
======

Every run that reached a stage or decided something is listed below, newest
last. Slack is the setup WNS at SS (0.63 V, 100 C) with 5% OCV and 30 ps setup
uncertainty, given as func / shift / bist in ps. Placed runs are read with
placement parasitics and an ideal clock, and their shift figures with the case
analysis on ``scan_en`` lifted in the bank and the gated registers untimed at
the top. Runs after the clock tree are read with a propagated clock, and the
sign-off runs with parasitics extracted from the routed layout. Hold is the
worst at FF after the clock tree. A run with a record has its name in the
first column.

==============  ========  =====================  =========================  =======  ========  ========  =======  ========================================
Run             RTL       Stage reached          WNS func / shift / bist    TNS      Hold      Overflow  DRC      Area
==============  ========  =====================  =========================  =======  ========  ========  =======  ========================================
bank_place_1a   LEVELS 8  placed, check failed   +174.8 / n.a. / n.a.       0        +12.3     not run   no       core 124.8 x 62.6 um
bank_place_1b   LEVELS 8  placed                 +131.1 / +4600.7 / +131.1  0        n.a.      not run   no       core 124.0 x 62.1 um, 0.509 placed
bank_place_1    LEVELS 6  placed, checks pass    +155.3 / +4605.5 / +155.3  0        +11.6     0 (est.)  no       core 120.5 x 60.5 um, 0.505 placed
top_place_1     LEVELS 8  global place diverged  n.a.                       n.a.     n.a.      n.a.      no       die 506 x 176 um (estimated bank view)
top_place_2a    LEVELS 6  placed, no region      +65.2 / +1068.2 / +102.1   0        n.a.      not run   no       die 540.9 x 185.8 um, 0.038 of free core
top_place_2     LEVELS 6  placed, checks pass    +119.1 / +1031.2 / +121.1  0        n.a.      not run   no       die 540.9 x 185.8 um, 0.036 of free core
bank_cts_1      LEVELS 6  tree, wake at 700 ps   -78.5 / n.a. / -78.5       -139     +9.9      n.a.      no       2,712 hold buffers
bank_route_1    LEVELS 6  routed, GDS            -1.1 / +4678 / -1.1        -1       +6.4      0         0        3,809 um2 of cells, 59.0% utilization
bank_signoff_2  LEVELS 6  ECO, whole sign-off    +18.7 / +4678.3 / +18.7    0        +1.4      0         0        SIGNOFF OPEN, IR drop pending
top_route_1     LEVELS 6  global route           void bank views            n.a.     n.a.      0         no       placed bank views, 250 ps assumed
top_route_2     LEVELS 6  route stopped          +0.8 at global route       0        +10.0     0         no       3,938 markers after the first pass
top_route_3     LEVELS 6  2 route passes, GDS    see top_signoff_1          n.a.     n.a.      0         n.a.     167 router markers
top_signoff_1   LEVELS 6  whole sign-off         -31.1 / +1079.7 / -31.1    -53      +4.0      0         30       SIGNOFF FAIL, see pending
grid_ir_1       LEVELS 6  grids rebuilt, IR      n.a.                       n.a.     n.a.      n.a.      n.a.     drop: bank 0.65% to 0.41%, top 3.23% to 1.53%
top_eco_1       LEVELS 6  routed repair stopped  -31.1 to +15.1 (func)      0        +10.1     n.a.      n.a.     full reroute at 478,128 markers, stopped
top_grt_1       LEVELS 6  global route, hook     +2.0 (func, est.)          0        +10.1     0         no       shift removal -107.8 to +10.4 ps
release_1       LEVELS 6  clean make signoff     top +5.2 / +1036 / +5.2    0        -89.5     0         465      bank PASS (rerun), top FAIL
views_1         LEVELS 6  bank views rewritten   n.a.                       n.a.     n.a.      n.a.      n.a.     views within 4 ps of flat at the inputs
top_route_4     LEVELS 6  whole flow, sign-off   -36.0 / +1050.7 / -36.0    -69      -4.5      0         0        SIGNOFF FAIL on stale rows, bank inputs
top_route_5     LEVELS 6  whole flow, sign-off   -11.2 / +1076.6 / -11.2    -12      -3.5      0         0        SIGNOFF OPEN, slack and slew
top_eco_2       LEVELS 6  threshold swaps        +10.4 / +1076.6 / +10.4    0        -3.5      n.a.      n.a.     100 swaps, 2 slew pins left, no GDS
mutant_18       LEVELS 6  lookup default proved  n.a.                       n.a.     n.a.      n.a.      n.a.     survivor 18 unreachable, 78 s proof
bank_signoff_4  LEVELS 6  empty build, sign-off   +21.6 / +4688 / +21.6      0        +7.5      0         0        SIGNOFF PASS, die 7,499.5 um2
top_route_6a    LEVELS 6  route stopped          -88.0 at global route      -198     +9.9      0         no       hold guard 40 ps, stock repair kept
top_route_6     LEVELS 6  whole flow, sign-off   +20.0 / +1078.5 / +20.0    0        +4.7      0         0        SIGNOFF PASS; flat hold -10.4 ps
top_route_6b    LEVELS 6  repair stage again     +18.6 / +1078.5 / +18.6    0        +4.6      0         0        12 hold buffers; flat hold +12.8 ps
views_2         LEVELS 6  view arcs measured     n.a.                       n.a.     n.a.      n.a.      n.a.     bank views derated early 0.86 at the top
release_2       LEVELS 6  clean make signoff     +11.7 / +1079.5 / +11.7    0        +4.9      0         0        release 1.0: both levels PASS, 12 of 12
handoff_1       LEVELS 6  hand-off steps only    +11.7 / +1079.5 / +11.7    0        +4.9      n.a.      n.a.     release_2's layout; views and SDCs checked
release_3       LEVELS 6  clean make signoff     +11.7 / +1079.5 / +11.7    0        +4.9      0         0        release 1.0.1: 14 of 14, layout as release_2
hold_1          LEVELS 6  bank rebuilt, signoff  +17.7 / +4728.8 / +17.7    0        +2.5      0         0        bank only: 423 hold buffers against 4,552
release_4       LEVELS 6  clean make signoff     +27.3 / +1046.8 / +27.3    0        +2.6      0         0        release 1.1: 14 of 14, 423 hold buffers a bank
release_5       LEVELS 6  clean make signoff     +27.3 / +1046.8 / +27.3    0        +2.6      0         0        release 1.2: 14 of 14, BIST enable timed
==============  ========  =====================  =========================  =======  ========  ========  =======  ========================================

The records are ``bank_place_1.rst`` (with 1a and 1b), ``bank_checks_1.rst``,
``top_place_1.rst``, ``top_place_2.rst`` (with 2a), ``bank_route_1.rst`` (with
the tree run bank_cts_1), ``bank_signoff_1.rst``, ``bank_signoff_2.rst``,
``top_route_1.rst``, ``top_route_2.rst``, ``top_route_3.rst``,
``top_signoff_1.rst``, ``grid_ir_1.rst``, ``top_eco_1.rst``, ``top_grt_1.rst``,
``release_1.rst``, ``views_1.rst``, ``top_route_4.rst``, ``top_route_5.rst``,
``top_eco_2.rst``, ``mutant_18.rst``, ``top_route_6.rst`` (with 6a, 6b and bank_signoff_4),
``views_2.rst``, ``release_2.rst``, ``handoff_1.rst``, ``release_3.rst``, ``hold_1.rst`` and
``release_4.rst`` and ``release_5.rst``. The pictures are ``vrf_bank_placed.png`` and ``vrf_top_placed.png``
(early placed runs, before the clock trees), ``vrf_bank_routed.png`` and
``vrf_top_routed.png`` (drawn from release_4).
``signoff.csv`` holds the main figures of the whole sign-off runs, written by
``signoff run --record``.
