.. ----------------------------------------------------------------------------
.. runs.rst  Table of flow and sign-off runs
.. ----------------------------------------------------------------------------

======
Runs
======

Every run that reached a stage or decided something is listed below, newest
last. Slack is the setup WNS at SS (0.63 V, 100 C) with placement parasitics,
an ideal clock, 5% OCV and 30 ps setup uncertainty, given as func / shift /
bist in ps. Hold is read with the ideal clock and is not judged before the
clock tree. Overflow is from global routing, which was run only as an
estimate. DRC was not run on any of them. A run with a record has its name in
the first column. The shift figures are the flow's own, read with the case
analysis on ``scan_en`` lifted in the bank and with the gated registers
untimed at the top, because OpenSTA passes no clock edge through an ICG whose
test enable is held at 1.

=============  ========  =====================  =========================  ====  =====  ========  ===  ========================================
Run            RTL       Stage reached          WNS func / shift / bist    TNS   Hold   Overflow  DRC  Area
=============  ========  =====================  =========================  ====  =====  ========  ===  ========================================
bank_place_1a  LEVELS 8  placed, check failed   +174.8 / n.a. / n.a.       0     +12.3  not run   no   core 124.8 x 62.6 um
bank_place_1b  LEVELS 8  placed                 +131.1 / +4600.7 / +131.1  0     n.a.   not run   no   core 124.0 x 62.1 um, 0.509 placed
bank_place_1   LEVELS 6  placed, checks pass    +155.3 / +4605.5 / +155.3  0     +11.6  0 (est.)  no   core 120.5 x 60.5 um, 0.505 placed
top_place_1    LEVELS 8  global place diverged  n.a.                       n.a.  n.a.   n.a.      no   die 506 x 176 um (estimated bank view)
top_place_2a   LEVELS 6  placed, no region      +65.2 / +1068.2 / +102.1   0     n.a.   not run   no   die 540.9 x 185.8 um, 0.038 of free core
top_place_2    LEVELS 6  placed, checks pass    +119.1 / +1031.2 / +121.1  0     n.a.   not run   no   die 540.9 x 185.8 um, 0.036 of free core
=============  ========  =====================  =========================  ====  =====  ========  ===  ========================================

The records are ``bank_place_1.rst`` (with 1a and 1b), ``bank_checks_1.rst``,
``top_place_1.rst`` and ``top_place_2.rst`` (with 2a). The pictures of the placed
levels are ``vrf_bank_placed.png`` and ``vrf_top_placed.png``.
