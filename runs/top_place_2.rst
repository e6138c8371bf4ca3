========================================================
Top placement 2: port strip region and the bank abstract
========================================================

1. Run
======

``make top-place`` synthesized ``vrf_top`` with the banks as black boxes, built
the floorplan of ``flow/vrf_top`` and placed the top with setup repair at the
slow corner (SS, 0.63 V, 100 C). The bank views were the first abstract of the
placed bank, 121.392 x 61.56 um, written before the bank had a clock tree. The
top's die follows from it: 540.864 x 185.76 um, with the 30.24 um port strip,
7.776 um channels and a 60.48 um spine. Timing uses placement parasitics and
ideal clocks, so every figure here is an estimate, and hold is not repaired
before the clock tree.

The same flow was run on an estimated bank view of the planned 112.32 x
56.16 um outline (clock to output 330 ps), because the first abstract gives
the top no usable read-data timing (section 5).

2. Port registers
=================

Without a region the placer pulled the port registers east into the spine
(median x of the ``u_port`` registers 78 um, of the ``rd_data`` registers
210 um). The registers of ``u_port`` and ``u_merge`` now form a region in
the east half of the strip, above its south end, and the west half is left
to the port buffers. Three steps failed on the way to that region:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 302 instances:
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation
   [INFO DPL-0034] Detailed placement failed on the following 1 instances:

The first came from a region over the whole strip. Repair buffers that belong
to no region had to leave it, and from the north and south ends of the strip
the nearest free rows lie beyond the default move of 27 um. The second came
from a second region of 15 x 21.6 um for the AXI slave and the BIST
controller, where global placement did not converge, so that region was
dropped. The third was an inverter that repair had left over the edge of
``u_bank0``, 11 um from the spine rows. ``DETAIL_PLACEMENT_ARGS`` now allows
moves of 30 um each way. The effect of the region is listed below.

=====================================  ===============  =================
Figure (func, SS)                      No region        Port strip region
=====================================  ===============  =================
WNS, bank abstract                     +65.2 ps         +119.1 ps
WNS, estimated view                    +34.0 ps         +23.5 ps
``read_data_back``, estimated view     +230.1 ps        +30.6 ps
Median x of ``u_port`` registers       78 um            19 um
Median x of ``rd_data`` registers      210 um           17 um
=====================================  ===============  =================

3. Timing by mode
=================

The worst setup slack and the total negative slack of each mode with the
port strip region are listed below. The target for placed timing is -56 ps
or better in every mode.

======  ==================  ========  ===================  ========
Mode    WNS, bank abstract  TNS       WNS, estimated view  TNS
======  ==================  ========  ===================  ========
func    +119.1 ps           0         +23.5 ps             0
bist    +121.1 ps           0         +23.5 ps             0
shift   +1,031.2 ps         0         +1,021.3 ps          0
======  ==================  ========  ===================  ========

In shift OpenSTA reads an ICG with its test enable held at 1 as a stopped
clock, so the endpoints behind clock gates are not timed there, and the
figure comes from the ungated registers and the bound on ``bist_start``.

4. Spine paths
==============

The worst path of each spine group in func is listed below. The bist mode
gives the same paths.

===============  ===========  ==============  ==================================================================
Group            Abstract     Estimated view  Worst path on the estimated view
===============  ===========  ==============  ==================================================================
broadcast_out    +349.6 ps    +493.7 ps       ``u_port.g_write_lane[2].data[13]`` to ``u_bank7/bc_wr_data[141]``
read_data_back   see 5        +30.6 ps        ``u_bank0/bk_rd_data[127]`` to ``u_merge.g_lane[1].lane_data[63]``
wake_enable      +416.7 ps    +557.1 ps       ``u_port.bc_wake[7]`` to ``u_bank7/bc_wake``
ready_flow       +121.1 ps    +23.5 ps        ``u_bank7/bk_busy`` to ``u_port.rf_ready``
bist_compare     see 5        +28.8 ps        ``u_bank3/bk_rd_data[105]`` to ``u_bist.bist_pass``
===============  ===========  ==============  ==================================================================

The ready path is the tightest at the top. It combines the busy flags of all
eight banks, the far one about 500 um away, with the flow-control recurrence on the
writes of the same cycle, which starts at the write pins (on the bank
abstract the worst start is ``wr_valid[2]``). The read-data path runs the
whole spine and an OR gate that placement left far east:

.. code-block:: text

      349.8  349.8 v u_bank0/bk_rd_data[127] (vrf_bank)
      136.3  645.6 v _09699_/Y (OR4x1_ASAP7_75t_SL)
       87.7  919.8 v _09701_/Y (OA21x2_ASAP7_75t_R)
       29.1 1018.1 v u_merge.g_lane[1].lane_data[63]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
       30.6   slack (MET)

5. Bank view fault
==================

The first abstract gives the bank clock pin a clock tree path of 2,750.7 ps
(rise), because the bank had no tree when the view was written. At the top
this places every bank output 2.6 ns before the clock edge, so read data and
the BIST compare show about 3 ns of slack that means nothing:

.. code-block:: text

     -2626.4 -2626.4 ^ u_bank0/bk_rd_data[122] (vrf_bank)
      3130.8   slack (MET)

The estimated view stands in for these paths until the bank views are
written from an ideal clock or after the bank's tree.

6. Size and placement
=====================

The placed top on the bank abstract contains the cells listed below.

===============================  =======================
Item                             Count
===============================  =======================
Standard cells, taps excluded    11,025
Taps and end caps                4,041
Banks                            8
Flip-flops (scan swapped)        1,030 (1,024)
Clock gates                      12
Buffers and inverters            6,329
SLVT cells                       1,154 (7.6 % of all)
Standard cell area               1,271.2 um2
Utilization of the free core     0.036 of 38,802 um2
===============================  =======================

Synthesis alone gave 6,252 standard cells, against the estimate of 14,000.
``scripts/check_floorplan.py`` passed every target of
``flow/vrf_top/targets.toml``: outline, layers, pin sides, bank places and
orientations, short rows, the keep-out and its blockage, and scan swap. The
placed check
of the flow found every supply pin connected and both grids whole:

.. code-block:: text

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   Placed check: 8 macros, 2 supply nets, 0 floating supply pins

Before ``connect_supplies.tcl`` was added after detailed placement, the same
check found 10,396 supply pins of port and repair buffers unconnected. The
early sign-off run on the placed database passed lock, placement,
constrained, exceptions and sdc. A picture of the placed top is in ``runs/vrf_top_placed.png``.

7. Not checked
==============

Global routing, detailed routing and DRC were not run, so overflow and DRC
counts are not known. Hold is not judged before the clock tree. The AXI slave
and the BIST controller are not held at the south end of the strip: their
registers lie at the west end of the spine (median of ``u_axi`` at 14, 63 um).
