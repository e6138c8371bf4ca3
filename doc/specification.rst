.. ----------------------------------------------------------------------------
.. specification.rst  Architecture, floorplan, clocking and budgets
.. ----------------------------------------------------------------------------

=====================================================
Versioned Speculation Register File: Specification
=====================================================

.. sectnum::
   :suffix: .

Design
======

The versioned speculation register file (VRF) holds the 128 architectural
64-bit registers of one core that runs translated regions speculatively and
nests them. Every register keeps up to ``LEVELS`` versions, one for each open
nesting level. Opening a level copies nothing, a commit folds the innermost
level into its parent and an abort discards every level from a given one
upwards.

The block is built in the ASAP7 PDK for a 900 MHz core clock. It contains eight
identical bank partitions (``vrf_bank``, hardened once and placed as
``u_bank0`` to ``u_bank7``) and a top level (``vrf_top``). A bank holds 16
registers. Its visible versions are kept in flip-flops with six read and three
write ports, and every version is kept in two 64 x 64 SRAM macros
(``fakeregfile_64x64``) with one read and one write port. The top registers the
core ports, broadcasts reads, writes and nesting commands to every bank, merges
the read data, tracks the depth and holds the AXI4-Lite registers and the
memory BIST controller.

A register address ``a[6:0]`` selects bank ``a[2:0]`` and entry ``e = a[6:3]``,
so consecutive registers fall in different banks. Version slot *s* of entry *e*
lives in SRAM ``e[0]`` of its bank at address ``{e[3:1], s[2:0]}``. ``LEVELS``
was planned at 8, accepts 6 to 8 and was set to 6 after the first synthesis
(section 12). It is a constant of the package ``vrf_pkg``, because a hardened
bank is placed with no parameter override.

Every port, register and request rule is given in the interface document
(*Versioned Speculation Register File: Interface*).
This document gives the structure behind them, the floorplan, the clocking and
the budgets. The outline, supply, clocks, port budgets, test access and views
that chip integration takes are given in the integration notes (*Versioned
Speculation Register File: Integration*).

Operation
=========

Versions and levels
-------------------

Level 0 holds the committed state and the depth *D* runs from 0 to
``LEVELS-1``. After reset every register reads zero and has one version, at
level 0, held in slot 0 of its entry. A register's visible version is its
version at the highest level at which it has one. Each bank keeps, for every
slot, a valid bit and a 3-bit level tag, and for every register a pointer to
the slot of its visible version. A register never holds two versions at one
level, so ``LEVELS`` slots are always enough.

Reads and writes
----------------

A read returns the visible version from the bank's visible registers, through
a 16:1 multiplexer per read port. A write is stamped with the current depth. It
overwrites the register's slot at that level or, if there is none, takes a free
slot. It updates the visible register and pushes an entry into the bank's write
queue, from which it is written to SRAM. Every version is therefore held in
SRAM, and the visible registers are a copy of the top version of each register.
When several ports write one register in one cycle, they take one slot and
push one queue entry each, in port order, so the highest-numbered port's data is
kept in the visible register and in SRAM.

Open, commit and abort
----------------------

The effect of each nesting command on the tags is listed below.

============ =============================================================================
Command      Effect in every bank
============ =============================================================================
Open         Depth *D+1*. No tag changes.
Commit       Slots tagged *D* are retagged *D-1*. A register that had slots at both *D*
             and *D-1* frees its *D-1* slot. Depth *D-1*.
Abort to *L* Slots tagged *L* or higher are freed. Depth *L-1*. Every register whose
             visible slot was freed is marked for restore.
============ =============================================================================

The top checks each command at the pins against the current depth, before its
input register, and only an accepted command reaches the banks. It sends a level mask with the
command, which holds bit *D* alone for a commit and bits *L* to 7 for an abort. The
mask is registered at each bank's edge, and in the next cycle all
16 x ``LEVELS`` tags of every bank are updated at once, 768 tags for the
block at ``LEVELS`` = 6.

Pipeline
--------

The pipeline stages are listed below. Edge 1 is the rising ``clk`` edge at the
end of cycle *t*, in which the request is at the pins.

==== ================================== ================================== ==============================
Edge Read                               Write                              Commit or abort
==== ================================== ================================== ==============================
1    Top input register                 Top input register, level stamp,   Top input register, check,
                                        flow-control copy updated          depth and mask
2    Bank edge register                 Bank edge register                 Bank edge register
3    Bank output register after the     Visible register, tags, queue push All tags updated
     16:1 multiplexer
4    Top output register after the      SRAM write from the queue head     Restore may start once the
     spine merge                                                           queue is empty
==== ================================== ================================== ==============================

Read data for an address at the pins in cycle *t* is at the ``rd_data`` pins
in cycle *t+4*. This is one cycle inside the specification's limit of five, so
a spine register can be added later without a change at the ports. A read
samples the visible registers in the cycle in which the write of the previous
cycle updates them, so it sees every write accepted up to cycle *t-1* and none
of cycle *t*. The broadcast crosses up to about 480 um of spine between edges 1
and 2, and the merged read data returns between edges 3 and 4. Both are
single-cycle wire paths with repeaters.

Flow control
------------

Each bank's write queue has four entries and drains one entry a cycle into each
SRAM that has one waiting, the oldest for that SRAM first. New entries arrive
after the drain. The drain depends only on the writes that the top has
accepted, so the top keeps an exact copy of every queue's occupancy, two counts
per bank (*Q*\ :sub:`0`, *Q*\ :sub:`1`). The copy is updated at edge 1 with the
writes accepted in that cycle and runs the same recurrence as the banks, two
edges ahead of them.

``rf_ready`` is high for the next cycle only when every bank could take three
more writes after that cycle's drains, that is when
*Q*\ :sub:`0` + *Q*\ :sub:`1` - [*Q*\ :sub:`0` > 0] - [*Q*\ :sub:`1` > 0] + 3 <= 4
in every bank. A request that meets a low ``rf_ready`` is ignored, so a queue
never overflows even though the core sees ``rf_ready`` a cycle late. With
at most one write per bank in a cycle, no bank holds more than one entry at the
end of a cycle, so the block sustains six reads and three writes a cycle. The
interface document gives the same rule cycle by cycle for the testbench.

Restore
-------

An abort lowers ``rf_ready`` from the next cycle. In each bank the restore
engine waits until the write queue is empty, which takes at most four cycles
because no new writes are accepted, and then reloads every marked register from
its highest remaining slot. Each SRAM gives one word a cycle, so the engine
reloads two registers a cycle, one from each SRAM and the lowest entry first.
When every marked register lies in one SRAM the rate is one a cycle. A full bank
of 16 registers, eight in each SRAM, is restored in 8 cycles, and so is the
worst case of eight registers in one SRAM. ``rf_ready`` rises when every bank
has lowered ``bk_busy``.

