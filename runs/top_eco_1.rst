.. ----------------------------------------------------------------------------
.. top_eco_1.rst  Repair of the routed top, tried on the database of top_route_3
.. ----------------------------------------------------------------------------

==================================================
Top ECO 1: repair on the routed top, then reroute
==================================================

1. Run
======

A repair script for the routed top was tried on a copy of the filled route of
top_route_3 (``5_3_fillcell.odb``, with the routed bank views), through the
flow's ``run`` target on 2 and then 3 threads. It extracted parasitics
(``extract_parasitics`` with the platform's RCX rules, written as SPEF and
read for the slow and the fast corner), then:

- ran ``repair_design`` twice with a slew margin of 20%;
- put a buffer halfway between the driver and each standard-cell load whose
  slew stayed over 300 ps, and each clock sink over 50 ps;
- ran ``repair_timing`` for setup (margin 15 ps) and hold (10 ps) in the
  flow's functional constraints;
- read the shift constraints, lifted the functional exceptions on ``rst_n``
  and ``aresetn``, and ran ``repair_timing`` for hold (10 ps);
- legalized the new and resized cells with every other cell locked, removed
  the wires of the nets whose pins changed or moved, and routed again
  (incremental global route, then ``detailed_route``).

2. Repairs
==========

With the extracted parasitics, the repair read the same worst setup slack as
sign-off (-31.137 ps at u_bist.bist_pass, against -31.1 ps in top_signoff_1).

======================================  =============  ==========
Step                                    Setup (ps)     Hold (ps)
======================================  =============  ==========
before repair (func)                    -31.1          +4.0
after five far-load buffers and one     -30.7          +4.0
clock-leaf buffer (func)
after setup and hold repair (func)      +15.1          +10.1
shift, before hold repair               +1,079.7       -101.8
shift, after 14 hold buffers            +1,079.7       +10.4
======================================  =============  ==========

``repair_design`` reads no parasitic estimate on a routed database (EST-0027)
and left two spine pins over the slew limit (place11380/A at 345 ps). The
clock sink at u_reset.bank_reset_n[0] (114.2 ps) got its buffer. A first
version that buffered every load over 300 ps took 233 loads, 228 of them bank
input pins, which carry no slew limit; only standard-cell loads were kept.

3. Routing
==========

174 cells were legalized (largest move 30.7 um) and 359 nets lost their
wires. ``detailed_route`` then read guides for all 167,941 nets, assigned
tracks to the whole design and reported 478,128 markers at 20% of its first
pass, at 17.5 GB, beside the bank's route of the release run. It was stopped
there.

4. Decision
===========

The repairs are moved ahead of detailed routing, into the global-route stage
(``flow/vrf_top/grt_repair.tcl``), where the flow routes every net once. The
routed-database repair is left out of the flow.
