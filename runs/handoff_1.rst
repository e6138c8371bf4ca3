.. ----------------------------------------------------------------------------
.. handoff_1.rst  Hand-off views and constraints on release_2's build
.. ----------------------------------------------------------------------------

=================================================================
Handoff 1: hand-off views and constraints on release_2's build
=================================================================

1. Run
======

Release 1.0 handed chip integration SDCs that source the sign-off's helper
``/opt/signoff/sdc.tcl`` for every port delay, timing views with one
clock-to-output table that a chip had to derate early by 0.87 on
``vrf_top``, and views without supplies, leakage or the footprint as area
(the timer wrote 4,420 and 37,192 um2). Commit 0dff526 makes the hand-off
views and constraints afresh from the flow's results, and changes no input
of the layout, of the flow's views or of sign-off.

A clone of 0dff526 at the release clone's path, with ``build/`` holding a
copy of release_2's build, ran the steps below at 6 sessions of one thread
each. Every flow stage of both levels found its input stamp unchanged and
kept its database (synthesis to abstract, the top's routed repair
included), so the layout is release_2's. The hand-off copies the netlists
again, so the activity runs, power and IR reran under ``make handoff``, and
their reports (``power.rpt``, ``ir.rpt``, ``bist.log``) came out the same as
release_2's, line for line (POWER PASS, IR PASS). The manifest lists 45
files, 239.5 MB, commit 0dff526, clean. The two bad runs of this commit's
checks also ran once beside the ``handoff`` step, with the same result.

=========================  ========  ======  ====================================
Step                       Result    Time    What it ran
=========================  ========  ======  ====================================
bank-handoff               passed    84 s    bank views and constraints
top-handoff                passed    48 s    top views and constraints
view-arcs                  passed    126 s   both views of both levels judged
handoff-sdc-check          passed    655 s   12 sessions compared, SS and FF
handoff                    passed    2196 s  reports and manifest (45 files)
view-arcs-bad              passed    1 s     single views and a 0.95 derate
handoff-sdc-bad            passed    34 s    helper sourced, one delay changed
handoff-bad                passed    11 s    empty LEF, missing BIST log
=========================  ========  ======  ====================================

2. Output arcs of the views
===========================

Each level was timed at each corner as its views are written, without
derates, and the earliest and latest arrival of each edge read at every
output at the SDC's load of 4 fF (``scripts/view_arcs.tcl``). The early view
takes each clock-to-output table down to the earliest arrival, as the lesser
of the table scaled and the table shifted to it. At 4 fF the early table
equals the arrival, so the check's ratio with the early derate of 0.95 is
1.053 at every output.

The late tables of the bank lay 1.8 to 3.4 ps above the latest arrival. At
the top, 86 of the 930 tables lay below it at SS, by up to 64.9 ps
(``axi_rdata[13]``), and by up to 42.2 ps at TT and 29.5 ps at FF. They are
the outputs with long port nets (``axi_rdata``, ``rd_data``, ``rf_depth``,
``bist_pass``). On ``axi_rdata[17]`` at SS the last buffer drives a 33.4 fF
port net with 48.9 ps of wire delay, and the arrival is 909.6 ps against a
table value of 844.6 ps at 4 fF, so ``write_timing_model`` leaves the port
net's parasitics out of the arc. Those tables are raised to the latest
arrival in the late view. The top's own sign-off never reads the top's
views, and the bank's views, which it does read, needed no raise.

===================  ==============  =============  ==============  ==========
View                 Check           SS             TT              FF
===================  ==============  =============  ==============  ==========
vrf_bank early       ratio, >= 1     1.053          1.053           1.053
vrf_bank late        excess, ps      -3.42          -2.43           -1.81
vrf_top early        ratio, >= 1     1.053          1.053           1.053
vrf_top late before  excess, ps      +64.93         +42.18          +29.54
vrf_top late         excess, ps      0.00           0.00            0.00
===================  ==============  =============  ==============  ==========