Initialization
--------------

After ``rst_n`` each bank writes zero into slot 0 of each of its 16 entries in
SRAM, both SRAMs in parallel over 8 cycles, and clears its visible registers
and tags. It holds ``bk_busy`` high until then, and ``rf_ready`` rises only when
every bank has finished.

Bank partition
==============

The bank's units are listed below, hardest first.

================== ==========================================================================
Unit               Content
================== ==========================================================================
vrf_tags           Valid bit and level tag of each of the 16 x ``LEVELS`` slots, the visible
                   slot of each register, slot allocation for three writes, and the commit or
                   abort of every slot in the cycle after the mask is registered
vrf_visible        16 visible 64-bit registers, written by three ports and by the restore
                   engine, each behind its own clock gate
vrf_read           Six 16:1 read multiplexers and the six 64-bit output registers at the pin
                   edge. A lane that does not read this bank is zero.
vrf_write_queue    Four-entry SRAM write queue and the initialization writes
vrf_restore        Restore engine, two registers a cycle after the queue has drained
vrf_sram           Wrapper of one ``fakeregfile_64x64`` with its BIST input multiplexer
vrf_bank_bist      One signature register (MISR) for each SRAM
================== ==========================================================================

The bank's inputs are registered at its edge (edge 2) before use, except the
root clock-gate wake (section 7). A commit or abort wakes every bank, so that
tags fold in banks without traffic.

Top level
=========

The top level's units are listed below.

============ ================================================================================
Unit         Content
============ ================================================================================
vrf_port     Input registers of every core input, bank decode, depth counter, command check
             and mask, ``rf_ready``, ``rf_depth`` and ``rf_error``
vrf_flow     Occupancy copy of every bank's write queue (section 2.5)
vrf_merge    OR merge of the two banks of each column, chained westward along the spine, and
             the ``rd_data`` output registers
vrf_axi      AXI4-Lite slave on ``aclk`` and the crossing of its events and status
vrf_bist     BIST sequencer, LFSR and signature check on ``clk``
vrf_reset    Reset synchronizers of both domains and the reset register to the banks
============ ================================================================================

Clocks and modes
================

The clocks are listed below.

====== ===================== ===================================================================
Clock  Period                Domain
====== ===================== ===================================================================
clk    1.111 ns (900 MHz)    Everything except the AXI slave
aclk   2.222 ns (450 MHz)    AXI4-Lite slave. Divided outside the block from the source of
                             ``clk``, rising edges aligned with every second ``clk`` edge
====== ===================== ===================================================================

``aclk`` is timed synchronously with ``clk``, with no clock group between them,
so every path between the domains is timed from its launch edge to the nearest
later edge of the other clock (1.111 ns) and needs no synchronizer. A one-cycle
``clk`` event would still be missed by ``aclk``, and a one-cycle ``aclk``
strobe would be seen on two ``clk`` edges. To avoid both, every event between
the domains is held until the other side has taken it, and the ``clk`` domain
tracks the ``aclk`` phase with a toggle flip-flop on ``aclk`` sampled on
``clk``.

The timing modes are listed below. Setup is checked at SS (0.63 V, 100 C) and
hold at SS and FF, with 5% OCV, 30 ps setup and 8 ps hold uncertainty.

====== =================================== =========================================
Mode   Setting                             Clocks
====== =================================== =========================================
func   Functional                          clk 1.111 ns, aclk 2.222 ns
shift  Scan shift and capture              Both 10 ns
bist   Memory BIST run                     clk 1.111 ns, aclk 2.222 ns
====== =================================== =========================================

The constant settings and exceptions of each mode at the top level are listed
below, each with its reason.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 14 36

   * - Object
     - func
     - bist
     - shift
     - Reason
   * - ``test_mode``
     - 0
     - 0
     - 1
     - Held low in functional operation and high for a whole scan session
   * - ``scan_en``
     - 0
     - 0
     - free
     - Held low in functional operation. The tester switches it between shift
       and capture with both clocks at 10 ns, so shift times its tree
   * - BIST enable register (``u_bist/bc_bist_en``)
     - free
     - free
     - free
     - Switches with the clocks at speed when a run starts and when it ends, so
       its paths are timed at the core period in every mode
   * - ``rst_n``, ``aresetn``, ``bist_start``
     - max delay 1,111 ps, no hold check
     - max delay 1,111 ps, no hold check
     - clocked, 2.5 ns
     - Asynchronous inputs that enter a two-stage synchronizer, so only their
       spread is bounded
   * - Scan pins, ``bist_pass``
     - 100 ps each way
     - 100 ps each way
     - 2.5 ns each way
     - Static while the block runs. In shift the tester takes a quarter period

Resets
======

``rst_n`` resets the ``clk`` domain and ``aresetn`` the ``aclk`` domain. Both
are asserted asynchronously and released through a two-stage synchronizer
(``vrf_reset_sync``) in their own domain. Everything behind the synchronizers is
reset synchronously, because the ASAP7 scan flip-flops have no asynchronous
reset. The synchronizer flip-flops are kept off the scan chains. With
``test_mode`` high they are bypassed, so scan controls the resets from the
pins.

Reset of the clk domain alone
-----------------------------

``rst_n`` clears the whole ``clk`` domain, including the BIST controller, the
ERROR flags and the ``clk`` side of the crossing. The reset reaches the banks
through one register on the spine and one register at each bank's edge, as the
rest of the broadcast does. Initialization (section 2.7) follows the release.
The AXI slave is not reset. Its ready outputs are low from the second ``aclk``
edge after ``rst_n`` is asserted until initialization has finished (interface
document, section 7.1). A transaction that it has accepted is answered from
the ``aclk`` domain, which keeps the transaction's state, with SLVERR when the
``clk`` domain is in reset or initialization at the ``clk`` edge just before the
response edge (interface document, section 7.5). The AXI master therefore never
waits for a response that the ``clk`` domain can no longer give.

Reset of the aclk domain alone
------------------------------

``aresetn`` clears the AXI slave, including a transaction in progress, which is
dropped with no response because the master is reset with it. The ``clk``
domain keeps running and the core interface is not affected. Events from
``aclk`` to ``clk`` are derived from the slave's own registers, so nothing in
the ``clk`` domain needs clearing.

Minimum reset length
--------------------

Each reset must be long enough for everything that it has to clear. The items
and their cost in edges of the domain's own clock are listed below. The
synchronizer's release adds two further edges in functional operation. The
minimum does not count on them, so that it also holds with ``test_mode`` high.

