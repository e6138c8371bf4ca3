==========================================
Top placement 1: global placement diverged
==========================================

1. Run
======

The first placement of ``vrf_top`` ran the stock ORFS placement steps with
timing-driven and routability-driven global placement at a target density of
0.50. The bank was represented by an estimated view of the planned outline
(112.32 x 56.16 um, pins on the north edge, timing arcs estimated by hand),
built outside the repository, because the bank abstract did not exist yet.
Figures from this run are estimates for that reason.

2. Failure
==========

Global placement ran for 29 minutes and 13,080 iterations and then stopped.
The placer's congestion estimate reported close to 30 % of all routing tiles
as overflowed from the first routability pass, and it inflated the cells until
the gradient step became invalid.

.. code-block:: text

   [INFO GPL-0042] Number of overflowed tiles: 78255 (28.90%)
   [INFO GPL-1012] Total routability artificial inflation: 2882.22 (+308.62%)
   [INFO GPL-1014] Final placement area: 3386.85 (+262.66%)
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting
   in an invalid step length (Inf or NaN).

3. Cause
========

Each broadcast net reaches all eight banks and each read-data bit leaves
both rows, so the bounding box of most spine nets covers the banks of both
rows. The placer spreads the demand of a net evenly over its box, and over
the banks only M7 is free, so it read most of the die as congested. The
real routes stay in the spine, which has about 2,000 horizontal tracks on M4
and M6 for about 750 nets. Inflating cells cannot relieve congestion that
lies over the macros, so the placer did not converge.

4. Fix
======

``GPL_ROUTABILITY_DRIVEN`` was set to 0 in the placement section of
``flow/vrf_top/config.mk``. Congestion of the spine is judged by global
routing instead. The same run then placed the top. The figures before and
after the fix are listed below.

=============================  ====================  ====================
Figure                         Routability on        Routability off
=============================  ====================  ====================
Global placement time          29 min, failed        2 min 18 s
Global placement iterations    13,080                352
Cell area after inflation      3,386.9 um2 (+263 %)  placed, no inflation
Setup WNS func after repair    none                  +34.0 ps
=============================  ====================  ====================

5. Not checked
==============

Global routing was not run, so the spine's real overflow is not known yet.
