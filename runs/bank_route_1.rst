======================================
Bank routing 1: chains, tree and route
======================================

1. Run
======

The bank was taken from its placed state to a routed, filled GDS with
``make bank-handoff NUM_CORES=8``, one stage target at a time (``bank-place``,
``bank-cts``, ``bank-grt``, ``bank-route``, ``bank-final``, ``bank-abstract``).
The RTL is the one of Bank placement 1 (``LEVELS`` = 6). New in this run are
the root clock gate fixed under the ``clk`` pin before global placement, four
scan chains stitched by location after global placement, the tree with the
SRAM clock pins detached and joined again, the constraints read again after
the tree, and routing on M2 to M6. The routed bank is shown in
``vrf_bank_routed.png``.

The run times of the stages are listed below.

============  ==========  ==============================================
Stage         Time        Result
============  ==========  ==============================================
place         8 min 17 s  4 chains of 661, 660, 660 and 660 flops
cts           3 min 49 s  setup +0.9 ps, hold +10.0 ps, 2,071 hold buffers
grt           7 min 28 s  0 overflow, setup -8.8 ps, 66 hold buffers
route         108 min     0 markers after 7 iterations
final, GDS    6 min       setup +3.1 ps, hold +0.6 ps (one SPEF)
views         1 min       three corners, each in its own session
============  ==========  ==============================================

2. Scan chains
==============

``scan_chains.tcl`` traced every scan flop's clock back to ``clk``, cut the
flops into four strips of equal count across the long side and ran a
serpentine through each strip, starting at the end nearest its scan input. A
buffer sits at each scan port, and the four tie cells that the RTL left on
``scan_out`` were removed.

.. code-block:: text

   Scan chain 0 on clk: 661 flops, 1181 um, u_read.g_lane\[4\].value\[19\]$_SDFF_PP0_ to ...
   Scan chain 3 on clk: 660 flops, 1133 um, u_read.g_lane\[1\].value\[45\]$_SDFF_PP0_ to ...
   Scan chains: 2641 flops stitched, 0 exempt, 0 first synchronizer stages kept off chain ends

The placed setup slack fell from +155.3 ps to +110.4 ps with the chains in.
The floorplan check then traced four chains through the port buffers, the
longest of 661 flops, with every scan flop on a chain.

3. Clock tree and the wake input
================================

The tree builder balanced the gated and the free-running branches with delay
buffers, which gave about 385 ps of insertion delay at SS and put the root
gate's clock about 320 ps ahead of the registers' mean. With 700 ps outside
the bank, the wake path to the root gate missed:

.. code-block:: text

     700.0 1080.2 v input external delay
      17.7 1101.0 v input185/Y (BUFx6f_ASAP7_75t_SL)
      37.6 1144.6 ^ _58108_/Y (AND5x1_ASAP7_75t_SL)
       0.2 1166.7 ^ u_gate_root.u_icg/CLK (ICGx1_ASAP7_75t_R)
     -54.6 1082.2   library setup time
            -71.8   slack (VIOLATED)

The wake input now has 550 ps outside the bank in every mode, and the other
broadcast inputs keep 700 ps. The routed bank's Liberty view carries the
wake input's setup arc, so the top times its side of the path directly.

In the first tree run the four SRAM clock pins were joined straight to the
nearest leaf net of their tree, 50 to 57 um away. They are now driven by one
buffer for each SRAM, placed at its pins, and a buffer was added in front of
each until its clock came within 20 ps of the registers' mean (one was
enough). The figures of the two tree runs are compared below (SS, placement
parasitics, after repair).

=============================  ===========  ===========
Item                           Tree run 1   Tree run 2
=============================  ===========  ===========
Wake input budget outside      700 ps       550 ps
SRAM clock pins                leaf net     own buffers
Setup WNS before repair        -127.4 ps    -41.6 ps
Setup WNS after repair         -78.5 ps     +0.9 ps
Hold WNS before repair         -70.0 ps     -80.1 ps
Hold buffers                   2,712        2,071
=============================  ===========  ===========

Most hold buffers sit on the chain hops, where one flop's output drives the
next flop's scan input and the two clocks part below the register-group
gates. The margin of 10 ps covers the 4 to 6 ps by which flat timing reads a
bank's hold below its own.

4. Routing
==========

Global routing had no overflow and used 39% of M2 to M6 (M2 60%, M3 50%,
M4 46%, M5 18%, M6 9%), with 8.8 ps of setup still missing at the edge gate's
enable, so detailed routing was started. It was slow to converge, because the
first three iterations reroute everything:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16296.
   [INFO DRT-0199]   Number of violations = 3694.
   [INFO DRT-0199]   Number of violations = 3140.
   [INFO DRT-0199]   Number of violations = 145.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.

The markers of the first iteration were mostly M2 end-of-line keep-out
(6,510) and M2 shorts (1,534). M5 and M6 carry little signal wire, so a
global-route adjustment that moves M2 demand upward is the first change for a
faster route, not tried here.

5. Results
==========

The figures of the routed bank are listed below. Timing is the ORFS final
report (SS and FF in one session, one SPEF read) and the clock report of
``scripts/clock_report.tcl`` (one corner a session, extracted parasitics).

====================================  ============================================
Item                                  Value
====================================  ============================================
Instances without fill                32,908 (902 taps, 2 SRAMs, 30,903 fill cells)
Cell area                             4,303 um2, 59% of the core
Hold and repair buffers               4,678
Clock buffers and inverters           478 and 91
Setup WNS, TNS (SS)                   +3.1 ps, 0
Hold WNS                              +0.6 ps
Router markers                        0
Wire length                           208,628 um (M2 42,300, M3 70,922, M4 65,887)
Clock insertion at SS (mean)          334.4 ps, skew 54.2 ps over all registers
Port registers from the mean (SS)     44.6 ps (``wr_valid[2]``, free-running)
====================================  ============================================

The free-running valid and command registers hang on the ``clk`` branch,
which the tree builder delayed to about 376 ps against a mean of 332 ps at SS.
They are the farthest port registers at every corner.

6. Not checked
==============

Sign-off of this database is given in Bank sign-off 1. The function and logic
groups of sign-off were not run here. A clean rebuild with ``make`` was not
timed for the routed stages. The placed database of this run was built with
the earlier functional constraints, whose wake input had 700 ps outside, so a
clean build repeats placement with 550 ps.
