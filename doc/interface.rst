.. ----------------------------------------------------------------------------
.. interface.rst  Ports, registers and request rules
.. ----------------------------------------------------------------------------

=====================================================
Versioned Speculation Register File: Interface
=====================================================

.. sectnum::
   :suffix: .

Design
======

The versioned speculation register file (``vrf_top``) holds 128 architectural
64-bit registers for one core. Every register keeps one version for each open
nesting level, so a speculative region can be committed into its parent or
aborted back to an earlier level. The block contains eight identical bank
partitions (``vrf_bank``) and a top level with the core port registers, the
read-data merge, the nesting control, an AXI4-Lite register slave and the memory
BIST controller.

This document gives what is seen at the ports and registers. Every rule that a
testbench needs is stated here, including the outcome wherever two requests
meet on one register or resource. The internal structure, budgets and
floorplan are in the specification.

Conventions
===========

The core interface runs on ``clk`` (1.111 ns, 900 MHz). A request is at the
pins during cycle *t* and is sampled on the rising ``clk`` edge that ends cycle
*t*. "Cycle *t+n*" is the *n*-th ``clk`` cycle after that. Every output is
driven from a register, so its value is stable for a whole cycle.

The AXI4-Lite slave runs on ``aclk`` (2.222 ns, 450 MHz). ``aclk`` is divided
from the same source as ``clk`` outside the block, and its rising edges are
aligned with every second rising edge of ``clk``.

Packed vector ports carry port *p* of width *W* in bits ``[W*p+W-1 : W*p]``.
A register address ``a[6:0]`` selects bank ``a[2:0]`` and entry ``a[6:3]``
within the bank, so consecutive registers lie in different banks.

``LEVELS`` is the number of nesting levels, from 6 to 8, and is read back in
the CONFIG register. Level 0 holds the committed state, and the depth runs from 0 to
``LEVELS-1``.

Ports of vrf_top
================

Clocks and resets
-----------------

The clock and reset ports are listed below.

=========== ===== ===== ===============================================================
Port        Dir   Width Description
=========== ===== ===== ===============================================================
clk         in    1     Core clock, 900 MHz
aclk        in    1     AXI clock, 450 MHz, rising edges aligned with every second clk
                        edge
rst_n       in    1     Reset of the clk domain, active low, asserted asynchronously
aresetn     in    1     Reset of the aclk domain, active low, asserted asynchronously
=========== ===== ===== ===============================================================

Core interface
--------------

The core interface ports are placed on the west edge and are listed below. All
of them belong to the ``clk`` domain.

=========== ===== ===== ===============================================================
Port        Dir   Width Description
=========== ===== ===== ===============================================================
rd_valid    in    6     Read request of port *p* in bit *p*
rd_addr     in    42    Register address of read port *p* (6 x 7 bits)
wr_valid    in    3     Write request of port *p* in bit *p*
wr_addr     in    21    Register address of write port *p* (3 x 7 bits)
wr_data     in    192   Write data of port *p* (3 x 64 bits)
nest_open   in    1     Open a new nesting level
nest_commit in    1     Commit the innermost level into its parent
nest_abort  in    1     Abort to level ``nest_level``
nest_level  in    3     Target level *L* of an abort, ignored otherwise
rd_data     out   384   Read data of port *p* (6 x 64 bits), registered
rf_ready    out   1     Requests are accepted in this cycle, registered
rf_depth    out   3     Current nesting depth, registered
rf_error    out   1     A nesting command was refused in the previous cycle, registered
=========== ===== ===== ===============================================================

AXI4-Lite slave
---------------

The AXI4-Lite ports are placed on the south edge and are listed below. All of
them belong to the ``aclk`` domain. Byte addresses are 8 bits wide and data is
32 bits wide. The slave has no AWPROT or ARPROT inputs.

