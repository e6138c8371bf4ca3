.. ----------------------------------------------------------------------------
.. grid_ir_1.rst  Supply grids rebuilt on the routed levels, static IR drop
.. ----------------------------------------------------------------------------

=====================================================
Grid IR 1: supply grids tried on the routed layouts
=====================================================

1. Run
======

The whole sign-off runs bank_signoff_2 and top_signoff_1 missed their IR drop
shares (bank 0.649% against 0.5%, top 3.23% against 1.9%, VDD at full load).
To choose new grids without a new route, each candidate grid was built on a
copy of the routed database that sign-off had exported
(``build/signoff/NAME/layout/final.odb``): ``pdngen -ripup``, the candidate
``pdn.tcl``, ``pdngen``. Sign-off's own IR script of that run
(``build/signoff/NAME/ir/VDD.tcl`` and ``VSS.tcl``, with its instance powers,
layer resistances and feed points) was then run on the copy, with only the
database path changed.

The signal wires of the routed copy block some of the new vias, so a rebuilt
grid is weaker than the same grid built before routing. The rebuilt stock
grids read 0.65% (bank VDD) and 3.23% (top VDD), the same as sign-off, except
that the bank's rebuilt VSS grid read 0.67% at the north row, where sign-off
read 0.641% at the SRAM: that row lost vias to the wires.

2. Bank
=======

The worst node was the supply of the SRAMs, which take their Liberty power
(6.9 mW each) through M4 bars, M5 straps over the macro and the M6 straps.

==========================================  ==========  ==========
SRAM grid (M5 over the macros)              VDD drop    VSS drop
==========================================  ==========  ==========
0.120 um every 2.700 um (stock, rebuilt)    0.65%       0.67% (*)
0.120 um every 1.350 um                     0.41%       0.67% (*)
0.120 um every 0.900 um                     0.39%       0.67% (*)
0.240 um                                    refused     refused
==========================================  ==========  ==========

0.240 um straps were refused (PDN-0114: not a legal M5 width). (*) the
north-row artifact of the rebuilt grid; the SRAMs' own VSS nodes read 4.49 mV
(0.64%), 2.46 mV (0.35%) and 2.16 mV (0.31%) on the three grids. The 1.35 um pitch was taken: it doubles the M4 to M5 cuts and
leaves M5 over the macros three quarters free.

3. Top
======

The worst nodes were the bank pins in the east of each bank row, each bank
drawing the 21.1 mW of its own run. Global routing of top_route_3 put 886 of
763,615 M7 tracks to use, so M7 is free for supply.

===========================================================================  ==================
Grid (changes on the stock grid)                                             VDD drop
===========================================================================  ==================
o: stock, rebuilt                                                            3.23%
p: M7 over the banks every 5.4 um (0.544 um)                                 2.64%
q: M8 and M9 2.0 um wide                                                     2.86%
r: p and q                                                                   2.29%
s: r with M7 over the banks 1.6 um wide                                      1.91%
t: s with the core's M7 also 1.6 um every 5.4 um                             1.89%
u: t with M8 and M9 1.4 um wide every 6.25 um (an eighth of the bump pitch)  1.53% (VSS 1.11%)
===========================================================================  ==================

M8 and M9 3.2 um wide were refused (PDN-0107: at most 2.0 um), and 2.0 um
straps every 6.25 um too (PDN-0175: a pitch of at least 7.2 um). Grid u was
taken. Its feed points were written again by ``flow/vrf_top/bumps.py`` on the
rebuilt copy, whose M9 straps are those that the floorplan builds: 19 VDD
bumps with 304 points and 20 VSS bumps with 320.

4. Open
=======

Both grids are judged again by the whole sign-off of the rebuilt levels
(release_1), where they are built before routing. The V7 arrays between the
wider M7 and M8 straps have no explicit cut pitch and are judged there by drc.

5. After release_1
==================

In release_1, built before routing, grid u read 1.465% (VDD) and 0.940%
(VSS) at the top and the bank's SRAM grid 0.448% and 0.416%. The M7 straps
of 1.6 um broke the deck's maximum width of a vertical M7 wire (M7.W.2,
0.64 um) 465 times. Grid w keeps u but puts M7 straps of 0.544 um every 2.7 um;
rebuilt on the routed top of release_1 with sign-off's IR script of that run,
it read 1.48% on VDD and 1.24% on VSS. Grid w is in the floorplan since; no
whole flow has run with it yet.
