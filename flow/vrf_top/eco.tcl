# ----------------------------------------------------------------------------
# eco.tcl  Timing repair on the routed top
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# A net that shares its name with an instance cannot be written as Verilog,
# so it takes a suffix.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Pins and places of every signal net, to find the nets that repair touches
proc net_shapes {} {
  set shapes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation] \
        [[$iterm getInst] getOrient]]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set before [net_shapes]
remove_fillers
repair_timing_helper

# In shift, test_mode hands aresetn straight to the aclk reset synchronizers,
# whose release is timed for removal against the tester's zero hold time.
# The flow times only func, where the pin has no hold check, so the release
# gets three buffers here for the 10 ps that it lacks at the fast corner.
set resets [get_pins u_reset.u_axi_sync.*/RESETN]
if {[llength $resets] != 2} {
  utl::error FLW 961 "eco.tcl: expected 2 aclk synchronizer reset pins, found [llength $resets]"
}
set box [[$block findInst [get_full_name [[lindex $resets 0] instance]]] getBBox]
set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
for {set stage 0} {$stage < 3} {incr stage} {
  set net [get_full_name [get_nets -of_objects [lindex $resets 0]]]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $net -load_pins $resets -location $location \
    -buffer_name aresetn_release_$stage -net_name aresetn_release_${stage}_net
}
detailed_placement
set after [net_shapes]

# Nets whose pins changed or moved lose their wires and are routed again
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $after $name]} continue
  if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
utl::info FLW 960 "$changed nets to route again"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
filler_placement $::env(FILL_CELLS)
global_connect

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_db $::env(RESULTS_DIR)/5_route.odb