============ ===== ===== ==============================================
Port         Dir   Width Description
============ ===== ===== ==============================================
axi_awvalid  in    1     Write address valid
axi_awready  out   1     Write address ready
axi_awaddr   in    8     Write byte address
axi_wvalid   in    1     Write data valid
axi_wready   out   1     Write data ready
axi_wdata    in    32    Write data
axi_wstrb    in    4     Write byte strobes
axi_bvalid   out   1     Write response valid
axi_bready   in    1     Write response ready
axi_bresp    out   2     Write response (OKAY 2'b00, SLVERR 2'b10)
axi_arvalid  in    1     Read address valid
axi_arready  out   1     Read address ready
axi_araddr   in    8     Read byte address
axi_rvalid   out   1     Read data valid
axi_rready   in    1     Read data ready
axi_rdata    out   32    Read data
axi_rresp    out   2     Read response (OKAY 2'b00, SLVERR 2'b10)
============ ===== ===== ==============================================

Test and BIST
-------------

The test ports are placed on the south edge and are listed below.

=========== ===== ===== ===============================================================
Port        Dir   Width Description
=========== ===== ===== ===============================================================
scan_en     in    1     Scan shift enable, also the test enable of every clock gate
test_mode   in    1     Bypasses both reset synchronizers, so the reset pins act directly
scan_in     in    36    Scan chain inputs (section 9)
scan_out    out   36    Scan chain outputs, driven low until the chains are stitched
bist_start  in    1     Asynchronous. A rising edge starts a memory BIST run
bist_pass   out   1     High when the finished BIST run passed, registered on clk
=========== ===== ===== ===============================================================

In functional operation ``scan_en`` and ``test_mode`` are held low.

Core interface operation
========================

Acceptance
----------

A request is accepted in cycle *t* when its valid and ``rf_ready`` are both
high in cycle *t*. While ``rf_ready`` is low every request is ignored, and the
core must hold or repeat it. An ignored request has no effect at all. It is not
checked, raises no ``rf_error`` and returns no read data.

``rf_ready`` is low in the following cases:

* while ``rst_n`` is asserted and until the initialization that follows it has
  finished (section 6.1)
* from the cycle after an accepted abort until every bank has finished its
  restore (section 4.6)
* in the cycle after a cycle whose accepted writes leave some bank unable to
  take three more writes (section 4.5)
* from the cycle after a BIST run is started until the next ``rst_n``
  (section 8)

Reads
-----

A read accepted in cycle *t* presents the register's visible version on its
``rd_data`` lane in cycle *t+4*, for that cycle only. The visible version is
the one at the highest level at which the register has a version. A lane that
carries no read in a cycle is zero, so a lane is zero in every cycle *t+4* for
which its read was not accepted in cycle *t*.

A read accepted in cycle *t* sees every write, commit and abort accepted in
cycle *t-1* and earlier, and nothing accepted in cycle *t* itself. Six reads
may name any registers, including one register on several ports.

Writes
------

A write accepted in cycle *t* writes the register's version at the depth shown
on ``rf_depth`` in cycle *t*. If the register has no version at that level, one
is created, and if it has one, that version is overwritten. The new value is
returned by reads accepted in cycle *t+1* and later.

Three writes may be accepted in every cycle as long as ``rf_ready`` stays high.
Writes spread over the banks (at most one per bank in a cycle) never lower
``rf_ready``.

Nesting commands
----------------

The nesting commands and their conditions are listed below, with *D* the depth
in cycle *t*. A command that is refused changes nothing.

============ ========================== ==============================================
Command      Accepted when              Effect
============ ========================== ==============================================
nest_open    *D* < ``LEVELS-1``         Depth becomes *D+1*. No version is copied.
nest_commit  *D* >= 1                   Every version at level *D* moves to level
                                        *D-1* and replaces the register's version at
                                        *D-1*, if any. Depth becomes *D-1*.
nest_abort   1 <= *L* <= *D*            Every version at level *L* or higher is
                                        discarded. Depth becomes *L-1*. Each register
                                        then shows its version at the highest level
                                        below *L*.
============ ========================== ==============================================

