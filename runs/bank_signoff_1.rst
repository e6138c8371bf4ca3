=====================================
Bank sign-off 1: the routed bank
=====================================

1. Run
======

The physical groups of sign-off were run on the routed bank of Bank routing 1
with ``make bank-physical``, which calls ``signoff run signoff/vrf_bank.toml
--only timing,layout,decks``. It took 16 min 16 s. Every mode (func, shift,
bist) was timed at SS, TT and FF with extracted parasitics. The function and
logic groups were not run.

2. Results
==========

The verdict was SIGNOFF FAIL with 14 checks passed, antenna not applicable
(the kit has no antenna rules) and two checks failed:

.. code-block:: text

   FAIL  slack   52 of 54 items passed
         fail setup/func/SS: -0.001063 ns (at least 0), bc_rd_valid[3] to u_gate_edge.u_icg/ENA
         fail setup/bist/SS: -0.001063 ns (at least 0), bc_rd_valid[3] to u_gate_edge.u_icg/ENA
   FAIL  ir      0 of 2 items passed
         fail drop/VDD: 0.64929 % (at most 0.5), 4.54 mV at g_sram[1].u_sram.u_macro (116.78, 14.496)
         fail drop/VSS: 0.64129 % (at most 0.5), 4.49 mV at g_sram[1].u_sram.u_macro (116.78, 14.496)

The main figures are given in the next table.

==============================  =========================================
Figure                          Value
==============================  =========================================
Setup slack (SS, func)          -1.1 ps
Hold slack (FF)                 +6.4 ps
Clock latency (SS mean)         334 ps (TT 242 ps, FF 192 ps)
Clock skew                      54 ps
Port register skew              42 ps
Clock slew                      33.7 ps
Power (workload)                21.1 mW, of which 13.8 mW in the SRAMs
IR drop                         0.65% (4.5 mV) against 0.5%
DRC                             0 markers (13,199 stock markers not judged)
LVS, routing, placement, grid   pass
Cell area, utilization          3,809 um2, 59.0%
==============================  =========================================

3. Cause and fix
================

The setup miss is the edge gate's enable, which an OR tree of the broadcast
valids drives and whose clock comes one gated level before the registers'
mean. Every cell of the path but the gate itself was already SLVT. The gate
is swapped to its SLVT flavour by ``flow/vrf_bank/eco.tcl``, which runs on
the routed database in the finishing stage. The flavours share outline and
pins, so no wire changes and only the GDS is written again.

The drop is highest over the east SRAM, where 2 mW enter through the M5
straps of the SRAM grid (0.12 um wide at a 2.7 um pitch) from the M6 straps.
It needs a denser or wider SRAM grid in the floorplan stage, which was not
rebuilt in this run, so the miss stays open.

The timing group and LVS were run again on the database after the swap
(``--only timing,lvs``, 7 min 28 s), with SIGNOFF PARTIAL and every selected
check passed. The figures before and after the swap are compared below.

=========================  ============  ============
Figure                     Before        After
=========================  ============  ============
Setup slack (SS)           -1.1 ps       +18.7 ps
Hold slack (FF)            +6.4 ps       +1.4 ps
Clock skew                 54 ps         62 ps
Port register skew         42 ps         43 ps
Clock latency (SS mean)    334 ps        333 ps
LVS                        pass          pass
=========================  ============  ============

The faster gate clocks the edge registers earlier, and the closest hold path
is now a chain hop from ``wr_entry[11]`` to the scan input of ``bist_re`` at
+1.4 ps, below the 4 to 6 ps that flat timing can lose.

4. Not checked
==============

DRC was not run again after the swap, which changes only the flavour layers
of one cell.

The function and logic groups (bench on the final netlist, equivalence with
the scan chains inserted, crossings) were not run. Power and drop use the
SRAM's estimated 2 mW each. The DRC deck ran on 36 of the die's 91 windows.
