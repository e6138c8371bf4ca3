.. ----------------------------------------------------------------------------
.. integration.rst  Integration notes and views of vrf_top
.. ----------------------------------------------------------------------------

=====================================================
Versioned Speculation Register File: Integration
=====================================================

.. sectnum::
   :suffix: .

Design
======

The versioned speculation register file holds the 128 architectural 64-bit
registers of one core, with a version of each register for every open nesting
level. It is built in the ASAP7 PDK for a 900 MHz core clock and is handed to
chip integration as one hard macro, ``vrf_top``. The macro contains eight
copies of the bank partition ``vrf_bank``, whose layout is merged into the
macro's GDS, and a top level with the core port registers, the read-data
spine, the nesting control, an AXI4-Lite slave and the memory BIST
controller.

The ports, registers and request rules are given in the interface document
(*Versioned Speculation Register File: Interface*), and the structure and
budgets behind them in the specification (*Versioned Speculation Register
File: Specification*). This document gives what chip integration needs to
place, supply, clock, constrain and test the macro, and how its views were
made.

Every figure measured on a layout names the run that made it, as listed in
the table of runs (*Runs*). The SRAM macro ``fakeregfile_64x64`` has only a
typical-corner model, so figures that rest on it are marked (est.). The
figures are kept in the tables and are replaced there after each full run.
Section 9 gives the verdict of each level and the items still open.

Outline and pins
================

Outline
-------

The outline follows from the bank's own outline and from the strip, channel
and spine settings of the top's floorplan (``flow/vrf_top/config.mk``). The
figures of the outline are listed below.

============================== ======================================= ============
Item                           Value                                   Run
============================== ======================================= ============
Bank die                       121.824 x 61.560 um                     release_1
Top die                        542.592 x 185.760 um                    top_route_5
Top core                       (0.864, 1.080) to (541.728, 184.680) um top_route_5
Instances, with taps           268,119                                 release_4
============================== ======================================= ============

The regions of the core are listed below, on the outline of top_route_5.
Coordinates are in um from the die origin.

.. list-table::
   :header-rows: 1
   :widths: 18 22 22 38

   * - Region
     - x
     - y
     - Content
   * - Port strip
     - 0.864 to 31.104
     - 1.080 to 184.680
     - Port buffers in its west half, the port and merge registers in its
       east half above y = 22.680
   * - South bank row
     - 31.104 to 541.728
     - 1.080 to 62.640
     - ``u_bank0`` to ``u_bank3``
   * - Spine
     - 31.104 to 541.728
     - 62.640 to 123.120
     - Broadcast to the banks, read-data merge, spine repeaters
   * - North bank row
     - 31.104 to 541.728
     - 123.120 to 184.680
     - ``u_bank4`` to ``u_bank7``
   * - Channels
     - 152.928 to 160.704, 282.528 to 290.304, 412.128 to 419.904
     - both bank rows
     - No cell rows, routing only
   * - Sensor keep-out
     - 406.016 to 426.016
     - 103.120 to 123.120
     - Placement blockage and an obstruction on every layer from M1 to M9

The keep-out is left free for the thermal sensor and the process monitor,
which are not part of the block. It lies over the third channel against the
north row, and no supply strap, bump or bank pin lies under it. The layers of
each level are listed below.

===================== ================================ ==========================
Use                   vrf_top                          vrf_bank
===================== ================================ ==========================
Signal routing        M2 to M7                         M2 to M6
Clock routing         M4 to M7                         up to M6
Supply grid           M1, M2 and M5 to M9              M1, M2, M5, M6
Supply pins           M9 straps                        M6 straps
Signal pins           M4 (west), M5 (south)            M5 (north)
===================== ================================ ==========================

Bank copies
-----------

The banks are placed by ``flow/vrf_top/floorplan.tcl`` in two rows of four,
flush with the core edges and 7.776 um apart. The north row is mirrored
about the x axis, so that the pin edge of every bank faces the spine. The
copies are listed below, with the lower left corner of each on the outline of
top_route_5.

========== ======== ====== ===================== ============ ===============
Instance   Column   Row    Lower left (um)       Orientation  Pin edge
========== ======== ====== ===================== ============ ===============
u_bank0    0        south  (31.104, 1.080)       R0           north
u_bank1    1        south  (160.704, 1.080)      R0           north
u_bank2    2        south  (290.304, 1.080)      R0           north
u_bank3    3        south  (419.904, 1.080)      R0           north
u_bank4    0        north  (31.104, 123.120)     MX           south
u_bank5    1        north  (160.704, 123.120)    MX           south
u_bank6    2        north  (290.304, 123.120)    MX           south
u_bank7    3        north  (419.904, 123.120)    MX           south
========== ======== ====== ===================== ============ ===============

Bank *b* serves the registers whose address ends in *b* (``a[2:0]``), and
column 0 lies next to the port strip. Every bank is the same hardened layout,
placed with no parameter override.

Pin map
-------

