# ----------------------------------------------------------------------------
# abstract.tcl  LEF and one Liberty view of a block
# ----------------------------------------------------------------------------

# One corner a session: with several loaded, write_timing_model gives the
# fast view the slow clock-to-output and hides hold misses at the top.
set corner $::env(VIEW_CORNER)
set libs   $::env([string toupper $corner]_LIB_FILES)
set name   $::env(DESIGN_NAME)

foreach lib $libs {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# A routed block is read with its tree and extracted parasitics, a placed one
# with an ideal clock and placement estimates.
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(VIEW_SDC)
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
}

# The source latency stays out of the model, as the top adds its own.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${name}_$corner -cell_name $name $::env(VIEW_DIR)/${name}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}
