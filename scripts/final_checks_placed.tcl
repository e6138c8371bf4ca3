# ----------------------------------------------------------------------------
# final_checks_placed.tcl  Netlist and estimated SPEF of a placed level
# ----------------------------------------------------------------------------

set out $::env(PLACED_OUT)
file mkdir [file dirname $out]

foreach lib $::env(PLACED_LIBS) {
  read_liberty $lib
}
read_db $::env(PLACED_DB)
source $::env(SET_RC_TCL)

# Physical cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}

# The placed database has no wires, so the parasitics are the placement
# estimate. They stand in for extracted ones until the routed views exist.
estimate_parasitics -placement -spef_file $out.spef
write_verilog -remove_cells $physical $out.v
utl::report "Wrote $out.v and $out.spef"
