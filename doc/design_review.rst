.. ----------------------------------------------------------------------------
.. design_review.rst  Faults found in the plan and their cover
.. ----------------------------------------------------------------------------

=====================================================
Versioned Speculation Register File: Design Review
=====================================================

.. sectnum::
   :suffix: .

Findings
========

Before design work the plan of the register file was checked against the
requirements by working concrete cases through it: area and pin counts against
the floorplan, timing budgets across boundaries and corners, the clock and power
plans and the design's own hazards. Each fault below was shown with a failing
case and then fixed in the plan, now the specification. R1 to R11 come from
that check. R12 to R14 were found later, by reading the plan again and by
running the BIST model, and were fixed in the same way.

The findings are listed below. Bench runs are named by their plusarg and
checks outside the bench by their make target or script. A name in the last
column says which run must cover the case, and its result is recorded with the
runs.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``rf_ready`` is registered, so the core reacts to it one cycle late.
       Three writes to bank 0, SRAM 0 in cycle *t* lower ``rf_ready`` for
       *t+1*, but three more writes to that SRAM in *t+1* would need a fifth
       queue entry. After an abort in *t*, a read in *t+1* returns the
       discarded version, and a write in *t+1* is overwritten by the restore.
     - Serious
     - A request is accepted only in a cycle in which its valid and
       ``rf_ready`` are both high, and is ignored otherwise. The occupancy copy
       counts only accepted writes, and ``rf_ready`` is high for the next
       cycle only if every bank can take three more writes.
     - test=nesting (back-to-back three-write bursts to one SRAM),
       test=restore (requests in every cycle after an abort)
   * - R2
     - A bank root gate opened only by the broadcast wake stops banks that
       still have work: the reset and initialization, a restore while
       ``rf_ready`` is low, a commit or abort with no traffic for the bank, the
       clearing of an output register after a lone read, and a draining
       queue.
     - Serious
     - The root enable is the wake or a local busy term from a small ungated
       group. Commit, abort and initialization wake every bank. The address
       and data flip-flops at the bank edge get a gate of their own, so the
       one-third load keeps its margin.
     - test=idle (lone reads after idle gaps), test=nesting (commit and abort
       alone), test=reset_min (reset from a random state, valids low)
   * - R3
     - Valid flip-flops behind a gate enabled by their own valid keep a stale
       1. Port 2 writes r5 = W in cycle *t* and is idle in *t+1*, while port 0
       writes r5 = X. W is written again after X, and a read in *t+2*
       returns W.
     - Serious
     - Valid and command flip-flops run free at the top inputs and the bank
       edges. Only address and data are gated.
     - test=nesting (one register written by alternating ports),
       test=workload
   * - R4
     - A synchronous reset cannot pass a closed clock gate. With every valid
       low, the tags, queue pointers and initialization counter keep their
       old values, so ``rf_ready`` may never rise or a queue disagrees with
       its copy. In four-state simulation the gate latch starts unknown.
     - Serious
     - The clock-gate wrapper ORs its domain's synchronous reset into the
       enable, with ``scan_en`` as test enable. The minimum reset length
       covers the synchronizer, the reset registers to the banks and one edge
       with every gate open.
     - test=reset_min, four-state Icarus simulation after reset (not yet
       written)
   * - R5
     - With ``rst_n`` low and ``aresetn`` high, for example the reset after a
       BIST run, the AXI slave accepts transfers and answers OKAY. A BIST
       start is lost at the crossing and a STATUS read returns reset values.
     - Serious
     - The AXI ready outputs are low while either domain is in reset or
       initialization, from the second ``aclk`` edge after ``rst_n`` is
       asserted (interface document, section 7.1).
     - test=reset_clk, test=reset_min, test=bist_axi
   * - R6
     - At depth 2 a register's level-0 value exists only in SRAM. A BIST run
       started over AXI overwrites every SRAM word and ``rf_ready`` rises
       again, so a later abort restores an LFSR word.
     - Serious
     - A BIST run ends functional operation. ``rf_ready`` stays low and
       STATUS shows the result until ``rst_n``, and a start during or after a
       run is ignored.
     - test=bist_pin and test=bist_axi (start during traffic, second start)
   * - R7
     - An abort at depth 0 or to level 0 frees the level-0 slots and wraps the
       depth to 7. Open, commit and abort in one cycle have no stated
       winner.
     - Minor
     - Such commands are refused and raise ``rf_error``. Several commands in
       one cycle are all refused.
     - test=nesting, test=vectors
   * - R8
     - A one-cycle ``clk`` event launched on an edge aligned with ``aclk`` is
       gone before the next ``aclk`` edge, and a one-cycle ``aclk`` strobe is
       seen on two ``clk`` edges.
     - Minor
     - Events are held until the other side has taken them, and the ``clk``
       domain knows the ``aclk`` phase.
     - test=axi, test=bist_axi (start and clear in both phases)
   * - R9
     - Four registers with equal ``e[0]`` are restored one a cycle, not two.
     - Minor
     - The rate is stated as two a cycle for a full bank (16 registers in 8
       cycles) and one a cycle when all lie in one SRAM. The figure is
       measured on a full-bank restore.
     - test=restore
   * - R10
     - Leakage at SS and 100 C is about seven times that at TT and 25 C. With
       28% SLVT, idle leakage alone would be about 23% of an estimated 30 mW
       full load at SS, over the 15% idle limit before any clock runs.
     - Minor (serious if power were taken at SS)
     - All three power reports and their ratios use the typical corner (TT,
       0.7 V, 25 C) and state it.
     - Power reports of the three loads (not yet written)
   * - R11
     - Read latency was counted two ways, from the sampling edge and from
       the cycle at the pins.
     - Minor
     - Latency runs from the cycle in which the address is at the pins (*t*)
       to the cycle in which the data is at the pins (*t+4*).
     - test=workload (every read checked at that latency,
       ``read_latency_cycles``)
   * - R12
     - Memory BIST wrote each cell with one value only. A cell stuck at the
       value that the LFSR happened to write passed, so about half of all
       single stuck cells escaped.
     - Serious
     - A second write and read pass with the complemented LFSR data, compacted
       into the same signature. The golden signature was recomputed.
     - ``make model-bist`` (stuck-cell sweep), test=bist_pin, test=bist_axi
   * - R13
     - A reset of the ``clk`` domain alone dropped an AXI transaction that
       the slave had accepted, and the master waited for a response forever.
     - Serious
     - The transaction's state is kept in the ``aclk`` domain, and the
       transaction is completed with SLVERR.
     - test=reset_clk, test=reset_min
   * - R14
     - With a type 1 MISR that shares the LFSR's update, each pass compacts
       64 consecutive states of one recurrence and their images cancel. The
       signature of a good memory did not depend on the seed, so a sequencer
       that started from a wrong seed passed.
     - Minor
     - The MISR is a type 2 (internal XOR) register. The golden signature was
       recomputed.
     - ``make model-test`` (signature depends on the seed), test=bist_axi

Budgets found within limits
===========================

The check also recomputed the plan's budgets, at the planned ``LEVELS`` = 8. The
figures below are estimates from the PDK's files and the cell counts, not
results of runs, and are superseded by the first synthesis and the flow's
reports.

=================================== =====================================================
Budget                              Estimate
=================================== =====================================================
Bank area at 54% utilization        About 0.09 um\ :sup:`2` for each gate at 26,000
                                    instances
Bank scan chains                    About 2,680 flip-flops in four chains of at most 700
Bank pin edge                       About 656 pins at three M5 tracks a pin
Top west edge                       About 5.5 M4 tracks a pin
Spine beside the keep-out           About 690 nets on 1,458 M4 and M6 tracks (47%)
Spine wire at SS                    250 to 390 ps for 480 um with LVT repeaters
Bank IR drop                        About 2.4 mV against its 3.5 mV share
=================================== =====================================================

The spine wire fits the cycle when the port registers and the bank edge
registers are held near one clock latency. The read multiplexer, the SRAM
restore path and the clock-gate enables keep several hundred picoseconds of
slack in the same estimate.
