# ----------------------------------------------------------------------------
# eco_vt.tcl  Threshold swaps on the routed top
# ----------------------------------------------------------------------------

# LVT, RVT and SLVT cells share one layout, so a swap changes no wire and
# needs only a new GDS. Cells on the paths under the setup margin go to SLVT
# while hold stays over its margin, and so do the drivers of the pins in
# ECO_SLEW_PINS.
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(ECO_DB_IN)
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

proc twin {inst flavor} {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $name -> stem vt]} { return "" }
  if {$vt eq $flavor} { return "" }
  set new [[ord::get_db] findMaster ${stem}$flavor]
  if {$new eq "NULL" || $new eq ""} { return "" }
  if {[$new getWidth] != [$master getWidth] || [$new getHeight] != [$master getHeight]} { return "" }
  return $new
}

proc worst {} {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  return ""
}
puts "ECO before: [worst]"
report_check_types -max_slew -violators

set swapped {}
set block [ord::get_db_block]
# Setup
set margin 8.0
set hold_margin 3.0
for {set round 0} {$round < 20} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 50 -slack_max $margin]
  if {![llength $paths]} break
  set changed 0
  # Path points go stale once a cell changes, so the pins are named first.
  set names {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        lappend names [get_full_name $pin]
      }
    }
  }
  foreach name [lsort -unique $names] {
    set pin [get_pins $name]
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL"} continue
    set cell [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} $cell]} continue
    if {[lsearch -exact $swapped [$inst getName]] >= 0} continue
    set new [twin $inst SL]
    if {$new eq ""} continue
    set old [$inst getMaster]
    $inst swapMaster $new
    set hold [get_property [get_pins $name] slack_min]
    if {$hold < $hold_margin} {
      $inst swapMaster $old
      continue
    }
    lappend swapped [$inst getName]
    incr changed
  }
  puts "ECO setup round $round: $changed swaps, [worst]"
  if {!$changed} break
}

# Slew: the driver of each listed pin over the limit
foreach name $::env(ECO_SLEW_PINS) {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  set inst [sta::sta_to_db_inst [$driver instance]]
  set new [twin $inst SL]
  set before [get_property $pin slew_max]
  if {$new ne ""} { $inst swapMaster $new; lappend swapped [$inst getName] }
  puts [format "ECO slew %s: driver %s, %.1f to %.1f ps" $name [$inst getName] $before [get_property $pin slew_max]]
}
puts "ECO after: [worst]"
report_check_types -max_slew -violators
puts "ECO [llength $swapped] cells swapped: $swapped"
write_db $::env(ECO_DB_OUT)
