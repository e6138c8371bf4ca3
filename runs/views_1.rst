.. ----------------------------------------------------------------------------
.. views_1.rst  Bank timing views against flat timing
.. ----------------------------------------------------------------------------

===========================================
Views 1: bank timing views against flat timing
===========================================

1. Run
======

Flat timing of release_1 (``make flat-timing``) read the broadcast into
u_bank7 at -49.2 ps of setup at SS, while the same top timed against the
bank's views read +35.3 ps. The path was traced flat in sta on the release_1
hand-off, and the views were written again from the routed bank of release_1
(``flow/common/views.sh``, 15 sessions, 5 at a time, about 4 minutes) and read
by ``scripts/flat_timing.tcl`` in its view sessions on the same top.

2. Cause
========

The path leaves the top's last spine buffer (place11486, BUFx3) at 176 ps of
transition and reaches the bank pin at 312 ps. Inside the bank the first of
seven buffers then takes 93.5 ps. The top's nets reach the bank pins at a
median of 117 ps and up to 570 ps (u_bank7/scan_en), and the bank inputs had
no transition limit, so nothing repaired them. ``write_timing_model`` gives an
input one setup and one hold value, at the transition that the session's SDC
sets, which was none. A session written with and without the SDC's
``set_timing_derate`` lines gave the same values to the last digit, so the
views also left out the bank's 5% derates (about 30 ps at SS on a 600 ps
pair of data and clock paths).

========================================  ==========  ==========
bc_wr_data[171] of the slow view (ps)     Setup rise  Hold rise
========================================  ==========  ==========
input at 10 ps                            -63.8       104.0
input at 60 ps                            -47.9        88.0
input at 150 ps                           -29.2        69.3
input at 320 ps                            -6.0        46.2
input at 600 ps                           +31.1         9.2
========================================  ==========  ==========

3. Fix
======

Each corner is written at the five transitions above with the clock pin at
30 ps, ``flow/common/view_tables.py`` joins them into tables over the input
transition and adds the SDC's derates, and every input carries a
``max_transition`` of 320 ps (commit e2fdb42). The join added 25.4 to 48.5
ps at SS, 18.9 to 37.5 ps at TT and 14.9 to 30.9 ps at FF.

======================================  =========  =========  =========
Slack on the release_1 top (ps)         Old views  New views  Flat
======================================  =========  =========  =========
broadcast into u_bank7, setup, SS       +35.3      -53.3      -49.2
broadcast into u_bank3, setup, SS       +37.9      -49.7      -46.0
wake of u_bank3, setup, SS              +15.7      -32.3       -2.4
scan_in into u_bank0, hold, FF           +7.2      -10.6      -10.5
scan_in into u_bank0, hold, shift, FF   +11.7       -6.1       -6.0
read data of u_bank0, hold, FF          +64.7      +70.7      +52.6
======================================  =========  =========  =========

The inputs now agree with flat timing within 4 ps. The wake path is read 30
ps too pessimistically, because the root gate's clock is far earlier than the
latest register's, on which the derate is counted. The output arcs hold one
table for setup and hold, so hold from the bank's outputs is still read up
to 35 ps too well, at more than 50 ps of flat slack. Only the slow and fast
func sessions and the fast shift session were run with the new views here.
