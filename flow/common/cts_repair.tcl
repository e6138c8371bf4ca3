# ----------------------------------------------------------------------------
# cts_repair.tcl  Macro clock pins, constraints and repair after the tree
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

proc cts_single_output {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return {}
  }
  set inputs 0
  set output {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  return [expr {$inputs == 1 ? $output : {}}]
}

proc cts_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# The pins of each macro are driven by a buffer chain of their own, fed from
# the nearest leaf net of the tree that they were taken from, so that the
# macro is clocked near the registers' mean latency.
# ORFS sources a hook inside a procedure, so the procedures below read
# their shared settings from the global namespace.
set dbu               [$block getDbUnitsPerMicron]
set ::cts_block       $block
set ::cts_buffer_cell [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
set chains            {}
if {$::cts_buffer_cell eq "NULL"} {
  error "clock buffer $::env(CTS_MACRO_BUFFER) is not in the libraries"
}

proc cts_buffer {name location} {
  set master $::cts_buffer_cell
  set buffer [odb::dbInst_create $::cts_block $master $name]
  set core   [$::cts_block getCoreArea]
  lassign $location x y
  $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}] \
                      [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setPlacementStatus PLACED
  set pins {}
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      dict set pins input $iterm
    } elseif {[$iterm isOutputSignal]} {
      dict set pins output $iterm
    }
  }
  return $pins
}

set by_macro [dict create]
foreach entry $::cts_detached {
  lassign $entry inst_name pin_name net_name
  dict lappend by_macro $inst_name [list $pin_name $net_name]
}

set index 0
dict for {inst_name pins} $by_macro {
  set inst     [$block findInst $inst_name]
  set net_name [lindex $pins 0 1]
  set root     [$block findNet $net_name]
  if {$root eq "NULL"} {
    error "clock net $net_name of $inst_name is gone after the tree"
  }

  set leaves {}
  set queue  [list $root]
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set output [cts_single_output [$load getInst]]
      if {$output ne {} && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      } elseif {[[[$load getInst] getMaster] isSequential]} {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves $net
    }
  }
  if {![llength $leaves]} {
    error "clock net $net_name has no register below it"
  }

  set location [cts_center [[$inst findITerm [lindex $pins 0 0]] getBBox]]
  lassign $location pin_x pin_y
  set best {}
  foreach net $leaves {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [cts_center [[$driver getInst] getBBox]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq {} || $distance < [lindex $best 1]} {
          set best [list $net $distance]
        }
      }
    }
  }

  set buffer [cts_buffer "macro_clock_buffer_$index" $location]
  set net    [odb::dbNet_create $block "macro_clock_$index"]
  $net setSigType CLOCK
  [dict get $buffer output] connect $net
  [dict get $buffer input] connect [lindex $best 0]
  foreach pin $pins {
    [$inst findITerm [lindex $pin 0]] connect $net
  }
  lappend chains [list $inst_name [lindex $pins 0 0] [lindex $best 0] $buffer $location $index]
  utl::report [format "Clock tree: %s on %s through macro_clock_buffer_%d, leaf driver %.1f um away" \
    $inst_name [[lindex $best 0] getName] $index [expr {double([lindex $best 1]) / $dbu}]]
  incr index
}

# ----------------------------------------------------------------------------
# Constraints with the tree
# ----------------------------------------------------------------------------
# Port delays count from the registers' mean clock arrival, which the
# constraints measure once the tree is marked as built.
#
# HOLD_SLACK_MARGIN applies to every path. Where HOLD_BOUNDARY_MARGIN is
# larger, the paths from the inputs and to the outputs are repaired with that
# margin instead: the repair reads a copy of the constraints in which every
# minimum input and output delay is lower by the difference. ORFS writes the
# constraints of this session into the stage's SDC, so that the repair after
# global routing keeps the same margins; sign-off reads constraints/ as they
# are.
set ::clock_tree_built 1
set repair_sdc $::env(REPAIR_SDC)
if {[info exists ::env(HOLD_BOUNDARY_MARGIN)] && $::env(HOLD_BOUNDARY_MARGIN) ne ""} {
  set extra [expr {$::env(HOLD_BOUNDARY_MARGIN) - $::env(HOLD_SLACK_MARGIN)}]
  set handle [open $repair_sdc]
  set lines [split [read $handle] "\n"]
  close $handle
  set changed 0
  set text {}
  foreach line $lines {
    if {[regexp {^(\s*set_(input|output)_delay\s.*-min\s+)(-?[0-9.]+)(\s.*)$} $line -> head kind value tail]} {
      set line "$head[expr {$value - $extra}]$tail"
      incr changed
    }
    lappend text $line
  }
  if {!$changed} {
    error "HOLD_BOUNDARY_MARGIN: no minimum port delay in $repair_sdc"
  }
  set repair_sdc $::env(OBJECTS_DIR)/repair_boundary.sdc
  set handle [open $repair_sdc w]
  puts -nonewline $handle [join $text "\n"]
  close $handle
  utl::report "Boundary hold margin: $changed minimum port delays lowered by $extra ps in $repair_sdc"
}
read_sdc $repair_sdc
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Macro clock latency
# ----------------------------------------------------------------------------
# Buffers are added in front of each macro's chain until its clock arrives
# within the tolerance below the registers' mean, which keeps the hold repair
# on the macro inputs short.
set ::cts_rise [sta::parse_rise_fall_arg rise]

proc cts_latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set total 0.0
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $::cts_rise $side]
    if {$path eq "NULL"} {
      error "[get_full_name $pin] has no clock arrival"
    }
    set total [expr {$total + [$path arrival]}]
  }
  return [expr {$total / 2 * 1e12}]
}

sta::worst_slack_cmd max
set total 0.0
set count 0
set macro_pins [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    dict set macro_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $pin
  } else {
    set total [expr {$total + [cts_latency $pin]}]
    incr count
  }
}
set mean [expr {$total / $count}]

foreach chain $chains {
  lassign $chain inst_name pin_name leaf buffer location index
  set pin   [dict get $macro_pins $inst_name/$pin_name]
  set first [dict get $buffer input]
  set added 0
  while {[set latency [cts_latency $pin]] < $mean - $::env(CTS_MACRO_TOLERANCE) && $added < 12} {
    incr added
    set extra [cts_buffer "macro_clock_buffer_${index}_$added" $location]
    set net   [odb::dbNet_create $block "macro_clock_${index}_$added"]
    $net setSigType CLOCK
    $first disconnect
    $first connect $net
    [dict get $extra output] connect $net
    [dict get $extra input] connect $leaf
    set first [dict get $extra input]
    estimate_parasitics -placement
    sta::worst_slack_cmd max
  }
  utl::report [format "Clock tree: %s clock at %.1f ps after %d added buffers, register mean %.1f ps" \
    $inst_name $latency $added $mean]
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
