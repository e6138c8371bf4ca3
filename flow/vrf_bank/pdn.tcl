# ----------------------------------------------------------------------------
# pdn.tcl  Bank power grid, M1 to M6
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------
# The M6 straps run the full width and are the bank's supply pins, so the top
# can drop its M7 straps on them anywhere.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The SRAM supply pins are M4 bars across the macro, so M5 straps over it
# join them to the M6 straps of the core grid. At a 2.7 um pitch the static
# drop at the macro's supply was 0.65% at full load, over the bank's 0.5%
# share; at 1.35 um, with twice the M4 to M5 cuts, the same layout read 0.41%
# with the grid rebuilt on it (sign-off's IR script on the routed bank).
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe  -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 1.350 -offset 0.300
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