================================================ ============== ================
Item                                             rst_n (clk)    aresetn (aclk)
================================================ ============== ================
Synchronizer, asserted asynchronously            0              0
Assertion in the setup window of the first edge  1              1
Reset register on the spine                      1              none
Reset register at the bank edge                  1              none
One edge with every clock gate open              1              1
Other domain sees the reset                      within the     nothing to clear
                                                 above
**Minimum length**                               **4 cycles**   **2 cycles**
================================================ ============== ================

Every clock gate takes its domain's synchronous reset into its enable, so the
first edge at which a flip-flop sees its reset also opens its gate. The ``aclk``
domain sees a ``clk`` domain reset through the ready status, which stays low
from the first ``clk`` edge of the reset to the end of initialization, well over
one ``aclk`` cycle. Both minimums come to 4 ``clk`` cycles (4.4 ns). The
testbench applies each reset, and both together, at these lengths
(test=reset_min).

Clock gating
============

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind the wrapper
``vrf_clock_gate``. The wrapper's enable is the group's enable ORed with its
domain's synchronous reset, and its test enable is ``scan_en``. Without the
reset term a synchronous reset could not pass a closed gate, and the group
would keep its power-up state.

Every bank has a root gate. Its enable is the wake bit of the broadcast
(``bc_wake``), taken from the spine before the bank edge register, or a local
busy term from a small ungated group of the bank. The busy term covers
initialization, the read and write valids of edges 2 and 3, the cycle that
clears the output registers, a non-empty queue, a restore and BIST. With the
root open in most cycles at full load, the address and data flip-flops at the
bank edge have a gate of their own, enabled by the bank's request valids. The
other gates are listed below.

============================ ========================================================
Gated group                  Enable
============================ ========================================================
Bank edge address and data   Bank request valids, BIST strobes
Each visible register        A write to the register or its restore
Tag table                    Writes, commit, abort, restore
Each read output register    A read of the lane, the cycle after to clear it, BIST
Write queue control          Push, entry held or initialization
Each write queue entry       Its own push
Restore engine               Restore in progress
Signature registers          BIST mode
Top input address and data   The port's valid
rd_data output lanes         A read returning, and the cycle after to clear it
BIST logic                   Start or run in progress
AXI read data                Read response pending
============================ ========================================================

Valid and command flip-flops run free at the top inputs and at the bank edges,
as do the flow-control copy, the depth counter and the ready and reset logic.
A valid behind a gate enabled by itself would never return to zero, and an old
write would be repeated.

Clock trees
===========

The bank's clock enters at the middle of its north edge. The root gate
``u_gate_root`` is fixed under the ``clk`` pin before placement, so that its
enable and its clock arrive over short wires. The tree below it is built by the
tree builder, which balances the gated and the free branches with delay
buffers to about 334 ps of mean insertion at SS. The SRAM clock pins are taken
off the tree before it is built, because the builder would put the macros on
a tree of their own, and are then driven by a buffer at each SRAM fed from the
nearest leaf. Buffers are added ahead of it until the SRAM clock lies within 20
ps of the registers' mean. Clock wires are estimated on M5. Hold is
repaired with a margin of 3 ps on every path, which covers the change from the
placement estimate to extracted wires, and of 10 ps on the paths from the
bank's inputs and to its outputs (``HOLD_BOUNDARY_MARGIN``), which covers the 4
to 6 ps by which flat timing reads a bank's hold below its own. The boundary
margin is applied by lowering every minimum port delay by the difference in a
copy of the constraints that the repair reads; sign-off reads the constraints
as they are. The scan hops inside the bank get no margin beyond the 3 ps, since
a hop inside one gate's group has a clock-to-output of about 33 ps at FF
against a hold time of about 5 ps and no skew beyond the tree's own.

