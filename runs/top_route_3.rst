.. ----------------------------------------------------------------------------
.. top_route_3.rst  Top detailed routing stopped after two passes
.. ----------------------------------------------------------------------------

==========================================================
Top route 3: two routing passes, final and hand-off views
==========================================================

1. Run
======

Detailed routing of Top route 2 ran on 3 threads and would not have ended
before the session did, so it was stopped in its second pass and started again
from the same global route (``5_1_grt.odb``) on 10 threads, with
``DETAILED_ROUTE_END_ITERATION=2``. The aim was a complete, if dirty, routed
top on which the whole sign-off could run. The ECO stage was skipped. Fill,
the final report, the GDS with the bank merged, three top views (one corner a
session) and ``build/handoff/vrf_top/`` followed, with the routed bank views.

2. Routing
==========

The route took 46 minutes and stopped with 167 markers:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 3938.
   [INFO DRT-0199]   Number of violations = 321.
   [INFO DRT-0199]   Number of violations = 167.
   Viol/Layer          M2     M3     V3     M4     V4     M5     V5
   CutSpcTbl            0      0     18      0     47      0      4
   eolKeepOut          42      0      0      3      0      0      0

Total wire length is 825,781 um. The bank took seven passes to reach no
markers, so the stock iteration count is expected to clear these too.

3. Net names
============

Ten nets of the bank clock H-tree carried their driving buffer's name, which
Icarus, Verilator and the SPEF reader refuse or misread (sta took
``bank_clk_centre:1`` as pin 1 of the instance, and the trunk lost part of its
parasitics). The nets were renamed with the suffix ``_net`` on the final
database, and the netlist and SPEF were written again. The clock tree stage
now names these nets with ``_out``, and the ECO stage renames any such net.

4. Open
=======

The ECO stage (repair against the routed bank views, reset-path buffers for
shift) was not run, and the stage stamps of the top do not match this
database, because it was built by direct flow targets. ``make`` rebuilds the
top from the committed files with the full route.
