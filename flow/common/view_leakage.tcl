# ----------------------------------------------------------------------------
# view_leakage.tcl  Leakage of a level's final netlist at one corner
# ----------------------------------------------------------------------------

foreach name {LEAKAGE_LIBS LEAKAGE_V LEAKAGE_DESIGN LEAKAGE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "VIEW LEAKAGE FAIL: $name is not set"
    exit 1
  }
}
set views [expr {[info exists ::env(LEAKAGE_VIEWS)] ? $::env(LEAKAGE_VIEWS) : ""}]
foreach file [list {*}$::env(LEAKAGE_LIBS) {*}$views $::env(LEAKAGE_V)] {
  if {![file readable $file]} {
    puts "VIEW LEAKAGE FAIL: missing input $file"
    exit 1
  }
}

foreach lib $::env(LEAKAGE_LIBS) {
  read_liberty $lib
}
set kit [lmap library [get_libs *] {get_name $library}]
foreach lib $views {
  read_liberty $lib
}
set view_cells {}
foreach library [get_libs *] {
  if {[get_name $library] ni $kit} {
    lappend view_cells {*}[lmap cell [get_lib_cells [get_name $library]/*] {get_name $cell}]
  }
}
read_verilog $::env(LEAKAGE_V)
link_design $::env(LEAKAGE_DESIGN)

# Leakage of the whole design, in W
set totals [sta::design_power [sta::cmd_scene]]
set leakage [lindex $totals 2]
if {![string is double -strict $leakage] || $leakage <= 0} {
  puts "VIEW LEAKAGE FAIL: no leakage in the power totals ($totals)"
  exit 1
}

# A macro without a leakage figure would count as zero.
set macros 0
foreach inst [get_cells -hierarchical *] {
  set cell [get_property $inst liberty_cell]
  if {$cell ne "" && ([get_property $cell is_memory] || [get_name $cell] in $view_cells)} {
    incr macros
    if {[lindex [sta::instance_power $inst [sta::cmd_scene]] 2] <= 0} {
      puts "VIEW LEAKAGE FAIL: macro [get_full_name $inst] has no leakage"
      exit 1
    }
  }
}

set out [open $::env(LEAKAGE_OUT) w]
puts $out [format "%.6e" $leakage]
close $out
puts "VIEW LEAKAGE: $::env(LEAKAGE_DESIGN) [format %.4f [expr {$leakage * 1e3}]] mW, $macros macros, in $::env(LEAKAGE_OUT)"
