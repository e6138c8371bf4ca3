.. ----------------------------------------------------------------------------
.. top_signoff_1.rst  First whole sign-off of the top
.. ----------------------------------------------------------------------------

======================================
Top sign-off 1: the first whole run
======================================

1. Run
======

The whole sign-off of the top was run on the routed top of Top route 3 with
``signoff run signoff/vrf_top.toml -j 11 --record``, in 50 minutes, with the
routed bank views and the bank's run of Bank sign-off 2. The first attempt was
stopped after 5 minutes, because the netlist could not be read (Top route 3,
section 3).

2. Results
==========

The verdict was SIGNOFF FAIL, with 19 checks passed:

.. code-block:: text

   SIGNOFF FAIL vrf_top (not signed off): 19 passed; failed: gatesim,
   crossings, ir, drc, lvs, slack, clocks, electrical; open: routing, levels

The slack of each mode and corner is listed below (ps). Hold in shift
includes the removal checks of the reset synchronizers.

======  =========  =========  =========  =========  =========  =========
Mode    Setup SS   Setup TT   Setup FF   Hold SS    Hold TT    Hold FF
======  =========  =========  =========  =========  =========  =========
func    -31.1      +193.8     +293.9     +17.6      +14.3      +4.0
shift   +1,079.7   +1,089.2   +1,094.3   -97.8      -77.9      -71.8
bist    -31.1      +211.0     +309.5     +17.6      +14.3      +4.0
======  =========  =========  =========  =========  =========  =========

The misses by class are listed below.

=================  ===========================================================
Class              Miss
=================  ===========================================================
Setup              2 endpoints, u_bank1/bk_rd_data[5] to u_bist.bist_pass, -31.1 ps
Removal, hold      rst_n and aresetn to the reset synchronizers in shift, -97.8 ps;
                   rst_n to u_merge.read_presented[3], -7.6 ps at FF
Slew               11 pins over 0.32 ns at SS, worst 0.378 ns (placement buffers)
Clock slew         u_reset.bank_reset_n[0]/CLK, 106.9 ps at TT (limit 60)
IR drop            3.23% VDD, 3.18% VSS (limit 1.9%)
DRC                30 markers in M4, V4 and V5 spacing
LVS                3 shorts
Router             144 markers (cut spacing on V3, V4, V5)
Gate simulation    every run, bank assertion from a random start (fixed since)
Crossings          an entry that matched nothing (removed since)
=================  ===========================================================

Power at the workload is 183.4 mW, of which 169.0 mW are the eight banks at
their own run's 21.1 mW. Clock latency is 664 ps at SS with 104 ps of skew
and 88 ps at the port registers.

3. Since the run
================

The assertions of the bank now wait for a reset to be seen (RTL commit
a667ded), and ``--only gatesim,crossings,bench,design`` then passed gate
simulation 24 of 24 and crossings, once the crossing entry was removed. The
other misses are in ``signoff/pending``. The run was not repeated.