The derate of 0.86 on the bank views in the top's constraints still passes
against the bank's arrivals (0.873, 0.879 and 0.884 allowed). On the flow's
single views, with the late view taken as the early one, the check reads
early ratios of 0.968, 0.974 and 0.980 at the bank and fails, as
``view-arcs-bad`` requires.

3. Completed views
==================

The hand-off views gain the footprint as area, ``voltage_map`` and
``pg_pin`` groups for VDD and VSS at the kit's voltage of the corner,
related supply pins on every signal pin, and the leakage of the final
netlist at the corner (``flow/common/view_leakage.tcl``). The SRAM's
typical model gives 128.9 uW a macro at every corner, so the figures are
estimates.

========  ==============  ==========  ==========  ==========  ============
Level     Area, um2       Leakage SS  Leakage TT  Leakage FF  Signal pins
========  ==============  ==========  ==========  ==========  ============
vrf_bank  7,499.485       0.5193 mW   0.2904 mW   0.2777 mW   656
vrf_top   100,791.890     4.5185 mW   2.3736 mW   2.2532 mW   837
========  ==============  ==========  ==========  ==========  ============

OpenSTA read each of the 12 views alone, each early and late pair with
``-min`` and ``-max``, and the top's hand-off netlist linked with the
completed bank views, without a warning about the views.

4. Constraints
==============

The sign-off's helper chooses the register nearest the mean clock arrival
in each session, one corner a session, and it chose another register at
each corner (the same in every mode). ``scripts/handoff_sdc.tcl`` therefore
writes one SDC for each level, mode and corner, with the chosen register as
a plain ``-reference_pin``. ``make handoff-sdc-check`` timed each level's
final database in every mode at SS and FF with ``constraints/`` and the
helper, and its hand-off netlist and SPEF with the hand-off SDC in a session
that refused any file outside the hand-off folder.

The worst slacks are listed below in ps, with ``constraints/`` and with the
hand-off SDC. No port slack differed at all (the check allows 0.5 ps), and
the final line read ``HANDOFF SDC CHECK PASS: 12 of 12 runs within 0.5 ps``.

====================  =====  ==========  ===============  ===========
Run                   Ports  Diff, ps    Setup            Hold
====================  =====  ==========  ===============  ===========
vrf_bank_func_slow      656         0.0        21.6/21.6    32.6/32.6
vrf_bank_func_fast      656         0.0      175.2/175.2      7.5/7.5
vrf_bank_shift_slow     656         0.0    4688.2/4688.2    32.6/32.6
vrf_bank_shift_fast     656         0.0    4831.2/4831.2      7.5/7.5
vrf_bank_bist_slow      656         0.0        21.6/21.6    32.6/32.6
vrf_bank_bist_fast      656         0.0      175.2/175.2      7.5/7.5
vrf_top_func_slow       837         0.0        11.7/11.7      9.2/9.2
vrf_top_func_fast       837         0.0      302.3/302.3      4.9/4.9
vrf_top_shift_slow      837         0.0    1079.5/1079.5      9.2/9.2
vrf_top_shift_fast      837         0.0    1094.9/1094.9      4.9/4.9
vrf_top_bist_slow       837         0.0        11.7/11.7      9.2/9.2
vrf_top_bist_fast       837         0.0      302.6/302.6      4.9/4.9
====================  =====  ==========  ===============  ===========

The bad run refused a hand-off SDC that still sources the helper (the text
check names it, and the session refused the file) and one whose ``bc_wake``
budget was changed from 550 to 551 ps (54.2 against 53.2 ps at that port).

5. Not run
==========

No clean ``make signoff`` has run on this commit, so release 1.0.1 is not
made. The typical-corner SDCs are written but not compared, since sign-off
times SS and FF. The early views' transition tables are the late analysis's.
The top's flow stages hash the bank's LEF by its absolute path, so a checkout
at another path rebuilds the top (seen in a first attempt of this run from
another folder, stopped at placement).
