# ----------------------------------------------------------------------------
# abstract.tcl  LEF and one Liberty view of a block
# ----------------------------------------------------------------------------

# One corner a session: with several loaded, write_timing_model gives the
# fast view the slow clock-to-output and hides hold misses at the top.
#
# write_timing_model gives each input one setup and one hold value, taken at
# the input transition that the SDC sets. A session therefore writes the
# model at one input transition, VIEW_SLEW (ps), with the clock pin at
# VIEW_CLOCK_SLEW (ps), and view_tables.py joins the sessions of a corner
# into tables indexed by the input's transition. Without VIEW_SLEW the
# inputs switch ideally.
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

set out $::env(VIEW_DIR)/${name}_$corner.lib
if {[info exists ::env(VIEW_SLEW)] && $::env(VIEW_SLEW) ne ""} {
  set clock_ports [get_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]]
  set data_ports  {}
  foreach port [all_inputs] {
    if {[lsearch -exact [lmap p $clock_ports {get_full_name $p}] [get_full_name $port]] < 0} {
      lappend data_ports $port
    }
  }
  set_input_transition $::env(VIEW_SLEW) $data_ports
  set_input_transition $::env(VIEW_CLOCK_SLEW) $clock_ports
  set out $::env(VIEW_DIR)/${name}_${corner}_s$::env(VIEW_SLEW).lib
  utl::info FLW 960 "view $corner: [llength $data_ports] inputs at $::env(VIEW_SLEW) ps, clock at $::env(VIEW_CLOCK_SLEW) ps"
}
write_timing_model -library_name ${name}_$corner -cell_name $name $out

if {$corner eq "slow" && (![info exists ::env(VIEW_LEF)] || $::env(VIEW_LEF) eq "1")} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}