Signal pins lie on the west and south edges only. Each pin is a rectangle at
the die edge, 0.192 x 0.024 um on M4 or 0.024 x 0.192 um on M5, and the
positions below are its centre. They follow from ``flow/vrf_top/pins.tcl`` on
the outline of top_route_5. Every signal pin of the floorplan database of the
full run that followed top_route_5, on the same outline, lies at the position
given here. The edges are listed below.

======= ====== ===== =========================== ==========================
Edge    Layer  Pins  Pitch                       Centres
======= ====== ===== =========================== ==========================
West    M4     661   0.240 um (five M4 tracks)   y = 13.692 to 172.092 um
South   M5     176   0.144 um (three M5 tracks)  x = 3.372 to 28.572 um
North   none   0
East    none   0
======= ====== ===== =========================== ==========================

The west pins are centred on the core height, and their control group lies
at the height of the spine, where its registers and the ``rf_ready`` logic
sit. Within each data half the bit index rises towards the spine. West pin
*n*, counted from the south, lies at y = 13.692 + 0.240 *n* um, and south pin
*n*, counted from the west, at x = 3.372 + 0.144 *n* um. The order of the pins
is listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Edge
     - Centres (um)
     - Pins, in order from south or from west
   * - West
     - y = 13.692 to 82.572
     - ``rd_data[383:192]`` and ``wr_data[191:96]``, two read bits then one
       write bit, from ``rd_data[192]`` to ``wr_data[191]``
   * - West
     - y = 82.812 to 102.972
     - ``wr_addr[0..20]``, ``wr_valid[0..2]``, ``rd_addr[0..41]``,
       ``rd_valid[0..5]``, ``rst_n``, ``clk`` (y = 100.332), ``nest_open``,
       ``nest_commit``, ``nest_abort``, ``nest_level[0..2]``, ``rf_ready``,
       ``rf_error``, ``rf_depth[0..2]``
   * - West
     - y = 103.212 to 172.092
     - ``wr_data[95:0]`` and ``rd_data[191:0]``, one write bit then two read
       bits, from ``wr_data[95]`` to ``rd_data[0]``
   * - South
     - x = 3.372 to 17.628
     - ``aclk``, ``aresetn``, then ``axi_awvalid``, ``axi_awready``,
       ``axi_awaddr[0..7]``, ``axi_wvalid``, ``axi_wready``,
       ``axi_wdata[0..31]``, ``axi_wstrb[0..3]``, ``axi_bvalid``,
       ``axi_bready``, ``axi_bresp[0..1]``, ``axi_arvalid``,
       ``axi_arready``, ``axi_araddr[0..7]``, ``axi_rvalid``,
       ``axi_rready``, ``axi_rdata[0..31]``, ``axi_rresp[0..1]``
   * - South
     - x = 17.772 to 18.204
     - ``test_mode``, ``scan_en``, ``bist_start``, ``bist_pass``
   * - South
     - x = 18.348 to 28.572
     - ``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]``, ``scan_out[1]`` and so
       on to ``scan_out[35]``

The supply pins are the VDD and VSS straps on M9 (section 3.1).

Supply
======

Grid
----

The top's grid runs from the M1 rails to M8 and M9 straps under the bumps.
M7 straps over the banks drop onto each bank's M6 straps, which run the full
width of the bank and are its supply pins. The straps of each level are
listed below. Widths and pitches are in um, and a pitch is that of one VDD
and VSS pair.

====== ================================= ========================================
Layer  vrf_top                           vrf_bank
====== ================================= ========================================
M1, M2 Rails of 0.018 on every row       Rails of 0.018 on every row
M5     0.120 every 5.4                   0.120 every 5.4, and every 1.35 over the
                                         SRAMs
M6     0.288 every 5.4                   0.288 every 5.4 across the full width
M7     0.544 every 2.7, over the banks   none
       and the rest of the core alike
M8     1.4 every 6.25                    none
M9     1.4 every 6.25                    none
====== ================================= ========================================

The grids are built by ``flow/vrf_top/pdn.tcl`` and ``flow/vrf_bank/pdn.tcl``.
M7 is held at 0.544 um because the deck allows a vertical M7 wire of at most
0.64 um. The M8 and M9 pitch is an eighth of the bump pitch, so every bump
lands on straps of its own rail.

Bumps
-----

The IR analyses assume the bump array of ``flow/vrf_top/bumps.py``. It is
centred on the die, offset by half a pitch, and shifted east by less than a
strap period until each pad covers as many straps of its rail as the other
rail's pads do. VDD and VSS alternate like the squares of a chessboard, and a
site whose pad would touch the sensor keep-out is left out. The settings of
the array are listed below.

============================ ============================================
Item                         Value
============================ ============================================
Pitch                        50 um in x and y
Pad taken for each bump      24 x 24 um
Sites                        10 columns x 4 rows, one left out
VDD bumps, feed points       19, 304
VSS bumps, feed points       20, 320
Feed points of one bump      four M9 straps of its rail, four points on
                             each, 8 um apart