Level 0 always holds one version of every register, so an abort always leaves
a version to show. An abort with *L* = 0 or at depth 0 is refused, as is an
open at depth ``LEVELS-1`` and a commit at depth 0. When more than one of
``nest_open``, ``nest_commit`` and ``nest_abort`` is high in a cycle with
``rf_ready`` high, all of them are refused.

The timing of the command outputs is given below for a command presented in
cycle *t* with ``rf_ready`` high.

====================== ============================================================
Output                 Behaviour
====================== ============================================================
rf_depth               Shows the new depth from cycle *t+1*. Unchanged when the
                       command is refused.
rf_error               High in cycle *t+1* only, when the command is refused.
                       Refusals in consecutive cycles keep it high in each
                       following cycle.
ERROR register         The matching bit is set and can be read over AXI from
                       cycle *t+2* (section 7.3).
====================== ============================================================

Flow control
------------

Each bank has a four-entry write queue that holds every accepted write until
it is written into one of the bank's two SRAMs. SRAM *s* of a bank holds the
entries with ``e[0]`` = *s*, so a write to register *a* goes to bank ``a[2:0]``,
SRAM ``a[3]``. Each SRAM takes one queue entry a cycle.

``rf_ready`` follows an exact count of the queue entries. For each bank and
SRAM *s*, let *Q*\ :sub:`s`\ (*t*) be the number of entries held after cycle
*t*, and *W*\ :sub:`s`\ (*t*) the number of writes accepted in cycle *t* for
that bank and SRAM. Then

   *Q*\ :sub:`s`\ (*t*) = max(*Q*\ :sub:`s`\ (*t-1*) - 1, 0) + *W*\ :sub:`s`\ (*t*)

with every *Q* zero after reset. Writes to one register on several ports count
once for each port. The flow-control term of ``rf_ready`` in cycle *t+1* is
high when every bank satisfies

   max(*Q*\ :sub:`0`\ (*t*) - 1, 0) + max(*Q*\ :sub:`1`\ (*t*) - 1, 0) <= 1

that is, when each bank can take three more writes in cycle *t+1* after that
cycle's drains. The queue therefore never holds more than four entries. As an
example, three writes to bank 0, SRAM 0 in cycle *t* give *Q*\ :sub:`0` = 3,
so ``rf_ready`` is low in cycle *t+1*. With no writes accepted in *t+1*,
*Q*\ :sub:`0` falls to 2 and ``rf_ready`` is high again in cycle *t+2*.

Abort and restore
-----------------

An accepted abort in cycle *t* lowers ``rf_ready`` from cycle *t+1*. Each bank
waits until its write queue is empty and then reloads, from its SRAMs, every
register whose visible version was discarded. It reloads two registers a cycle,
one from each SRAM and lowest entry first, and one a cycle when every such
register lies in one SRAM. A full bank of 16 registers is restored in 8 cycles.
``rf_ready`` rises again once every bank has finished. When *Q*\ :sub:`0` and
*Q*\ :sub:`1` (section 4.5) are zero in every bank after the abort's cycle, it
is low for 4 cycles when no register is restored, and otherwise for 7 + *N*
cycles, where *N* is the largest number of registers that one SRAM of any bank
restores (at most 8). Writes still queued lengthen it by up to four cycles.

Reads accepted in cycle *t* or earlier return the values from before the
abort. Reads accepted after ``rf_ready`` rises return the restored values.

Output timing summary
---------------------

The cycle in which each output answers a request accepted in cycle *t* is
given below.

========================== ======================================================
Request in cycle *t*       Output
========================== ======================================================
Read                       ``rd_data`` lane in cycle *t+4*
Write                      Seen by reads accepted in cycle *t+1*
Accepted command           ``rf_depth`` in cycle *t+1*
Refused command            ``rf_error`` high in cycle *t+1*
Accepted abort             ``rf_ready`` low from cycle *t+1* until the restore ends
Writes over the queue rule ``rf_ready`` low in cycle *t+1*
========================== ======================================================

Requests that meet
==================