``make hold-count`` (part of ``make final-checks``) puts each hold buffer of
both levels' final databases down to the worst hold path that it feeds, and
holds a bank to at most 1,138 hold buffers and 311 on scan hops, a quarter of
release 1.0's 4,552 and a tenth of its 3,113. The counts by cause are listed
below, release 1.0 (counted on release_3, whose layout is release_2's)
against release 1.1 (release_4).

==============================  ================  ================
Cause of the worst path fed     Bank, 1.0 / 1.1   Top, 1.0 / 1.1
==============================  ================  ================
Scan hop, one clock gate        223 / 0           146 / 156
Scan hop, two clock gates       2,890 / 7         175 / 3
Functional, inside the level    16 / 0            80 / 83
Into a bank (top only)          0 / 0             16 / 92
Level boundary                  1,423 / 416       1,754 / 1,645
No functional path              0 / 0             26 / 21
**All**                         **4,552 / 423**   **2,197 / 2,000**
==============================  ================  ================

The top's buffers on paths into the banks are the repair that the bank's
minimum input delay of 40 ps (section Port budgets of the bank) leaves to
the top.

At the top, the eight bank clock pins are taken off the tree builder and driven
by an H-tree of the project's own along the spine, about 330 ps from the root
to each pin. The ``clk`` and ``aclk`` trees of the top's own registers and the
bank branch are then balanced with delay buffers at their roots to the bank
view's clock insertion, so that the top's registers and the banks' registers
see the clock within about 10 ps of each other, about 670 ps after the ports.
Skew and insertion at the port registers are reported by
``scripts/clock_report.tcl`` (``make bank-clocks``, ``make top-clocks``, and
``make top-clocks-cts`` on the placement estimate after the tree).

Port delays count from the mean clock arrival of the registers, so every
branch of the top's tree is held near it. Before the trees are balanced, the
registers behind each of the eleven clock gates on ``clk`` are compared with
the ungated registers, and a gate whose registers are more than 10 ps early
gets delay buffers ahead of its clock pin. An input path is derated over the
whole latency at both ends, because its input delay refers to the mean
arrival and shares no clock path with the capturing register. At about 700
ps of insertion this costs about 70 ps of setup at SS and 40 ps of hold at FF
on every input. A hold buffer on the start of an input's fanout, which the
long path to ``u_port.rf_ready`` shares with short paths to the broadcast
registers, then takes setup that routing no longer returns. Hold is therefore
repaired with a margin of 10 ps, and every hold buffer must leave 80 ps of
setup on the paths through it (``HOLD_SETUP_GUARD``), so that it goes on the
short branch.

Floorplan
=========

Bank
----

The flip-flops of one bank set much of its area. Their count at ``LEVELS`` = 6
is estimated below.

============================== ==========
Group                          Flip-flops
============================== ==========
Visible registers (16 x 64)    1,024
Tags (96 x 4) and pointers     432
Read output registers (6 x 64) 384
Write queue (4 x 72)           288
Edge registers                 268
Signature registers (2 x 64)   128
Restore, initialization, busy  about 30
**Total**                      **about 2,550**
============================== ==========

The plan sized the bank from the estimate of 26,000 instances at ``LEVELS`` = 8
(about 2,680 flip-flops). The scan flip-flop ``SDFHx1_ASAP7_75t_R`` takes
1.35 x 0.27 um (0.365 um\ :sup:`2`), so the flip-flops took about 980
um\ :sup:`2`. The remaining 23,300 instances were taken as gates, buffers and
clock gates of about 0.09 um\ :sup:`2` each on average (``NAND2xp33`` is 0.058
and ``AO22x1`` 0.131 um\ :sup:`2`), about 2,100 um\ :sup:`2`. The first
synthesis replaced these estimates with counts, and ``LEVELS`` was then set to 6
(section 12). It gives 2,641 flip-flops and 3,459 um\ :sup:`2` of standard
cells, and swapping the flip-flops for scan flip-flops adds 2,641 x 0.073 = 193
um\ :sup:`2`. The two macros take 2 x 8.36 x 28 = 468 um\ :sup:`2`. The bank's
outline follows from the specification's starting utilization of 54% and an
aspect ratio of 2:1, as listed below.

=============================== ================ ============== ======================
Basis                           Standard cells   Core area      Core outline
=============================== ================ ============== ======================
Plan, estimate at LEVELS = 8    3,080 um2        6,170 um2      112 x 56 um
First synthesis, LEVELS = 6     3,652 um2        7,231 um2      120.528 x 60.480 um
Flow, scan netlist (built)      3,643.8 um2      7,290.7 um2    120.960 x 60.480 um
=============================== ================ ============== ======================

The core area is the standard-cell area divided by 0.54, plus the macros. The
core is rounded up to a width that is a multiple of 0.432 um and a height that
is a multiple of 0.54 um (two rows), so that every placed copy, mirrored or not,
has its pins on the top's M5 tracks. The flow's floorplan takes the cell area
of the netlist after the scan swap, 3,643.8 um\ :sup:`2`, and counts each macro
with its 1 um halo (542.9 um\ :sup:`2` for both), which gives a core one
0.432 um step wider than the first synthesis (run record release_5). The core of
120.960 x 60.480 um is filled to 0.538 of its free area, and a margin of 0.432
um at the sides and 0.54 um at the top and bottom gives the built bank of
121.824 x 61.560 um.

The bank has 267 input and 389 output pins, 656 in all, on its north long edge.
They keep 8 um clear of both ends of the edge (section 9.2), which leaves about
105 um, or 0.160 um a pin. That is just over three M5 tracks (0.048 um pitch)
for every pin. The macros lie flush in the south-west (``MY``) and south-east
(``R0``) corners, away from the pin edge, because they sit only on the write
and restore paths. Their pins (on M4, on one long side) then face the centre of
the bank. The visible registers and read multiplexers fill the middle, with the
output registers along the pin edge. Routing uses M1 to M6, and the supply pins
of the bank are its M6 straps.

The bank's grid has M1 and M2 rails, M5 straps of 0.12 um every 5.4 um and M6
straps of 0.288 um every 5.4 um. The SRAM's supply pins are M4 bars across the
macro; M5 straps of 0.12 um every 1.35 um over each macro join them to the M6
straps. At the first pitch of 2.7 um the drop at the macro's supply was 0.65%
at full load, over the bank's share; the run record "Grid IR 1" gives
the comparison.

Top
---

The top places two rows of four banks around a central spine, the south row in
``R0`` and the north row in ``MX``, so that every pin edge faces the spine. Its
size is derived below from the bank's outline at RTL freeze.

======================= ============ ===================================================
Dimension               Size (um)    Derivation
======================= ============ ===================================================
West port strip         30.240       Port registers and the turn of about 450 pin nets
                                     from the pin edge to the spine height
Four bank columns       487.296      4 x 121.824
Three channels          23.328       3 x 7.776, within the specification's 10 um
Edge margins            1.728        2 x 0.864
**Width**               **542.592**
Two bank rows           123.120      2 x 61.560
Spine                   60.480       20 um keep-out plus 40 um of tracks beside it
Edge margins            2.160        2 x 1.080
**Height**              **185.760**
======================= ============ ===================================================

Every figure is a multiple of the 0.432 um site width or the 0.54 um row pair.
The plan, with a bank of 112 x 56 um, gave about 506 x 176 um.

The spine carries the broadcast east, the merged read data west and the merge
logic. At any column about 690 nets cross it, made up of the shared broadcast of
about 250 bits, the per-bank valids, wake and reset of the banks further east,
384 bits of merged read data and the busy flags. Beside the keep-out the spine
keeps 40 um of height, or 833 M4 tracks (0.048 um) and 625 M6 tracks (0.064
um), 1,458 in all, so the crossing uses 47% of them.

The 20 x 20 um keep-out for the thermal sensor and process monitor lies in the
spine over the channel between the third and fourth columns, against one row.
It covers the last 6 um of the pin edges of the two banks beside it, so every
bank keeps its pins at least 8 um from both ends of its pin edge. With the
outline above it is placed at x = 406.016 to 426.016 um and y = 103.12 to 123.12
um, against the north row, with 40.48 um of spine open below it. The bump array
places no bump over it.

The core interface has 659 pins on the west edge. At 0.048 um, the 186 um edge
has 3,870 M4 tracks, about 5.9 a pin. About two thirds of those pins lie north
or south of the spine, and their nets turn in the west strip to run to the
spine height on M5 and M7. The 30 um strip has 625 M5 and 469 M7 tracks, so
those nets use about 41% of them. The strip width is set by this routing, not by
the area of its cells. The AXI slave and the BIST controller sit at the strip's
south end, next to the AXI and test pins on the south edge. Signals route up to
M7, which crosses the banks vertically.

The flow places the outline, pins and keep-out from these settings and the
bank's own outline, and the placed figures are recorded with the runs.

The spine nets are wire-limited. On a segment driven by a repeater the slew
grows with the square of its length, and at SS the placement estimate gave
250 to 320 ps on segments of 165 to 200 um behind BUFx3 repeaters. Detailed
routing then added up to 30%, which took five pins over the 320 ps limit in
top_route_5. The repeaters are therefore spaced by length after placement:
no wire runs more than 120 um between a driver and its loads
(``SPINE_REPEATER_SPACING``), which at the same estimate gives at most about
200 ps and leaves the 30% for routing. This adds about 1,150 repeaters, and
the worst spine segment at placement falls from 318 to 205 ps.

Power grid
----------

M8 and M9 carry the top's supply grid, fed from a 50 um bump array with VDD and
VSS alternating and no bump over the keep-out. Their straps are 1.4 um wide and
repeat every 6.25 um, an eighth of the bump pitch. M7 straps of 0.544 um every
2.7 um (the deck allows 0.64 um at most), over the banks and the rest of the
core alike, connect the grid to
each bank's M6 straps and to the core's M6 straps; the top's signals use
almost none of M7. The bumps are taken as pads of 24 um, and the array is
shifted east by less than a strap period so that every pad lands on straps of
its rail. This gives 19 VDD and 20 VSS bumps, fed at 304 and 320 points on M9
(``flow/vrf_top/bumps.py``). The sites of the bumps are listed in the
integration notes, section 3.2. The first grid (M7 of 0.544 um every 10.8 um,
M8 and M9 of 1.6 um every 12.5 um) dropped 3.23% at full load against the
top's share of 1.9% (run record "Grid IR 1").

Budgets
=======

Port budgets of the bank
------------------------

Every bank input and output path runs between a top register and a bank
register, one cycle apart, so each path has 1,111 ps less 30 ps of setup
uncertainty, or 1,081 ps at SS. The spine is the known risk, so the top takes
700 ps of every path and the bank keeps 381 ps for its port buffer, a short
wire and its register. Delays count from the mean clock arrival at the bank's
registers. The minimum delay is 40 ps on the broadcast inputs (``bc_*``,
``rst_n``) and on ``scan_in``, and 0 on ``scan_en`` and every output. In
release 1.0.1 the top delivered every bank input at least 44.8 ps after the
bank's mean clock arrival at FF, and 145.9 ps at SS (run record hold_1, flat
timing); with 0 ps, the input paths at SS, whose clock is derated over the
whole latency at both ends, took about 1,400 hold buffers in each bank. The
top's sign-off times the bank's inputs against the bank views, which carry the
bank's own hold checks, so a top that delivers less is repaired at the top.
In release 1.1 the top delivers every bank input at least 56.1 ps after that
arrival at FF and 169.2 ps at SS (run record release_4).
``make hold-budget`` (part of ``make final-checks``) times the final netlists
flat and fails if the top delivers any bank input earlier than the budget.
The split of each path is listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 28 36 16

   * - Path
     - Launch and capture
     - Top share (ps)
     - Bank share
   * - Broadcast (``bc_*``, ``rst_n``)
     - Top register, edge 1, to bank edge register, edge 2
     - 700: clock to output 70, spine repeaters up to 390, margin 240
     - 381 ps
   * - Root gate enable (``bc_wake``)
     - Top register, edge 1, to the bank's root clock gate
     - 550
     - 531 ps
   * - Edge gate enables
     - Top register, edge 1, to the bank's edge clock gate
     - 700, as the broadcast
     - 381 ps
   * - Read data and busy (``bk_*``)
     - Bank output register, edge 3, to top output register, edge 4
     - 700: spine up to 390, merge about 80, setup 25, margin 205
     - 381 ps
   * - ``scan_en``
     - Test pin to every scan enable and gate test enable, timed in shift
     - 10,000 less the tester's 2,500; the tree takes about 810 ps at SS
       (run record release_5)
     - 581 ps, timed at the core period in the bank's func mode
   * - ``scan_in``, ``scan_out`` (shift)
     - Top pins to the first and from the last flip-flop
     - 5,000
     - 4,970 ps