============================ ============================================

The sites on the outline of top_route_5 are listed below, with the net of
each, north row first. They follow from ``bumps.py`` on that outline, and on
the M9 straps of the floorplan database named in section 2.3 they give exactly
the feed points in the ``[power]`` section of ``signoff/vrf_top.toml``, which
``make top-bumps`` writes. The VDD site at (396.296, 117.880) would touch the
keep-out and is left out.

======= ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
y \\ x  46.296  96.296  146.296 196.296 246.296 296.296 346.296 396.296 446.296 496.296
======= ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
167.880 VDD     VSS     VDD     VSS     VDD     VSS     VDD     VSS     VDD     VSS
117.880 VSS     VDD     VSS     VDD     VSS     VDD     VSS     none    VSS     VDD
67.880  VDD     VSS     VDD     VSS     VDD     VSS     VDD     VSS     VDD     VSS
17.880  VSS     VDD     VSS     VDD     VSS     VDD     VSS     VDD     VSS     VDD
======= ======= ======= ======= ======= ======= ======= ======= ======= ======= =======

The IR figures of section 3.3 hold only for this array. A chip bump plan
with other sites, another pitch or another rail pattern needs the analysis
repeated with its own feed points.

IR drop
-------

The specification limits the static drop of each rail at 1.25 times
full-load power and shares it between the top, from the bumps to the bank
supply pins, and each bank, inside the bank (*Versioned Speculation Register
File: Specification*, section 10.4). Sign-off judges each level at full load
against its share, and the own check (``make power-ir``) judges both at 1.25
times full load against the shares scaled by 1.25. The shares and the
measured drops are listed below.

========================= ======= ========= ================ ================ ============
Analysis                  Level   Share     VDD              VSS              Run
========================= ======= ========= ================ ================ ============
Sign-off, full load       top     1.9%      1.449% (est.)    1.217% (est.)    release_4
Sign-off, full load       bank    0.5%      0.414% (est.)    0.416% (est.)    release_4
Own, 1.25 x full load     top     2.375%    0.866% (est.)    0.747% (est.)    release_4
Own, 1.25 x full load     bank    0.625%    0.520% (est.)    0.523% (est.)    release_4
Own, 1.25 x full load     block   3%        1.385% (est.)    1.270% (est.)    release_4
========================= ======= ========= ================ ================ ============

Both analyses draw the SRAM current from its typical model and differ in the
load. Sign-off takes each SRAM at its Liberty power, and the own check takes
cell power from the testbench's activity on the routed netlists with each
SRAM at 2 mW.

Power
-----

Power is reported at the typical corner (TT, 0.70 V, 25 C) from testbench
activity on the routed netlists of both levels, with SRAM macros counted
apart. The figures are listed below.

=================================== ================== ======== ============
Figure                              Value              Limit    Run
=================================== ================== ======== ============
Full load (test=workload), cells    69.09 mW                    release_4
One third (test=third), of full     34.23%             45%      release_4
Idle (test=idle), of full           5.47%              15%      release_4
SRAM macros, 16 at 2 mW each        32 mW (est.)                design
Sign-off's power at the workload    179.4 mW (est.)             release_4
=================================== ================== ======== ============

Sign-off's figure counts each SRAM at its Liberty power, which the bank's run
bank_signoff_2 gave as 13.8 mW for the two SRAMs of a bank. Leakage at SS and
100 C is about seven times that at TT and 25 C, so a power budget at SS must
be derived again.

Clocks
======

At the boundary
---------------

The block has two clock pins. Their definitions in the constraints are listed
below.

====== ====== =============== ============= ===========================================
Clock  Pin    Period          Waveform      Relation
====== ====== =============== ============= ===========================================
clk    west   1.111 ns        rise at 0     Core clock
aclk   south  2.222 ns        rise at 0     Divided from the source of ``clk``, rising
                                            with every second rising edge of ``clk``
both   both   10 ns (shift)   rise at 0     Driven in phase by the tester
====== ====== =============== ============= ===========================================

The two clocks are timed together, with no clock group between them. Every
path between the domains is timed from its launch edge to the nearest later
edge of the other clock (1.111 ns), and each event is held until the other
side has taken it, so the domains need no synchronizer. This holds only when
the rising edges of ``aclk`` reach its pin aligned with every second rising
edge of ``clk`` at its pin. The constraints give neither clock a source
latency, so any skew between the two pins comes out of the clock uncertainty
(30 ps for setup, 8 ps for hold).

Clock trees
-----------

Inside the block the eight bank clock pins hang on an H-tree of the top's own
along the spine. The ``clk`` and ``aclk`` trees of the top's registers and the
bank branch are then balanced with delay buffers at their roots, within 10 ps
at SS, to the bank view's insertion delay, so the top's registers and the
banks' registers see one latency. The bank's own tree is balanced around its
root clock gate, and its SRAM clocks lie within 20 ps of its registers' mean.
The figures measured with extracted parasitics at SS are listed below. The
clock report (``scripts/clock_report.tcl``, ``make top-clocks`` and ``make
bank-clocks``) gives the latency of the port registers apart.