Requests that meet on one register or resource resolve as listed below. In a
cycle, writes take effect first, then the nesting command. A read of cycle *t*
sees neither. Every case assumes ``rf_ready`` high in cycle *t* unless it says
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case in cycle *t*
     - Outcome
   * - Read and write of one register
     - The read returns the value from before the write. A read in cycle *t+1*
       returns the new value.
   * - Two or three writes to one register
     - The highest-numbered port's data is kept, in the visible version and in
       the stored version that a later abort may restore. Each write counts in
       the flow-control rule.
   * - Write with nest_open
     - The write goes to level *D*. After the open, depth is *D+1* and the value
       stays visible.
   * - Write with nest_commit
     - The write goes to level *D* and is then committed to *D-1* with the rest
       of level *D*.
   * - Write with nest_abort
     - The write goes to level *D* and is discarded by the abort, because *L* <=
       *D*. The register shows its version below *L*.
   * - Write with a refused command
     - The write is accepted at level *D*.
   * - Read with nest_abort
     - The read returns the value from before the abort and before any write of
       cycle *t*.
   * - Two or three nesting commands
     - All are refused, ``rf_error`` is high in cycle *t+1* and ERROR bit 3 is
       set. Reads and writes of cycle *t* are accepted.
   * - Any request with rf_ready low
     - Ignored, without an error.
   * - Any request in the cycle after an accepted abort
     - Ignored, because ``rf_ready`` is low.
   * - Read of a bank during its restore
     - Cannot be accepted, because ``rf_ready`` is low until every restore has
       finished. Reads accepted before the abort complete normally.
   * - First cycle with rf_ready high after rst_n
     - Accepted normally. Every register reads zero and the depth is 0.

Resets
======

The two resets are asserted asynchronously and released through a two-stage
synchronizer in their own domain. Each domain is then reset synchronously. The
minimum length of each reset is derived in the specification, section 6.3.
With ``test_mode`` high the synchronizers are bypassed and the internal resets
follow the pins.

Reset of the clk domain
-----------------------

``rst_n`` clears the whole ``clk`` domain. Every register reads zero with one
version at level 0, the depth is 0, the write queues are empty, and any
restore, BIST run or BIST result is discarded. The ERROR register is cleared.
After ``rst_n`` is released, each bank writes zero into the level-0 slot of
each of its entries (8 cycles), and ``rf_ready`` rises when every bank has
finished, 15 cycles after the release. A release close to a ``clk`` edge can add
one cycle in the synchronizer. The first cycle with ``rf_ready`` high is an
ordinary cycle.

From the second ``aclk`` edge after ``rst_n`` is asserted until initialization
has finished, the ready outputs of the AXI slave are low (section 7.1).
``rst_n`` alone leaves the AXI slave's own state alone. A transaction that the
slave has accepted is completed, with SLVERR when the ``clk`` domain is in reset
or initialization at the ``clk`` edge just before its response edge (section
7.5), so the AXI master never waits for a response that does not come.

Reset of the aclk domain
------------------------

``aresetn`` clears the AXI slave. Its ready and valid outputs are low during
the reset, and a transaction in progress is dropped with no response owed,
because the master is reset with it. The ``clk`` domain keeps running. Reads,
writes, commands, a restore and a BIST run continue, ``rf_ready`` is not
affected, and the ERROR register keeps its bits. A CONTROL or ERROR write taken
before ``aresetn`` is asserted still acts.

Outputs during and after reset
------------------------------

The value of each output while its domain is in reset is given below. Each
value holds from the first rising edge of the domain's clock after the reset is
asserted, and no control output is unknown at that point.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Output
     - In reset
     - After release
   * - rf_ready
     - 0
     - Rises when initialization has finished
   * - rf_depth
     - 0
     - 0 until the first accepted open
   * - rf_error
     - 0
     - Follows refused commands
   * - rd_data
     - 0
     - Zero in every lane until the first read returns
   * - bist_pass
     - 0
     - 0 until a BIST run passes
   * - axi_awready, axi_wready, axi_arready
     - 0, from the second ``aclk`` edge after ``rst_n`` is asserted (section 7.1)
     - Low until both domains are out of reset and initialization
   * - axi_bvalid, axi_rvalid
     - 0 (aresetn)
     - A response owed when ``rst_n`` alone is asserted is still given (section
       7.5)