The gate enables (``bc_wake``, and the valids and BIST strobes that open the
edge gate) are the tightest bank paths. A clock gate receives its clock ahead
of the registers' mean arrival. For the root gate this is the whole gated tree
below it, about 320 ps at SS, and with 700 ps outside the wake path missed by
72 ps after the bank's clock tree was built. The wake input therefore gets 550
ps at the top and 531 ps in the bank. The edge gate sits one tree level lower
and keeps the broadcast split. The spine figures are
estimates until the top is routed, and the SRAM's delays come from its
typical-corner model, derated by 10% instead of 5%.

Timing views of the bank
------------------------

The top is timed against a Liberty view of the routed bank at each corner.
OpenSTA's ``write_timing_model`` gives every input one setup and one hold value,
taken at the input transition of its session, and leaves out the SDC's
``set_timing_derate``. The spine reaches the banks with transitions of up to
570 ps, so such a view read the bank's first stages too fast. Each corner is
therefore written at input transitions of 10, 60, 150, 320 and 600 ps, with
the clock pin at 30 ps (the bank clock tree gives 27 to 35 ps at SS), and the
values are joined into tables over the input transition. The bank SDC's early
and late derates (0.95 and 1.05) are added to every setup and hold value,
counted on the latest register's clock latency, so a register with less is
corrected slightly too much. Every input carries a ``max_transition`` of 320
ps, the cells' own limit, so that the top repairs the nets into the banks.

The views were compared with flat timing of the release_1 top, whose worst
boundary paths are listed below.

================================ ========= ========= =========
Path (ps of slack)               Old view  New view  Flat
================================ ========= ========= =========
Broadcast into u_bank7, SS        +35.3     -53.3     -49.2
Root gate wake of u_bank3, SS     +15.7     -32.3      -2.4
Scan input of u_bank0 hold, FF     +7.2     -10.6     -10.5
Read data from u_bank0 hold, FF   +64.7     +70.7     +52.6
================================ ========= ========= =========

The wake path is read 30 ps too pessimistically, because its clock gate sits
at the root of the tree.

Each output arc holds one clock-to-output table, taken from the late
analysis. The kit's Liberty gives every input pin a capacitance range whose
low end the early analysis takes, so inside the bank the earliest arrival at
an output lies up to 8.1% below the table at SS (7.4% at TT, 6.9% at FF;
``make view-arcs``, run record views_2), and the views read hold from the
bank outputs up to 38 ps too well. The top's constraints therefore derate the
bank views' cell delays early by 0.86 in place of 0.95 in every mode (at most
0.95 x 0.919 = 0.873 at SS). On the layout of top_route_6 the views then read
hold from every output group 2.5 to 19 ps worse than flat timing, and setup
unchanged.

The views handed to chip integration are made from these by
``flow/common/view_complete.py``, at both levels, and nothing in the flow
reads them. Each gains the footprint as its area, ``pg_pin`` groups and the
related supply pins, and the leakage of its final netlist. An early view of
each corner holds clock-to-output tables lowered to the earliest arrival,
and the late view's tables are raised to the latest arrival where the timer
left a port net's wire delay out (86 of the top's 930 tables, none of the
bank's, run record handoff_1). The chip reads the two as its min and max
libraries with its ordinary derates. The top's own sign-off reads one
library per corner and keeps the 0.86 derate above.

Routed repair
-------------

Estimates before detailed routing leave a few small misses that only the
extracted parasitics show. The top's flow therefore repairs the routed
database before the fill cells go in, with the parasitics extracted in a
session of its own (extraction rewrites the wires that the router reads) and
read for the slow and the fast corner. The repairs are made in this order:

1. Cells on setup paths under 10 ps are swapped to SLVT, where their hold
   slack stays over 3 ps. The three thresholds share one layout, so a swap
   moves no pin.
2. Every pin whose slew at SS is over 280 ps gets an SLVT driver, then a
   stronger one, and then a buffer halfway between its driver and itself.
3. Hold is repaired in the functional mode with a margin of 3 ps, and hold and
   removal in shift with a margin of 15 ps, each keeping 10 ps of setup on
   the paths through the new buffers. The bank views' output arcs carry the
   early derate of the constraints (0.86), as in every other stage.

New and resized cells are legalized with every other cell locked, the nets on
them lose their wires, and global and detailed routing run incrementally, so
that only those nets are routed again. The stage writes its own database
(``5_2_eco.odb``), from which the fill cells, the final database, the GDS and
the views are built. The bank needs no such stage.

Power
-----

Power is reported at the typical corner (TT, 0.7 V, 25 C) for three loads, from
testbench activity on the routed netlist. Leakage at SS and 100 C is about seven
times that at TT and 25 C, and would take most of the idle budget before any
clock runs. The loads and their limits are listed below.

================== ================================================ ======================
Load               Testbench run                                    Standard-cell power
================== ================================================ ======================
Full load          Six reads and three writes a cycle, spread over  Reference (100%)
                   the banks, nesting opened to depth four and
                   committed (test=workload)
One third          One third of the full issue rate, no level open  At most 45%
                   (test=third)
Idle               No requests (test=idle)                          At most 15%
================== ================================================ ======================

Each SRAM macro is counted at 2 mW, 32 mW for the 16 macros. This is an
estimate, because the macro has only a typical-corner model. SLVT cells are at
most 28% of the instances at each level.

Static IR drop
--------------

Static IR drop is limited to 3% per rail at 1.25 times full-load power. Drop in
a resistive grid scales with current, so at full-load power the two levels
share 3% / 1.25 = 2.4%. The top takes 1.9%, from the bumps to the bank supply
pins, and each bank 0.5%, inside the bank. At 0.7 V these are 13.3 mV and 3.5
mV.

Test
====

Scan
----

Scan chains hold flip-flops of one clock domain each and at most 700 of them.
They are stitched after global placement, so ``scan_out`` is tied low in the
RTL. A hop between flip-flops behind two different clock gates joins two
branches of different insertion and needs hold buffers, so the flip-flops of a
domain are grouped by the clock gate ahead of them (or the ungated clock), the
groups are taken in the order of their centres along the domain's longer side,
each group in a serpentine from the corner nearest the flip-flop before it, and
this sequence is cut into one piece of equal count per chain. A chain thus
passes from one group to the next only once, and has at most as many such
crossings as its groups less one; ``scripts/check_floorplan.py`` holds the
placed design to that rule, and ``make bank-scan-order-bad`` shows it failing on
chains stitched by location alone. Each chain runs from the end of its piece
nearest its scan input. A buffer sits at every scan port. The scan flip-flop
``SDFHx1`` has only an inverted output, so each stage inverts the shifted data.
The synchronizer stages stay off the chains. The chains are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 12 26 44

   * - Chain
     - Domain
     - Flip-flops
     - Pins
   * - Bank, 0 to 3
     - ``clk``
     - 661, 660, 660, 660
     - ``scan_in[c]`` to ``scan_out[c]`` of the bank
   * - Top, 4b+c
     - ``clk``
     - as bank chain c
     - ``scan_in[4b+c]`` to ``scan_out[4b+c]``, through bank b
   * - Top, 32 to 34
     - ``clk``
     - 321, 321, 320
     - ``scan_in[32..34]`` to ``scan_out[32..34]``
   * - Top, 35
     - ``aclk``
     - 62
     - ``scan_in[35]`` to ``scan_out[35]``

A shift through every chain of the final netlists is simulated by ``make
netsim-scan-bank`` and ``make netsim-scan-top``.

Memory BIST
-----------

BIST follows the lecture *Built-in Self-Test (Part 1)*. A maximal-length LFSR
generates the test data, and a MISR compacts the responses into a signature.
The LFSR in ``vrf_bist`` is a 64-bit type 1 (external XOR) register with the
characteristic polynomial x\ :sup:`64` + x\ :sup:`4` + x\ :sup:`3` + x + 1,
which is primitive. Its state steps as
``{s[62:0], s[63]^s[3]^s[2]^s[0]}`` from the seed ``64'h0123_4567_89AB_CDEF``.

A run has the phases listed below. Every phase drives all 16 macros at once.

=========== ============================================================================
Phase       Action
=========== ============================================================================
Wait        Six consecutive cycles with every queue empty and no bank busy
W0          Write the LFSR word to addresses 0 to 63, stepping after each word
R0          Read addresses 0 to 63 into the signature registers
W1          Reload the seed and write the complement of each LFSR word to 0 to 63
R1          Read addresses 0 to 63 into the signature registers
Flush       Five cycles for the last word to reach the top, then the check
=========== ============================================================================