=============================================== ============== ============
Figure (SS)                                     Value          Run
=============================================== ============== ============
Top, mean insertion delay at the registers      715 ps         release_4
Top, skew over all registers                    112 ps         release_4
Top, skew of the port registers, clk / aclk     16 / 6 ps      release_4
Top, clock slew, worst (TT)                     34.3 ps        release_4
Top, bank tree from the port to each bank pin   307 to 325 ps  release_4
Bank, mean insertion delay                      327 ps         release_4
Bank, skew over all registers                   39 ps          release_4
Bank, skew of the port registers                26 ps          release_4
Bank, clock slew, worst (TT)                    28.0 ps        release_4
=============================================== ============== ============

The skew of the top's port registers is sign-off's, in the functional mode.
In shift, which counts every register, it is 94 ps (limit 500 ps), set by
the one register ``u_reset.bank_reset_n[0]``, whose clock arrives 94 ps
after the mean (release_4; 145 ps in release_2).

Latency in the views
--------------------

The Liberty views are written from the routed layout with propagated clocks,
extracted parasitics and a source latency of zero. Every arc from ``clk`` or
``aclk`` therefore contains the block's own insertion delay, and each clock
pin carries it as its ``min_clock_tree_path`` and ``max_clock_tree_path``.
The chip's tree is balanced to the block's clock pins with these values, in
the way the top balances its own tree to the banks
(``flow/vrf_top/cts_finish.tcl``), and the insertion delay must not be added
again as a source latency. The port budgets of section 5 count from the mean
clock arrival at the block's registers, not from the pins.

Port timing
===========

Budgets
-------

A budget is the part of the clock period that the logic outside the block
takes. An input budget is the latest arrival at the pin after the clock edge
reaches the block's registers, and an output budget is the time that the
outside needs from the pin to its next edge. Delays count from the mean clock
arrival at the block's registers (the reference pin that the sign-off's
``at_mean_arrival`` picks), and the minimum delay is 0 on every port. The
budgets of ``constraints/vrf_top`` are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 14 28

   * - Ports
     - Clock
     - func, bist (ps)
     - shift (ps)
     - Outside
   * - ``rd_valid``, ``rd_addr``, ``wr_valid``, ``wr_addr``, ``wr_data``
     - clk
     - 400 in
     - 2,500 in
     - Writeback stage, adjacent
   * - ``nest_open``, ``nest_commit``, ``nest_abort``, ``nest_level``
     - clk
     - 500 in
     - 2,500 in
     - Region controller, across the core
   * - ``rd_data``, ``rf_ready``, ``rf_depth``, ``rf_error``
     - clk
     - 550 out
     - 2,500 out
     - Bypass network
   * - ``axi_*`` inputs and outputs
     - aclk
     - 1,000 each way
     - 2,500 each way
     - AXI4-Lite master
   * - ``scan_in[0..34]``, ``scan_en``, ``test_mode``, and ``scan_out[0..34]``,
       ``bist_pass``
     - clk
     - 100 each way
     - 2,500 each way
     - Tester. Static while the block runs
   * - ``scan_in[35]``, ``scan_out[35]``
     - aclk
     - 100 each way
     - 2,500 each way
     - Tester
   * - ``rst_n``, ``aresetn``
     - none
     - at most 1,111 to the synchronizer, no hold check
     - 2,500 in (clk, aclk)
     - Asynchronous assertion
   * - ``bist_start``
     - none
     - at most 1,111 to the synchronizer, no hold check
     - as func
     - Asynchronous

In shift the tester applies every input and strobes every output a quarter
period (2.5 ns) from the clock edge. The bound of 1,111 ps on the asynchronous
inputs only keeps the pin close to its synchronizer inside the block.

Drivers, loads and transitions
------------------------------

The electrical settings that the views and constraints assume at the pins
are listed below.

================================ ================================================
Item                             Value
================================ ================================================
Driver of every input            ``BUFx4_ASAP7_75t_R``
Load on every output             4 fF
Input transition in the views    at most 320 ps (``max_transition`` on every
                                 input that is not a clock), the cells' own limit
Clock pin transition             30 ps, at which the views are written
================================ ================================================

An input net slower than the limit is reported against the view and must be
repaired by the chip's flow. Every output is driven from a register.

Resets
======

