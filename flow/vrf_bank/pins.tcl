# ----------------------------------------------------------------------------
# pins.tcl  Bank pins on the north edge, bit sliced
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set north [expr {double([$die yMax]) / $dbu}]
set width [expr {double([$die xMax]) / $dbu}]

proc ports_like {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------
# Bit i of the write lanes and of the read lanes sit side by side, so that
# the bit slice of the visible registers and read multiplexers lies under its
# own pins. Bits of the lower half run west of the controls, the upper half
# east of them, and the clock sits in the middle of the edge.
set write_lanes [llength [ports_like bc_wr_valid*]]
set read_lanes  [llength [ports_like bc_rd_valid*]]
set data_width  [expr {[llength [ports_like bk_rd_data*]] / $read_lanes}]

set slices {}
for {set bit 0} {$bit < $data_width} {incr bit} {
  set slice {}
  for {set lane 0} {$lane < $write_lanes} {incr lane} {
    lappend slice "bc_wr_data\[[expr {$lane * $data_width + $bit}]\]"
  }
  for {set lane 0} {$lane < $read_lanes} {incr lane} {
    lappend slice "bk_rd_data\[[expr {$lane * $data_width + $bit}]\]"
  }
  lappend slices $slice
}

set controls {}
foreach pattern {
  bc_rd_valid* bc_rd_entry* scan_in* scan_out* rst_n scan_en clk
  bc_wake bc_wr_valid* bc_wr_entry* bc_depth* bc_commit bc_abort bc_mask*
  bc_bist_en bc_bist_we bc_bist_re bc_bist_addr* bk_busy
} {
  lappend controls {*}[ports_like $pattern]
}

set half  [expr {$data_width / 2}]
set order [concat {*}[lrange $slices 0 [expr {$half - 1}]] $controls {*}[lrange $slices $half end]]

set missing {}
foreach name [ports_like *] {
  if {$name ni $order} {
    lappend missing $name
  }
}
if {[llength $missing] || [llength $order] != [llength [lsort -unique $order]]} {
  error "pin order is not a permutation of the ports, missing: $missing"
}

# ----------------------------------------------------------------------------
# Free M5 tracks
# ----------------------------------------------------------------------------
# Pins keep 8 um from both ends of the edge, where the top's keep-out can
# reach, and one track from every M5 supply strap.
set track_offset 0.012
set track_pitch  0.048
set end_keepout  8.0
set clearance    [expr {0.012 + $track_pitch}]

set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[[$box getTechLayer] getName] eq "M5" && [$box yMax] >= [$die yMax] - $dbu} {
        lappend straps [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
      }
    }
  }
}

set tracks {}
set first [expr {int(ceil(($end_keepout - $track_offset) / $track_pitch))}]
set last  [expr {int(floor(($width - $end_keepout - $track_offset) / $track_pitch))}]
for {set k $first} {$k <= $last} {incr k} {
  set x [expr {$track_offset + $k * $track_pitch}]
  set free 1
  foreach strap $straps {
    lassign $strap left right
    if {$x > $left - $clearance && $x < $right + $clearance} {
      set free 0
      break
    }
  }
  if {$free} {
    lappend tracks $x
  }
}

set count [llength $order]
if {[llength $tracks] < $count} {
  error "[llength $tracks] free M5 tracks for $count pins"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Pins are spread evenly over the free tracks in order from west to east.
set span [expr {[llength $tracks] - 1}]
for {set index 0} {$index < $count} {incr index} {
  set x [lindex $tracks [expr {int(round(double($index) * $span / ($count - 1)))}]]
  place_pin -pin_name [lindex $order $index] -layer M5 -location [list $x $north] \
    -pin_size {0.024 0.480} -force_to_die_boundary
}

utl::report [format "Pins: %d on %d free M5 tracks of the north edge, %d supply straps avoided" \
  $count [llength $tracks] [llength $straps]]