Every cell is therefore written and read with both values, and a single stuck
cell gives a wrong word in exactly one of the two passes. Each bank has one
64-bit MISR for each SRAM, cleared when BIST takes the bank and updated with
every word read. The MISR is a type 2 (internal XOR) register with the same
polynomial, ``m' = {m[62:0], 1'b0} ^ (m[63] ? 64'h1B : 0) ^ d``.

A type 1 MISR with the LFSR's own update was not used. Each pass feeds it 64
consecutive states of the same recurrence, and their images cancel, so the
signature would not depend on the seed and a sequencer that started from a
wrong seed would pass. The type 2 form breaks this.

All 16 macros see the same stimulus, so every MISR must equal one golden
signature. The reference model computes it as ``64'h13f0_9218_3e12_4c34`` and
writes it into ``rtl/top/vrf_bist_golden_pkg.sv``. After the flush the top
reads the 16 MISRs over read lanes 0 and 1, compares each with the golden value
and keeps the fail map. The model's sweep of all 8,192 single stuck cells
(64 words x 64 bits x 2 values) changes the signature in every case, 4,096 of
them first in R0 and 4,096 first in R1 (``make model-bist``). A run takes about 270 cycles.

BIST overwrites every SRAM, so a run ends functional operation until the next
``rst_n``, and a second start is ignored.

Size
====

Of the design's parameters, ``LEVELS`` moves the size of a bank most, through
the tag table and the slot allocation. The estimates are 26,000 instances per
bank and 14,000 for the top, 222,000 in all. ``LEVELS`` is chosen after the
first synthesis as the value from 6 to 8 that comes nearest these estimates. No
logic is added to reach a size. The counts of the first synthesis are listed
below. The bank was synthesized flat with the three threshold voltages allowed,
before scan insertion, and its count includes about 5,300 to 5,600 buffers that
the mapping inserts. The top does not depend on ``LEVELS``.

======== =============== ================ ================= ==========
LEVELS   Bank instances  Bank flip-flops  Bank area (um2)   Chosen
======== =============== ================ ================= ==========
6        32,116          2,641            3,918             yes
7        33,262          2,705            4,029             no
8        34,543          2,749            4,178             no
======== =============== ================ ================= ==========

The bank area includes the two SRAM macros (459 um\ :sup:`2`). Every bank
count lies above the estimate of 26,000, and ``LEVELS`` = 6 comes nearest, so
it was chosen. Without the 5,286 buffers that the mapping inserts, its count is
26,830, close to the estimate. The top, synthesized with the banks as black
boxes, has about 6,250 instances, 45% of its estimate of 14,000, because the
spine is wire and repeaters rather than logic.

The planned sizes are corrected to the counts of the first placement, listed
below. They replace the estimates as the reference for later stages.

============  ==================  ==================  ====================
Level         Synthesized         Placed, with taps   Placed, SLVT share
============  ==================  ==================  ====================
Bank          32,011              29,623              6.3%
Top           6,252               15,066              7.6%
Block         262,340             252,050
============  ==================  ==================  ====================

The block figures count eight banks and the top. The placed top includes
4,041 tap and end-cap cells, which its long rows need, and about 4,800
repair buffers on the spine.

The routed levels are larger, mostly by the scan port buffers, the clock
trees and the hold buffers. The planned sizes were first corrected to the
routed counts of top_signoff_1 (``make final-checks``, without fill cells):
32,908 instances with taps in a bank (32,004 logic cells), 17,380 in the top
(13,339) and 280,644 in the block (269,371). A bank then held about 2,100
hold buffers, most of them on the scan chain hops. Release 1.0 (release_2)
had 35,249 instances with taps in a bank (34,345 logic cells, 4,552 of them
hold buffers), 19,555 in the top (15,514) and 301,547 in the block
(290,274), 7.4% above that plan.

Release 1.1 orders the scan chains by clock gate and repairs hold with the
margins of the clock-tree section, which leaves 423 hold buffers in a bank.
The planned sizes are corrected to its routed counts (release_4, ``make
final-checks``, without fill cells), listed below, and are the reference
from release 1.1 on. SLVT shares count logic cells.

============  ==================  ==================  ====================
Level         Routed, with taps   Logic cells         SLVT share
============  ==================  ==================  ====================
Bank          31,117              30,213              6.27%
Top           19,183              15,142              9.09%
Block         268,119             256,846             6.43%
============  ==================  ==================  ====================

The block count is 4.5% below the planned size of top_signoff_1, 11.1%
below release 1.0's count and 20.8% above the estimate of 222,000. The top
holds 372 fewer logic cells than in release 1.0, 197 of them hold buffers
(``make hold-count``).

RTL freeze
==========

The RTL is frozen at commit a667ded. The first full pass through scan, clock
trees, routing and sign-off at both levels called for one change. From a
random start, the top's gate simulation evaluated the bank's assertions before
the pipelined reset reached the bank, so they now wait until a reset has been
seen. The change holds no synthesized logic, and the routed bank, built from
the RTL before it, passes the rtl and equiv checks against the changed RTL.
Later changes are made as ECOs on the routed databases, with any RTL change as
a patch that the Makefile applies to a copy.

Verification
============

Reference model
---------------

The Python reference model (``model/vrf_model.py``) applies the set of requests
accepted in a cycle, in the order of the interface document, and gives the read
data, depth and error of each. It reads ``LEVELS`` from ``vrf_pkg``. It also
computes the BIST golden signature (``model/vrf_bist.py``) and writes directed
vectors with their expected results into ``tests/cases``, which the testbench
reads as data. Its rules are those of the interface document, including the
cases that first looked open. Several commands in one cycle set ERROR bit 3
alone, every write in an accepted abort cycle is discarded because it is
stamped with *D* >= *L*, and a command met by a low ``rf_ready`` raises no
error.

Protocol models
---------------

Two Murphi models under ``model/murphi`` check the version protocol and the
bank pipeline at the smallest sizes at which requests collide. ``make model``
runs them with Rumur, outside CI, in about 4 min 45 s on two threads. Every
run ends without error.

The protocol model (``vrf_protocol.m``) steps the core, the top and two banks
cycle by cycle at the pins and at the bank edge. One register with ``LEVELS`` =
3 lives in bank 0. Bank 1 holds no register but takes part in every abort, so
the top must wait for both banks. While ``rf_ready`` is high the core drives any
request in any cycle on two write ports and one read port with 1-bit data,
including open, commit and abort together and abort targets 0 to 3. The bank
keeps its versions by level, and a busy bank finishes its restore after any
number of cycles. Reads are checked where the bank reads its visible register
(edge 3), because the output register and the merge are plain registers. The
model checks ``rf_error``, ``rf_depth``, ``rf_ready`` after an abort, that no
request reaches a busy bank, that every read returns the version at the highest
valid level and that ``rf_ready`` can always rise again. It reaches 87,640
states (12.6 million rule firings) in 91 s.

The pipeline model (``vrf_pipeline.m``) steps one bank from edge 1 to the SRAM
write: the top input register with its level stamp, the depth, the occupancy
copy and ``rf_ready``, the bank edge register, the tags, the visible registers,
the four-entry queue, two SRAMs with a registered read and the restore engine,
with three write ports. Every cycle counts as a read of every entry. It checks
that the queue never holds more than four entries, that the copy equals the
bank's count two edges later, every read against the reference, that a restore
never reads an SRAM at an edge that writes it nor an unwritten word, that every
visible register equals its SRAM word when ``bk_busy`` falls, the tag
invariants (level 0 always valid, one slot per level, a free slot always
exists) and that ``rf_ready`` can always rise again. It runs at the three sizes
listed below.

========= ============================= ======== ========= ============= ======
Size      Entries                       LEVELS   States    Rule firings  Time
========= ============================= ======== ========= ============= ======
split     2, one in each SRAM           2        631,544   7.0 million   120 s
shared    2, both in SRAM 0             2        367,528   2.7 million   43 s
deep      1                             3        65,435    0.31 million  5 s
========= ============================= ======== ========= ============= ======

The models were cut down to fit five minutes a run, so they leave out the
following:

* more than two entries, and ``LEVELS`` = 3 together with two entries
* commits or aborts in consecutive cycles in the pipeline model, where a
  command is offered only while none is on its way to the bank
* reset, initialization, BIST, AXI and the clock gates
* the read output register, the merge and the other banks
* refused commands in the pipeline model, which the protocol model covers
* more than one register and more than one read port in the protocol model

Data is one bit wide, and at most one write with data 1 is live at a time.
Data is only moved and compared, so a wrong version is still seen. Write ports
are offered sorted by entry, because ports that write different entries do not
interact, and the queue is kept as one list per SRAM, because only the order
within an SRAM can be observed.

The faults and decisions that the models gave are listed below.

==== ===========================================================================
No.  Finding and decision
==== ===========================================================================
1    ``rf_ready`` that follows only the accepted abort and ``bk_busy`` rises
     again in cycle *t+2* after an abort in *t*, because ``bk_busy`` can first
     rise at edge 3. A read accepted in *t+2* then returns the discarded
     version. The top therefore holds ``rf_ready`` low by itself in cycles
     *t+1* to *t+3* and follows ``bk_busy``, taken straight from the spine,
     from then on. A hold one cycle shorter also fails. The counterexample is
     kept as a trace (``tests/cases/murphi_abort_ready.txt``) and repeated as a
     directed case in test=restore.
2    Every bank raises ``bk_busy`` on every abort, also with nothing to
     restore. It may lower it no earlier than the edge that presents its last
     restore read, with its queue empty. No request reaches a busy bank.
3    A refused command sends nothing to the banks. The check is made at the
     pins against the depth that already includes the previous cycle's
     command, so commands in consecutive cycles are legal.
4    At edge 3 the bank applies the cycle's writes first and the mask second.
     The registers to restore are those whose visible slot is freed after the
     writes, so a register whose only version at level *L* or higher came from
     the abort cycle's write is restored. Applying the mask first fails.
5    Every accepted write pushes exactly one queue entry, also a write that the
     same cycle's abort discards and each of several writes to one register.
     Otherwise the bank's queue and the top's copy differ. A discarded write
     lands in a freed slot, which is harmless.
6    Several writes to one register in one cycle use one slot. Their entries
     are pushed in port order, so the highest port's data reaches the SRAM
     last.
7    A write at level *D* overwrites the register's slot tagged *D*, or else
     takes the lowest free slot. Every valid tag is at most the depth, so the
     written slot always becomes visible, and ``LEVELS`` slots never run out.
8    Each SRAM drains its oldest entry at every edge, and pushes arrive after
     the drains. Draining the newest first fails, and so does a flow rule with
     room for two writes instead of three.
9    The restore reads an SRAM only after a cycle in which the queue was
     empty, so a restore read never meets a queue write to the same SRAM and
     the macro's read-during-write behaviour does not matter. Not waiting
     fails.
10   No bypass from write to read is needed, because a write reaches the
     visible register at the edge before the next cycle's read passes its
     multiplexer.
11   The SRAM simulation model must overwrite the word on a write and follow
     the macro's separate read and write ports. The kit's behavioural model
     ORs the data into the word, so the project uses its own model
     (``rtl/models/fakeregfile_64x64.sv``).
==== ===========================================================================

Testbench
---------

The self-checking testbench (``tb/vrf_tb.sv``) is written from the interface
document and keeps a scoreboard of its own. Its runs are listed below.

============ =====================================================================
Run          Content
============ =====================================================================
workload     Six reads and three writes a cycle over the banks, nesting to depth
             four and commit. Prints ``reads_per_cycle``, ``writes_per_cycle`` and
             ``read_latency_cycles``
third        One third of the full issue rate, no level open
idle         Lone reads and writes after idle gaps, in every bank and port
restore      Aborts with no register, one SRAM, a full bank and every bank to
             restore, and requests in every cycle after an abort. Prints
             ``restores_per_cycle``
nesting      Limits, refused and conflicting commands, writes in command cycles,
             several writes to one register, bursts to one SRAM
vectors      The model's directed vectors
reset_clk    ``rst_n`` alone in mid-traffic and during AXI transactions
reset_axi    ``aresetn`` alone in mid-traffic and during AXI transactions
reset_min    Each reset and both at their minimum length, from a random state, in
             each cycle of a transfer between the clocks
axi          Every register, strobes, unmapped addresses, error flags and address
             and data in either order
bist_pin     BIST from the pin during traffic, a second start, recovery by ``rst_n``
bist_axi     BIST from CONTROL in both ``aclk`` phases
============ =====================================================================

The figures that the runs print on the RTL at ``LEVELS`` = 6 are listed below.
Every run ended with BENCH PASS, and the twelve runs took about 4 s together on
one thread. The
same runs on the netlists are part of sign-off and are recorded with the runs.

============================ ======= ==========================================
Figure                       Value   Limit
============================ ======= ==========================================
reads_per_cycle              6.000   At least 6
writes_per_cycle             3.000   At least 3
read_latency_cycles          4       At most 5
restores_per_cycle           2.000   At least 2
rf_ready after rst_n         15      Cycles after the release, no limit
============================ ======= ==========================================

Formal proof
------------

The restore lookup in ``vrf_tags`` takes the valid slot with the highest level,
and its default value is used only for a register with no valid slot. A
SymbiYosys proof (``make formal-restore``) shows that this never happens after
reset. It covers mutant 18 of the top's mutant run, an inverted bit of that
default, which the sign-off command leaves as a survivor because its own proof
does not finish on the flat top. The proof runs on one ``vrf_bank`` in its own
RTL, with the clock gates modelled as latches, and leaves every pin free except
for the rules that the top keeps at the bank pins, listed below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Rule at the bank pins
     - Source
   * - ``bc_depth`` is below ``LEVELS``. ``bc_commit`` and ``bc_abort`` are
       never high together. ``bc_mask`` holds bit *D* alone for a commit with
       *D* >= 1, bits *L* to 7 for an abort with 1 <= *L* <= *D*, and zero
       otherwise.
     - Interface, sections 4.4 and 10
   * - After a commit ``bc_depth`` is *D-1* and after an abort *L-1*. Otherwise
       it stays or rises by one, because an open reaches the bank only as a
       higher depth.
     - Interface, section 4.4
   * - While ``rst_n`` is low and in the cycle after it rises, ``bc_depth`` is
       zero and no request is presented, because the pin is one register
       behind the top's own reset.
     - Interface, sections 6.1 and 10
   * - No read, write, commit or abort is presented while ``bk_busy`` is high
       or in the cycle after an abort.
     - Interface, sections 4.6 and 10

The goal is not inductive by itself. It is proved by induction over one clock
cycle together with invariants on every register, each proved as well: a valid
version at level 0, distinct valid levels no higher than the depth, and, outside
a restore, a visible slot that holds the highest version. The proof takes about
80 s, and a cover run in the same target reaches a restore to level 3 from
reset in 25 s, so the rules leave restores possible. Without the busy rule
(``make formal-restore-bad``) the proof fails, because a commit at depth 1
during the restore after an abort to level 1 frees every version of a register.