Each domain has its own reset. Both are asserted asynchronously and released
through a two-stage synchronizer of their own domain (``vrf_reset_sync``),
and every register behind a synchronizer is reset synchronously, so the clock
of a domain must run while its reset is asserted. With ``test_mode`` high the
synchronizers are bypassed and the internal resets follow the pins. The rules
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - ``rst_n`` (clk domain)
     - ``aresetn`` (aclk domain)
   * - Minimum length, clock running
     - 4 ``clk`` cycles
     - 2 ``aclk`` cycles (4 ``clk`` cycles)
   * - Clears
     - The whole ``clk`` domain, the banks, the BIST controller and result,
       the ERROR register and the ``clk`` side of the crossing
     - The AXI slave, including a transaction in progress
   * - After release
     - Each bank initializes its SRAMs, and ``rf_ready`` rises 15 cycles
       after the release in the testbench, one more when the release falls
       close to a ``clk`` edge
     - The slave is ready once the ``clk`` domain is out of reset and
       initialization
   * - Alone
     - The AXI slave keeps its state. Its ready outputs are low from the
       second ``aclk`` edge after the assertion, and a transaction taken
       after the assertion is answered with SLVERR (interface document,
       section 7.1)
     - The ``clk`` domain and the core interface run on. A transaction in
       progress is dropped with no response

The minimum lengths are derived in the specification, section 6.3, and the
testbench applies them to each reset alone and to both together
(test=reset_min). No order between the two resets is required. The AXI ready
outputs stay low until both domains are out of reset and initialization, and
the outputs while in reset are listed in the interface document, section 6.3.

Test
====

Modes
-----

The block is constrained in three modes, set by its test pins. The settings
are listed below.

====== ========== =========== ============================= ========================
Mode   scan_en    test_mode   Clocks                        BIST enable register
====== ========== =========== ============================= ========================
func   0          0           clk 1.111 ns, aclk 2.222 ns   free
bist   0          0           clk 1.111 ns, aclk 2.222 ns   free
shift  free       1           both 10 ns, in phase          free
====== ========== =========== ============================= ========================

``scan_en`` is also the test enable of every clock gate, so every gate is open
while it is high. In functional operation ``scan_en`` and ``test_mode`` are
held low. ``test_mode`` is high for a whole scan session. The tester switches
``scan_en`` between shift and capture with both clocks at 10 ns, so the shift
constraints leave it free and time its tree at that period. The BIST enable register (``u_bist/bc_bist_en``) rises when a run starts,
which can be during traffic, and falls when it ends, with the clocks running.
No mode holds it by case analysis, so the hand-off constraints time its paths
to write lane 0, the wake registers and the banks' edge registers at the core
period, and the bist mode times the same paths as func.

Scan chains
-----------

Every chain holds flip-flops of one clock domain, at most 700 of them, and is
stitched by location after global placement. The scan flip-flop
``SDFHx1`` has only an inverted output, so every stage inverts the
shifted data. A buffer sits at every scan port, and the synchronizer
flip-flops of both resets and of ``bist_start`` are on no chain. The chains
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 12 26 20 22

   * - Chain (scan_in, scan_out index)
     - Domain
     - Route
     - Flip-flops
     - Run
   * - 4 *b* + *c*, *b* = 0 to 7, *c* = 0 to 3
     - clk
     - Bank *b*, its chain *c*
     - 661, 660, 660, 660 for *c* = 0 to 3
     - bank_route_1
   * - 32, 33, 34
     - clk
     - Top registers
     - 321, 321, 320
     - specification, section 11.1
   * - 35
     - aclk
     - Top registers of the AXI slave
     - 62
     - specification, section 11.1

The lengths of the top's own chains are those of the specification; the
flow's log of release_4 gives each chain's length as stitched (chain 35, on
aclk, 62 flops). A shift through all 36 chains of the final netlists (725
shift cycles at 10 ns), with four-state reset and both BIST runs, passed on
the flat netlists of release_4 (``make netsim``). The BIST log of the
hand-off gives 261 test cycles a run and the signature 13f092183e124c34 with
good SRAMs, and 1bf092183e124c34 with one stuck cell in every SRAM.

Memory BIST
-----------

A run writes every address of all 16 SRAM macros with a pseudo-random word
and then with its complement, and compacts each pass read back into a
signature register for each macro. It starts on a rising edge of
``bist_start``, which must stay high for at least three ``clk`` cycles, or on
a write of 1 to CONTROL bit 0. The phases are listed below.

=========== ============== ==================================================
Phase       ``clk`` cycles Action
=========== ============== ==================================================
Wait        at least 6     Every queue empty and no bank busy
W0          64             LFSR words to addresses 0 to 63
R0          64             Read into the signature registers
W1          64             Complemented words to addresses 0 to 63
R1          64             Read into the signature registers
Flush       5              Last word reaches the top, then the check
=========== ============== ==================================================

A run takes about 270 ``clk`` cycles, about 300 ns at 900 MHz. Every
signature must equal the golden value 64'h13f0_9218_3e12_4c34. The result is
seen on ``bist_pass`` and in STATUS, with the failing macros in BIST_FAIL. A
run overwrites every stored version, so ``rf_ready`` stays low from its start
until the next ``rst_n``, and a second start is ignored.

AXI4-Lite registers
-------------------

The registers that a tester or a boot sequence uses are listed below. Their
fields are given in the interface document, sections 7.2 and 7.3.