AXI4-Lite registers
===================

Transactions
------------

The slave handles one write and one read at a time, independently of each
other. For a write it raises ``axi_awready`` and ``axi_wready`` together for one
``aclk`` cycle. It raises them on the first ``aclk`` edge at which both valids
are high, no response of that channel is still waiting after that edge, and
both domains are ready. Address and data are therefore taken on the same edge,
whichever the master presented first. ``axi_bvalid`` rises one ``aclk`` cycle
after that handshake and stays high until ``axi_bready``. For a read it raises
``axi_arready`` for one ``aclk`` cycle, on the first ``aclk`` edge at which
``axi_arvalid`` is high, no read response is still waiting after that edge, and
both domains are ready. ``axi_rvalid`` with ``axi_rdata`` rises one ``aclk``
cycle after that handshake.

After ``rst_n`` is asserted the ready outputs are low from the second ``aclk``
edge on, so the last transaction can be taken on that edge. A transaction taken
after ``rst_n`` is asserted is answered SLVERR (section 7.5). A
master that raises a valid while either domain is in reset or initialization
is served once both domains are ready.

Register map
------------

The registers are listed below. Offsets are byte addresses.

======= ============= ====== ================================================
Offset  Name          Access Content
======= ============= ====== ================================================
0x00    ID            RO     32'h5652_4601
0x04    CONTROL       WO     Bit 0 written as 1 starts a BIST run. Reads 0
0x08    STATUS        RO     Block state (section 7.3)
0x0C    ERROR         R/W1C  Sticky refusal flags (section 7.3)
0x10    SIGNATURE_LO  RO     BIST signature of bank 0, SRAM 0, bits [31:0]
0x14    SIGNATURE_HI  RO     BIST signature of bank 0, SRAM 0, bits [63:32]
0x18    BIST_FAIL     RO     Bits [15:0]: BIST fail map, bit 2\ *b*\ +\ *s* for
                             bank *b*, SRAM *s*
0x1C    CONFIG        RO     Bits [3:0] ``LEVELS``, bits [7:4] number of banks (8)
======= ============= ====== ================================================

An address outside 0x00 to 0x1C, or with ``addr[1:0]`` not zero, gives SLVERR.
Such a write has no effect and such a read returns zero. A write to a read-only
register gives OKAY and has no effect. Byte lanes whose ``axi_wstrb`` bit is
low are not written, so CONTROL and ERROR act only when ``axi_wstrb[0]`` is
high. Bits not listed read as zero.

Register fields
---------------

A read returns each register's value in the ``clk`` cycle that ends at the
``aclk`` edge that raises ``axi_rvalid``. The fields of STATUS are listed below.

======= ============== ==========================================================
Bits    Field          Meaning
======= ============== ==========================================================
0       ready          The ``clk`` domain is out of reset and initialization. It
                       stays 1 during restores and BIST, unlike ``rf_ready``.
1       bist_running   A BIST run has been started and has not finished
2       bist_done      The BIST run has finished
3       bist_pass      The finished run passed (same as ``bist_pass``)
6:4     depth          Current nesting depth (same as ``rf_depth``)
======= ============== ==========================================================

The fields of ERROR are listed below. Each bit is set by a refused command in
the ``clk`` domain and stays set until it is cleared by writing 1 to it or by
``rst_n``. A write of 1 clears the bit for commands refused in every ``clk``
cycle up to the one that ends at its handshake edge. A command refused in a
later cycle leaves the bit set, so no refusal is lost. The register shows the
clear from the ``clk`` cycle that follows the edge that raises ``axi_bvalid``
for it. A read taken on the clear's handshake edge, or earlier, returns the
bits from before the clear.

