# ----------------------------------------------------------------------------
# mode_check.tcl  Constraints and placed timing of one mode
# ----------------------------------------------------------------------------

set mode    $::env(CHECK_MODE)
set sdc     $::env(VRF_ROOT)/constraints/$::env(DESIGN_NAME)/$mode.sdc
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
}
set reports $::env(REPORTS_DIR)/modes
file mkdir $reports

# ----------------------------------------------------------------------------
# Design at the slow corner
# ----------------------------------------------------------------------------
source $::env(PLATFORM_TCL)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
source $::env(SET_RC_TCL)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Warnings are captured, because a pattern that matches nothing is only a
# warning in OpenSTA.
utl::teeStringBegin
read_sdc $sdc

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# leaves every gated register unclocked in shift mode. The ports listed in
# CHECK_FREE lose their case analysis here, so that both paths through each
# scan flop are timed at the mode's period, with half of it as input delay.
# Sign-off times the mode as written.
if {[info exists ::env(CHECK_FREE)]} {
  set clock [lindex [all_clocks] 0]
  foreach port $::env(CHECK_FREE) {
    unset_case_analysis [get_ports $port]
    set_input_delay -clock $clock [expr {[get_property $clock period] / 2}] [get_ports $port]
  }
}
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
  -no_input_delay -loops -generated_clocks
set messages [utl::teeStringEnd]

# Each warning of check_setup is followed by its items, one a line.
set groups {}
foreach line [split $messages "\n"] {
  if {[regexp {^\s+(\S.*)$} $line -> item] && [llength $groups]} {
    lset groups end 1 [concat [lindex $groups end 1] [list $item]]
  } elseif {[string trim $line] ne ""} {
    lappend groups [list $line {}]
  }
}

# An input or endpoint that only a set_max_delay bounds (an asynchronous
# input into its synchronizer) is constrained, though check_setup lists it.
proc bounded_by_max_delay {args} {
  set ends [find_timing_paths {*}$args -path_delay max -unconstrained \
    -group_path_count 100000 -endpoint_path_count 1]
  if {![llength $ends]} {
    return 0
  }
  foreach end $ends {
    if {[$end is_unconstrained] || ![$end is_path_delay]} {
      return 0
    }
  }
  return 1
}

# OpenSTA passes no clock edge through a clock gate whose SE or ENA is held
# at 1, so the registers behind it are listed as unconstrained. Sign-off
# times them, so they are excused here and counted in the report.
proc behind_open_gate {inst} {
  set pin [lindex [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"] 0]
  for {set depth 0} {$pin ne "" && $depth < 32} {incr depth} {
    set net    [get_nets -quiet -of_objects $pin]
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$net eq "" || $driver eq ""} {
      return ""
    }
    set cell [$driver instance]
    if {[string match ICG* [get_property $cell ref_name]]} {
      foreach enable [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $enable lib_pin_name] in {SE ENA} && [sta::pin_sim_logic_value $enable] eq "1"} {
          return [get_full_name $cell]
        }
      }
      return ""
    }
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
      return ""
    }
    set pin [lindex $inputs 0]
  }
  return ""
}

proc gate_of {inst} {
  set name [get_full_name $inst]
  if {![info exists ::gate_cache($name)]} {
    set ::gate_cache($name) [behind_open_gate $inst]
  }
  return $::gate_cache($name)
}

# An endpoint is gated off when its own register, or every register that
# starts a path to it, hangs behind such a gate.
proc gated_off {endpoint} {
  set pin [get_pins -quiet $endpoint]
  if {$pin ne "" && [gate_of [$pin instance]] ne ""} {
    return 1
  }
  set object [expr {$pin ne "" ? $pin : [get_ports -quiet $endpoint]}]
  if {$object eq ""} {
    return 0
  }
  set starts [get_fanin -to $object -startpoints_only -flat]
  if {![llength $starts]} {
    return 0
  }
  foreach start $starts {
    if {[sta::object_type $start] ne "Pin" || [$start is_top_level_port] || [gate_of [$start instance]] eq ""} {
      return 0
    }
  }
  return 1
}

set faults  {}
set excused [dict create]
foreach group $groups {
  lassign $group line items
  if {![regexp {not found|no valid objects|unconstrained endpoint|missing set_(input|output)_delay|unclocked|no clock|combinational loop} $line]} {
    continue
  }
  set left {}
  foreach item $items {
    set port [get_ports -quiet $item]
    set pin  [get_pins -quiet $item]
    if {[regexp {missing set_input_delay} $line] && $port ne "" && [bounded_by_max_delay -from $port]} {
      dict lappend excused "input bounded by set_max_delay only" $item
    } elseif {[regexp {unconstrained endpoint} $line] && $pin ne "" && [bounded_by_max_delay -to $pin]} {
      dict lappend excused "endpoint bounded by set_max_delay only" $item
    } elseif {[regexp {unconstrained endpoint} $line] && [gated_off $item]} {
      dict lappend excused "register behind, or fed only from, a clock gate held open (not timed by OpenSTA)" $item
    } else {
      lappend left $item
    }
  }
  if {[llength $left] || ![llength $items]} {
    lappend faults "$line [join [lrange $left 0 9]][expr {[llength $left] > 10 ? " ..." : ""}]"
  }
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
estimate_parasitics -placement

set file [open $reports/$mode.rpt w]
puts $file "mode $mode, slow corner, placement parasitics, ideal clock"
if {[info exists ::env(CHECK_FREE)] && $::env(CHECK_FREE) ne ""} {
  puts $file "case analysis lifted on $::env(CHECK_FREE)"
}
puts $file "setup_wns [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $file "setup_tns [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts $file "hold_wns [sta::format_time [sta::worst_slack_cmd min] 1]"
puts $file "constraint_faults [llength $faults]"
foreach line $faults {
  puts $file "  $line"
}
dict for {reason items} $excused {
  puts $file "excused [llength $items]: $reason, first [lindex $items 0]"
}
close $file

tee -file $reports/$mode.rpt -append -quiet {report_checks -path_delay max -group_path_count 10 -format end}
tee -file $reports/$mode.rpt -append -quiet {report_checks -path_delay max -fields {fanout capacitance slew} -digits 1}
tee -file $reports/$mode.rpt -append -quiet {report_check_types -max_slew -max_capacitance -max_fanout -violators}

utl::report [format "Mode %s: setup WNS %s ps, TNS %s ps, %d constraint faults" $mode \
  [sta::format_time [sta::worst_slack_cmd max] 1] \
  [sta::format_time [sta::total_negative_slack_cmd max] 1] [llength $faults]]
if {[llength $faults]} {
  foreach line $faults {
    utl::report "  $line"
  }
  error "mode $mode: [llength $faults] constraint faults"
}