======= ============= ====== ==============================================
Offset  Name          Access Use
======= ============= ====== ==============================================
0x00    ID            RO     32'h5652_4601
0x04    CONTROL       WO     Bit 0 written as 1 starts a BIST run
0x08    STATUS        RO     Ready, BIST running, done and pass, depth
0x0C    ERROR         R/W1C  Sticky flags of refused nesting commands
0x10    SIGNATURE_LO  RO     Signature of bank 0, SRAM 0, bits [31:0]
0x14    SIGNATURE_HI  RO     Signature of bank 0, SRAM 0, bits [63:32]
0x18    BIST_FAIL     RO     Fail map, bit 2 *b* + *s* for bank *b*, SRAM *s*
0x1C    CONFIG        RO     ``LEVELS`` and the number of banks
======= ============= ====== ==============================================

Views
=====

Hand-off set
------------

``make`` builds both levels and writes their views into ``build/handoff/``,
one folder a level. Integration takes the top's folder. The top's netlist
holds the banks as instances, so the bank's netlist and SPEF are needed as
well where the block is simulated, compared by LVS or timed flat. The files
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 36 44 20

   * - File in ``build/handoff/vrf_top``
     - Content
     - Made by
   * - ``vrf_top.gds``
     - Layout with the bank's routed GDS merged. The SRAM macros are empty
       cells, because the kit has no layout for them
     - ``make top-final``
   * - ``vrf_top.lef``
     - Abstract with signal pins, M9 supply pins and one obstruction over the
       whole outline on every layer
     - ``make top-abstract``
   * - ``vrf_top_slow.lib``, ``vrf_top_typical.lib``, ``vrf_top_fast.lib``
     - Late timing views at SS, TT and FF, complete as a macro model
       (section 8.4)
     - ``make top-handoff-views``
   * - ``vrf_top_slow_early.lib``, ``vrf_top_typical_early.lib``,
       ``vrf_top_fast_early.lib``
     - Early timing views of the same corners (section 8.4)
     - ``make top-handoff-views``
   * - ``vrf_top.v``
     - Final netlist, with the eight banks as instances of ``vrf_bank``
     - ``make top-final``
   * - ``vrf_top.spef``
     - Extracted parasitics of the top's nets. The bank's are in its own SPEF
     - ``make top-final``
   * - ``vrf_top_MODE_CORNER.sdc``
     - Constraints of each mode (``func``, ``shift``, ``bist``) and corner
       (``slow``, ``typical``, ``fast``), with every delay resolved
       (section 8.5)
     - ``make top-handoff-sdc``

The bank's folder holds the same set for ``vrf_bank``. ``make top-handoff``
does not refresh the bank's folder, which ``make bank-handoff`` writes. The
reports that go with the views are made by the own checks, which read the
hand-off folders. They are listed below.