======= ============== ==========================================================
Bit     Field          Set by
======= ============== ==========================================================
0       open           ``nest_open`` alone, refused at depth ``LEVELS-1``
1       commit         ``nest_commit`` alone, refused at depth 0
2       abort          ``nest_abort`` alone, refused at depth 0 or with *L*
                       outside 1 to *D*
3       conflict       More than one nesting command in one cycle
======= ============== ==========================================================

SIGNATURE_LO, SIGNATURE_HI and BIST_FAIL read zero until a BIST run has
finished, and then hold its result until ``rst_n``. bist_running is 1 from the
cycle after a start is taken, which is the cycle in which ``rf_ready`` falls on
a ready block. At the end of the run bist_running, bist_done, bist_pass,
SIGNATURE and BIST_FAIL change in the same cycle.

Accesses that meet
------------------

AXI accesses that meet another access or a reset resolve as listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Write address before data, or data before address
     - Both are taken together once both valids are high. The outcome is the
       same.
   * - Read and write in the same cycle
     - Both are served independently. A read of ERROR taken on the same
       ``aclk`` edge as a clear returns the bits from before the clear
       (section 7.3).
   * - CONTROL start and ``bist_start`` rise together
     - One run starts.
   * - Transaction in progress when ``rst_n`` is asserted alone
     - Completed with SLVERR when ``rst_n`` is asserted before the last ``clk``
       edge ahead of the response edge (section 7.5).
   * - Transaction in progress when ``aresetn`` is asserted
     - Dropped, no response.
   * - Valid raised during either reset
     - Not taken until both domains are out of reset and initialization.
   * - First access after either reset
     - Served normally.

Transactions that meet rst_n
----------------------------

The response of an accepted transaction is decided on the ``aclk`` edge that
raises ``axi_bvalid`` or ``axi_rvalid``, one ``aclk`` cycle after the
handshake. When the ``clk`` domain is in reset or initialization at the ``clk``
edge just before that response edge, the response is SLVERR, a write has no
effect and a read returns zero. Otherwise the response is the normal one.
Because ``rst_n`` is asserted asynchronously, an assertion within the setup
window of that ``clk`` edge can give either outcome. The response is given in
both cases, even while ``rst_n`` is still low.

Memory BIST
===========

A BIST run writes every address of all 16 SRAM macros twice, once with a
pseudo-random word and once with its complement, and reads each pass back into
a signature register for each macro. A run is started by a rising edge on
``bist_start`` or by writing 1 to CONTROL bit 0. The pin passes a two-stage
synchronizer and must stay high for at least three ``clk`` cycles to be seen.
``rf_ready`` falls three or four cycles after the cycle in which the pin
rises. For a CONTROL write it falls in the second ``clk`` cycle after the edge
that raises ``axi_bvalid``.

A run overwrites every stored version, so it ends functional operation.
``rf_ready`` stays low from the start until the next ``rst_n``, and the STATUS
register shows the result until then. Requests accepted before ``rf_ready``
fell complete normally, because the run waits until every queue is empty and
every restore has finished before it takes the SRAMs. ``rd_data`` is zero
during and after the run.

The cases that involve BIST are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Start during traffic or during a restore
     - The run starts after the queues and restores have finished and passes on
       a fault-free block.
   * - Second start, while running or after the run has finished
     - Ignored until ``rst_n``. A CONTROL write still gets OKAY.
   * - Start during reset or initialization
     - Ignored when the pin rises five or more cycles before ``rf_ready`` would
       rise. A later rise may start a run, and ``rf_ready`` then stays low. A pin
       held high across the release of ``rst_n`` does not count as a rising
       edge.
   * - STATUS read while the run is going
     - OKAY, with ready = 1, bist_running = 1, bist_done = 0 and bist_pass = 0.
   * - SIGNATURE or BIST_FAIL read while the run is going
     - OKAY, zero.
   * - Run finished
     - bist_running = 0, bist_done = 1. ``bist_pass`` and STATUS bit 3 show the
       result, BIST_FAIL the failing macros and the SIGNATURE registers bank 0,
       SRAM 0.
   * - ``rst_n`` during a run
     - The run and its result are discarded.

