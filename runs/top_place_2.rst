======================================================
Top placement 2: placed top on the first bank abstract
======================================================

1. Run
======

``make top-place`` synthesized ``vrf_top`` with the banks as black boxes, built
the floorplan of ``flow/vrf_top`` and placed the top with setup repair at the
slow corner (SS, 0.63 V, 100 C). The bank views were the first abstract of the
placed bank, 121.392 x 61.56 um, written before the bank had a clock tree. The
top's die follows from it: 540.864 x 185.76 um, with the 30.24 um port strip,
7.776 um channels and a 60.48 um spine. Timing uses placement parasitics and
ideal clocks, so all figures are estimates, and hold is not repaired before
the clock tree.

The same flow on an estimated bank view of the planned 112.32 x 56.16 um
outline is listed beside it, because the first abstract gives the top no
usable read-data timing (section 4).

2. Timing by mode
=================

The worst setup slack and total negative slack of each mode are listed below.
The target for placed timing is -56 ps or better in every mode.

======  ==================  ========  ===================  ========
Mode    WNS, bank abstract  TNS       WNS, estimated view  TNS
======  ==================  ========  ===================  ========
func    +65.2 ps            0         +34.0 ps             0
bist    +102.1 ps           0         +34.0 ps             0
shift   +1,068.2 ps         0         +1,040.6 ps          0
======  ==================  ========  ===================  ========

In func the worst path on the bank abstract is the crossing from
``u_reset.core_ready`` (clk) to ``u_axi.axi_rdata[19]`` (aclk), timed on the
nearest edge pair. In shift OpenSTA reads an ICG with its test enable held at
1 as a stopped clock, so 3,121 endpoints behind clock gates are not timed
there, and the figure comes from the ungated registers and the bound on
``bist_start``.

3. Spine paths
==============

The worst path of each spine group in func is listed below. The bist mode
gives the same paths.

===============  ===========  ==============  ==============================================================
Group            Abstract     Estimated view  Worst path on the bank abstract
===============  ===========  ==============  ==============================================================
broadcast_out    +332.6 ps    +539.6 ps       ``u_port.g_write_lane[0].data[43]`` to ``u_bank3/bc_wr_data[43]``
read_data_back   see 4        +230.1 ps       ``u_bank0/bk_rd_data[122]`` to ``u_merge.g_lane[1].lane_data[58]``
wake_enable      +496.2 ps    +634.2 ps       ``u_port.bc_wake[7]`` to ``u_bank7/bc_wake``
ready_flow       +102.1 ps    +34.0 ps        ``wr_addr[17]`` to ``u_port.rf_ready``
bist_compare     see 4        +72.2 ps        ``u_bank7/bk_rd_data[118]`` to ``u_bist.bist_pass``
===============  ===========  ==============  ==============================================================

The ready path is the tightest at the top in both runs. On the estimated view
it starts at ``u_bank7/bk_busy``, the far corner of the spine, and on the
abstract at the write address pins, through the flow-control recurrence:

.. code-block:: text

      400.0  400.0 v input external delay
       59.7  503.2 v input170/Y (BUFx2_ASAP7_75t_L)
       97.9  642.6 ^ _09045_/Y (AND4x1_ASAP7_75t_SL)
       31.7  950.2 ^ _10424_/Y (AND4x2_ASAP7_75t_SL)
             950.2 ^ u_port.rf_ready$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
      102.1   slack (MET)

4. Bank view fault
==================

The first abstract gives the bank clock pin a clock tree path of 2,750.7 ps
(rise), because the bank had no tree when the view was written. At the top
this places every bank output 2.6 ns before the clock edge, so read data and
the BIST compare show about 3 ns of slack that means nothing:

.. code-block:: text

     -2626.4 -2626.4 ^ u_bank0/bk_rd_data[122] (vrf_bank)
      3130.8   slack (MET)

The read-data figures on the estimated view (bank clock to output 330 ps)
stand in until the bank views are written from an ideal clock or after the
bank's tree.

5. Size and placement
=====================

The placed top on the bank abstract contains the cells listed below.

===============================  =======================
Item                             Count
===============================  =======================
Standard cells, taps excluded    10,816
Taps and end caps                4,041
Banks                            8
Flip-flops (scan swapped)        1,030 (1,024)
Clock gates                      12
Buffers and inverters            6,120
SLVT cells                       1,154 (7.8 % of all)
Standard cell area               1,351.7 um2
Utilization of the free core     0.038 of 38,802 um2
===============================  =======================

Synthesis alone gave 6,252 standard cells, against the estimate of 14,000.
``scripts/check_floorplan.py`` passed the outline, pin sides, bank places and
orientations, row and keep-out blockages and scan swap, and missed on two
items of the script itself: the M8 and M9 supply grid counted as shapes above
the M7 signal layer, and the supply pins counted inside the keep-out because
their bounding box spans the die. No supply shape lies in the keep-out. A
picture of the placed top is in ``runs/vrf_top_placed.png``.

6. Not checked
==============

Global routing, detailed routing and DRC were not run, so overflow and DRC
counts are not known. Hold is not judged before the clock tree. The early
sign-off run on the placed database passed lock, placement, constrained and
exceptions, and failed sdc because the configuration gives no budget for the
test pins and for shift mode yet.