================================ ============================================= ==========================
Report                           Place                                         Made by
================================ ============================================= ==========================
Power of the three loads         ``build/power/power.rpt``                     ``make power-ir``
IR drop of both levels           ``build/power/ir.rpt``                        ``make power-ir``
BIST on the flat netlist         ``build/netsim/flat/bench/*.log``             ``make netsim``
Clock latency and skew           ``build/vrf_top/reports/clocks.rpt``          ``make top-clocks``
Flat timing                      ``build/analysis/handoff/flat/``              ``make flat-timing``
Views against their arrivals     ``build/analysis/handoff/view_arcs/``         ``make view-arcs``
Constraints against sign-off's   ``build/handoff_sdc/check/summary.txt``       ``make handoff-sdc-check``
================================ ============================================= ==========================

How the views are made
----------------------

OpenSTA's ``write_timing_model`` gives each input one setup and one hold
value, at the input transition of its session, and leaves out the SDC's
derates. The flow's views are therefore written in one session for each
corner and input transition (``flow/common/abstract.tcl``, run by
``flow/common/views.sh``), and ``flow/common/view_tables.py`` joins the
sessions of a corner into tables over the input transition and adds the
derates of the level's SDC. The top's flow and sign-off read the bank's
views in this form. The settings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Setting
   * - Corners
     - SS (0.63 V, 100 C) for slow, TT (0.70 V, 25 C) for typical and the
       kit's FF corner (0.77 V) for fast
   * - Layout and parasitics
     - Routed database and its extracted SPEF, propagated clocks, source
       latency 0
   * - Mode
     - func only, from the level's functional SDC without its driving cells
   * - Input transitions of the tables
     - 10, 60, 150, 320 and 600 ps, with the clock pins at 30 ps
   * - ``max_transition`` on inputs
     - 320 ps
   * - OCV
     - Derates of 0.95 early and 1.05 late on cell and net delays in every
       SDC. The SRAM's delays are derated by 0.90 and 1.10 in the bank's SDC
   * - Uncertainty
     - 30 ps setup, 8 ps hold, on every clock
   * - SRAM
     - One typical Liberty view of ``fakeregfile_64x64``, read at all three
       corners

``view_tables.py`` adds the derates to every setup and hold value, counted on
the latest register's clock latency, so a register with less is corrected
slightly too much. It reads the derates written without objects, for cell
and net delays together (the bank's SDC) or apart (the top's), and leaves
out those on named cells, such as the SRAM's and the bank views'. The views
hold no shift or bist timing, which the constraints and sign-off cover.

The SRAM's single typical view is used at every corner, so the SRAM paths
inside a bank, its power and the IR drop are estimates. No boundary path of
the bank passes through an SRAM, because every bank input is registered
before use, except the root clock-gate wake. For simulation the netlists need
the project's own SRAM model (``rtl/models/fakeregfile_64x64.sv``), because
the kit's behavioural model ORs the data into the word. The kit has Verilog
models of the RVT cells only, and the LVT and SLVT cells are simulated with
them renamed (``tb/netlist.mk``).

Agreement with flat timing
--------------------------

The top is timed against the bank's views, and ``make flat-timing`` times it
again with every bank flat. The worst differences at the bank boundary are
listed below.

========================================= ========================= ==============
Path                                      Views against flat        Run
========================================= ========================= ==============
Bank inputs, setup and hold               within 3.6 ps             release_4
Root clock-gate wake, setup and hold      16 to 30 ps pessimistic   release_4
Hold from the bank outputs                6 to 19 ps pessimistic    release_4
========================================= ========================= ==============

Each output arc of the flow's views holds one clock-to-output table, which
``write_timing_model`` takes from the late analysis. The kit's Liberty gives
each input pin a capacitance range, and the early analysis takes its low
end, so inside a bank the earliest arrival at an output lies down to 0.919
of the table at SS (0.926 at TT, 0.931 at FF, run record views_2). The top's
own sign-off reads one library per corner, so its constraints derate the
bank views' cell delays early by 0.86 in every mode, which is at most 0.95
times that ratio. With the derate the bank views read hold from every bank
output group 5.6 to 19.3 ps worse than flat timing in release_4 (4.9 to 19.8
ps in release_2).

Hand-off views
--------------

The views in the hand-off folder are made from the flow's views by
``flow/common/view_complete.py`` (``make bank-handoff-views``, ``make
top-handoff-views``), so the layout, the top's flow and sign-off read exactly
what they read before. Each level is first timed at each corner as its views
are written (``scripts/view_arcs.tcl``, without derates, the bank views
inside the top derated early by 0.86 / 0.95), which gives the earliest and
latest arrival of each edge at every output at the SDC's load of 4 fF, and
its final netlist's leakage is taken at that corner
(``flow/common/view_leakage.tcl``). The changes to the flow's view are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Hand-off view
   * - Area
     - The footprint from the LEF: 7,499.485 um2 for ``vrf_bank`` and
       100,791.890 um2 for ``vrf_top`` (the timer writes the cells' area)
   * - Supplies
     - ``voltage_map`` of VDD at the corner's voltage and of VSS at 0 V, and
       ``pg_pin`` groups for VDD (``primary_power``) and VSS
       (``primary_ground``) in place of the timer's supply pins
   * - Signal pins
     - ``related_power_pin`` VDD and ``related_ground_pin`` VSS on each
   * - Leakage
     - ``cell_leakage_power`` of the final netlist at the corner, the SRAM's
       typical value included. It is marked as an estimate
   * - Clock-to-output, late view
     - The flow's table, raised to the latest arrival where the table lies
       below it (the greater of the table scaled and shifted to the arrival
       at 4 fF)
   * - Clock-to-output, early view
     - The flow's table, lowered to the earliest arrival (the lesser of the
       table scaled and shifted to the arrival at 4 fF)
   * - Setup and hold of the inputs
     - The flow's values, in both views

The chip reads the early view as its min library and the late view as its
max library, for example ``read_liberty -min vrf_top_slow_early.lib`` and
``read_liberty -max vrf_top_slow.lib``, and applies its ordinary derates.
No derate of its own is needed on ``vrf_top``. The early view's library is
named with an ``_early`` suffix and holds the same cell.

``write_timing_model`` leaves the parasitics of a port net out of the
output arc. The bank's outputs lie at its edge and none of its tables was
raised, but 86 of the top's 930 tables at SS (``axi_rdata``, ``rd_data``,
``rf_depth``, ``bist_pass``) were read up to 64.9 ps too early, up to 42.2
ps at TT and 29.5 ps at FF. On ``axi_rdata[17]`` at SS the last buffer drives
a 33.4 fF port net with 48.9 ps of wire delay. Those tables are raised in
the late view.

``make view-arcs`` times each level again and judges the hand-off views of
both levels. At every output, the earliest arrival must be at or above the
early table with an early derate of 0.95 applied, and the latest arrival at
or below the late table, within 0.5 ps for the interpolation between the
table's load points. It also judges the 0.86 derate of the top's
constraints against the bank's arrivals. ``make view-arcs-bad`` shows it
failing on the flow's single views, with the late view taken as the early
one, and on a derate of 0.95 in the top's constraints.

Constraints
-----------

The project's constraints (``constraints/``) count every port delay from the
register nearest the mean clock arrival, which the sign-off's helper
``/opt/signoff/sdc.tcl`` chooses in the timer (section 5.1). The hand-off
constraints are written without that helper by ``scripts/handoff_sdc.tcl``
(``make bank-handoff-sdc``, ``make top-handoff-sdc``). It times the final
database of each level, mode and corner as sign-off does and writes the
register it chose as a plain ``-reference_pin``. A reference pin keeps that
register's own early and late clock paths and the common-path credit, which
one number for the mean arrival would not. Sign-off times one corner a
session and may choose another register at each corner, so one file is
written for each mode and corner. The files read in a plain OpenSTA session
with the hand-off folder and the kit's Liberty. The registers of release_4
are listed below.

=====  =====  =====================================  =====================================  =========================
Level  Clock  SS                                     TT                                     FF
=====  =====  =====================================  =====================================  =========================
bank   clk    ``u_visible.g_register[8].value[32]``  ``u_visible.g_register[0].value[61]``  ``u_bist.signature[112]``
top    clk    ``u_merge.g_lane[0].lane_data[43]``    ``u_port.g_write_lane[1].data[52]``    ``u_bist.lfsr[44]``
top    aclk   ``u_axi.axi_rdata[5]``                 ``u_axi.axi_rdata[1]``                 ``u_axi.axi_rdata[20]``
=====  =====  =====================================  =====================================  =========================

The kit's ICG cell carries a ``when`` condition on its clock arc, so a gate
held open with SE at 1 passes no rising edge in OpenSTA, and the registers
behind the gates are left untimed in shift. The sign-off reads the kit's
Liberty with that condition dropped, and so do the generator and the
comparison below (``scripts/handoff_sdc_liberty.py``). A chip that times the
block in shift with the kit's files as shipped will not see those registers,
and in the bank the register nearest the mean then moves (mean 352 ps in
place of 323 ps at SS, release_2).

``make handoff-sdc-check`` times each level's final database in every mode
at SS and FF twice, once with ``constraints/`` and the helper and once with
the hand-off constraints in a session that refuses any file outside the
hand-off folder. It requires the same slack at every port and the same worst
setup and hold, within 0.5 ps. ``make handoff-sdc-bad`` shows it failing on
a hand-off file that still sources the helper and on one with one delay
changed.

Status
======

Results
-------

Release 1.1 is commit 658594d. One ``make signoff`` from a fresh clone of
it, with an empty build folder, gave SIGNOFF PASS at both levels, and every
own check passed, the view arcs, the comparison of the hand-off constraints
and the hold-buffer counts among them (run record release_4). Against
release 1.0.1 (commit 3459300, run record release_3, the layout of release
1.0), each bank holds 423 hold buffers in place of 4,552, and the block
256,846 logic cells in place of 290,274; the ports, the outline, the pins and
the bump sites are unchanged. The verdicts and the timing of both levels are
listed below. Setup and hold are the worst slack in ps at SS, TT and FF; TNS
is 0 everywhere.

.. list-table::
   :header-rows: 1
   :widths: 24 30 26 20

   * - Item
     - vrf_top
     - vrf_bank
     - Run
   * - Verdict
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS, 29 checks passed
     - release_4
   * - Setup, func and bist
     - +27.3 / +220.3 / +311.6
     - +17.7 / +118.7 / +173.1
     - release_4
   * - Setup, shift
     - +1,046.8 / +1,066.6 / +1,078.0
     - +4,729 / +4,804 / +4,844
     - release_4
   * - Hold, every mode
     - +17.2 / +14.0 / +2.6
     - +10.6 / +9.6 / +2.5
     - release_4
   * - Removal, shift
     - +68.1 / +38.1 / +12.3
     - n.a.
     - release_4
   * - Flat timing of the block
     - Every mode met at SS and FF: setup +27.3, hold +18.2 at SS and +2.5
       at FF, shift hold +11.6 at FF
     - Every bank boundary met
     - release_4
   * - DRC markers judged, LVS, router
     - 0, pass, 0
     - 0, pass, 0
     - release_4
   * - DRC markers of stock rules, not judged
     - 435,460
     - 11,294
     - release_4
   * - Pins over the 320 ps slew limit
     - none (worst 308.2 ps at SS)
     - none (worst 289.5 ps at SS)
     - release_4
   * - SLVT share (limit 28%)
     - 9.09%, block 6.43%
     - 6.27%
     - release_4

The kit has no antenna rules, so antenna is not checked at either level.

Open items
----------

``signoff/pending`` is empty. The items that integration must know about are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Item
     - Cause and state
     - Remedy
   * - SRAM model
     - Typical corner only, no layout, power taken at 2 mW or at its Liberty
       value
     - A characterized macro
   * - Mutant 18 of the top
     - ``signoff`` lists it as its one survivor (29 of 30 caught, limit 85%)
     - Proved unreachable by induction (``make formal-restore``)