Scan
====

Scan shift uses ``scan_en`` with both clocks at 10 ns. Every chain holds
flip-flops of one clock domain and at most 700 of them. The chains are mapped to
the scan pins as listed below.

============== ===================================================
scan_in index  Chain
============== ===================================================
4 *b* + *c*    Bank *b* (0 to 7), chain *c* (0 to 3)
32 to 34       Top level, ``clk`` domain
35             Top level, ``aclk`` domain
============== ===================================================

``scan_out`` uses the same indices. The reset synchronizers are not on any
chain.

Ports of vrf_bank
=================

The bank partition is hardened once and placed eight times. Its inputs carry
the prefix ``bc_`` and its outputs ``bk_``, and its pins lie on the long edge
that faces the spine. The ports are listed below.

============= ===== ===== =============================================================
Port          Dir   Width Description
============= ===== ===== =============================================================
clk           in    1     Core clock
rst_n         in    1     Synchronous reset, active low, from the top's reset register
scan_en       in    1     Scan shift enable and clock-gate test enable
scan_in       in    4     Scan chain inputs
scan_out      out   4     Scan chain outputs
bc_wake       in    1     Root clock-gate wake. Not registered at the bank edge
bc_rd_valid   in    6     Read valids for this bank, one per read port
bc_rd_entry   in    24    Entry of each read port (6 x 4 bits), shared by all banks
bc_wr_valid   in    3     Write valids for this bank, one per write port
bc_wr_entry   in    12    Entry of each write port (3 x 4 bits), shared
bc_wr_data    in    192   Write data (3 x 64 bits), shared. Lane 0 also carries BIST data
bc_depth      in    3     Level at which this cycle's writes are stored
bc_commit     in    1     Accepted commit
bc_abort      in    1     Accepted abort
bc_mask       in    8     Commit: bit *D* alone. Abort to *L*: bits *L* to 7
bc_bist_en    in    1     BIST owns the SRAMs, and read lanes 0 and 1 show signatures
bc_bist_we    in    1     BIST write of both SRAMs at ``bc_bist_addr`` with lane 0 data
bc_bist_re    in    1     BIST read of both SRAMs at ``bc_bist_addr``
bc_bist_addr  in    6     BIST SRAM address
bk_rd_data    out   384   Read output registers (6 x 64 bits)
bk_busy       out   1     Initialization, or an abort or its restore, in progress,
                          registered
============= ===== ===== =============================================================

Every ``bc_`` input except ``bc_wake`` is registered at the bank edge before it
is used. ``bc_wake`` drives the enable of the bank's root clock gate directly,
so it must be high in the cycle in which a request is presented at the bank,
and it is timed against that gate.

The bank's timing is given below in bank cycles, where cycle *u* is the cycle in
which a request is presented at the bank pins. The top presents a request
accepted in core cycle *t* in cycle *u* = *t+1*.

============================ ============================================================
Event in cycle *u*           Result
============================ ============================================================
Read                         ``bk_rd_data`` lane in cycle *u+2*, zero in every cycle
                             without a read of this bank
Write                        Seen by reads presented in cycle *u+1*
Commit or abort              Every tag updated at the end of cycle *u+1*
Abort                        ``bk_busy`` high from cycle *u+2* until the restore has
                             finished
bc_bist_en high              Lane 0 shows the signature of SRAM 0 and lane 1 that of
                             SRAM 1 from cycle *u+2*, other lanes are zero
============================ ============================================================

After ``rst_n`` the bank holds ``bk_busy`` high, writes zero into slot 0 of
each entry in both SRAMs over 8 cycles, clears its visible registers and tags,
and then lowers ``bk_busy``. ``bc_commit`` and ``bc_abort`` are never high
together, and ``bc_mask`` is zero when neither is high. The top presents no
read, write, commit or abort to a bank while its ``bk_busy`` is high.
