# ----------------------------------------------------------------------------
# pdn.tcl  Supply grid from M1 rails to the M9 bump layer
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M8 and M9 pairs repeat every 6.25 um, an eighth of the 50 um bump pitch,
# so that every bump lands on straps of each rail. The top's signals leave
# M7 almost free (886 of 763,615 tracks in global routing of top_route_3),
# so M7 straps repeat every 2.7 um, at 0.544 um: the deck allows a vertical
# M7 wire 0.64 um wide at most (M7.W.2, 465 markers on straps of 1.6 um in
# release_1). With M7 every 10.8 um and M8 and M9 of 1.6 um every 12.5 um the
# drop from the bumps to the bank pins was 3.23% on VDD at full load, against
# the top's 1.9% share. This grid, rebuilt on the routed top of release_1,
# read 1.48% on VDD and 1.24% on VSS with sign-off's IR script (run record
# "Grid IR 1").
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 2.7  -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.4   -spacing 1.6   -pitch 6.25 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.4   -spacing 1.6   -pitch 6.25 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen stacks V6 cuts 34 nm apart where the deck asks for 45, and its V8
# arrays fail the wire check of the GDS, so both get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

# The banks bring their supply out as M6 straps across the full width. M7
# straps over each bank join them to the M8 grid above.
define_pdn_grid -name bank -macro -cells vrf_bank -voltage_domains CORE -halo {0.0 0.0 0.0 0.0} -grid_over_boundary

add_pdn_stripe -grid bank -layer M7 -width 0.544 -spacing 0.448 -pitch 2.7 -offset 2.0

add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid bank -layers {M7 M8}
