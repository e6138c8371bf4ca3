# ----------------------------------------------------------------------------
# handoff_sdc_time.tcl  Port slacks of one level, mode and corner
# ----------------------------------------------------------------------------

# TIME_ROLE source reads the final database in openroad with the project's
# constraints, as sign-off does. TIME_ROLE handoff reads the hand-off netlist
# and SPEF in sta with the hand-off constraints, and refuses any file that
# lies outside the hand-off folder.

foreach name {TIME_ROLE TIME_LIBS TIME_SPEF TIME_SDC TIME_DESIGN TIME_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "HANDOFF SDC CHECK FAIL: $name is not set"
    exit 1
  }
}
set role  $::env(TIME_ROLE)
if {![file readable $::env(TIME_LIBS)]} {
  puts "HANDOFF SDC CHECK FAIL: missing input $::env(TIME_LIBS)"
  exit 1
}
set handle [open $::env(TIME_LIBS)]
set libs [split [string trim [read $handle]] \n]
close $handle
set views [expr {[info exists ::env(TIME_VIEWS)] ? $::env(TIME_VIEWS) : ""}]
set inputs [list {*}$libs {*}$views $::env(TIME_SPEF) $::env(TIME_SDC)]
if {$role eq "source"} {
  lappend inputs $::env(TIME_DB)
} else {
  lappend inputs $::env(TIME_NETLIST)
}
foreach file $inputs {
  if {![file readable $file]} {
    puts "HANDOFF SDC CHECK FAIL: missing input $file"
    exit 1
  }
}

proc ps {seconds} {
  if {abs($seconds) > 1.0} {
    return inf
  }
  return [format %.3f [expr {$seconds * 1e12}]]
}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------

if {$role eq "source"} {
  suppress_message STA 1212
}
foreach lib [list {*}$libs {*}$views] {
  read_liberty $lib
}
if {$role eq "source"} {
  read_db $::env(TIME_DB)
} else {
  read_verilog $::env(TIME_NETLIST)
  link_design $::env(TIME_DESIGN)
}
read_spef $::env(TIME_SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

if {$role eq "source"} {
  source /opt/signoff/sdc.tcl
  set ::clock_tree_built 1
  source $::env(TIME_SDC)
} else {
  set folder [file normalize [file dirname $::env(TIME_SDC)]]
  set handle [open $::env(TIME_SDC)]
  set text [read $handle]
  close $handle
  set named 0
  foreach word {at_mean_arrival mean_clock_arrival clock_arrival /opt/signoff signoff/sdc.tcl} {
    if {[string first $word $text] >= 0} {
      puts "FAULT [file tail $::env(TIME_SDC)] names the sign-off's '$word'"
      incr named
    }
  }
  rename ::source ::handoff_source
  proc ::source {args} {
    set file [file normalize [lindex $args end]]
    if {[string first $::folder/ $file] != 0} {
      error "source of $file refused, as it lies outside the hand-off folder $::folder"
    }
    uplevel 1 [list ::handoff_source {*}$args]
  }
  if {[catch {source $::env(TIME_SDC)} message]} {
    puts "FAULT $message"
    puts "HANDOFF SDC CHECK FAIL: [file tail $::env(TIME_SDC)] cannot be read without the sign-off's files"
    exit 1
  }
  if {$named} {
    puts "HANDOFF SDC CHECK FAIL: [file tail $::env(TIME_SDC)] names the sign-off's arrival procedures"
    exit 1
  }
}

# As in sign-off, the SPEF is read again, because a timing update inside
# the constraints leaves each net's reduced model from before later loads.
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(TIME_SPEF)

# ----------------------------------------------------------------------------
# Slacks
# ----------------------------------------------------------------------------

set out [open $::env(TIME_OUT).tmp w]
foreach port [lsort [lmap object [concat [all_inputs] [all_outputs]] {get_full_name $object}]] {
  set object [get_ports $port]
  set direction [get_property $object direction]
  foreach side {max min} {
    puts $out [join [list port $port $direction $side [ps [sta::time_ui_sta [get_property $object slack_$side]]]] \t]
  }
}

foreach side {max min} {
  set worst {}
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set check [string map {{ } _} [$end check_role]]
    set slack [$end slack]
    if {![dict exists $worst $check] || $slack < [dict get $worst $check]} {
      dict set worst $check $slack
    }
  }
  dict for {check slack} $worst {
    puts $out [join [list worst $check $side [ps $slack]] \t]
  }
  puts $out [join [list worst all $side [ps [sta::worst_slack_cmd $side]]] \t]
}
puts $out end
close $out
file rename -force $::env(TIME_OUT).tmp $::env(TIME_OUT)
puts "HANDOFF SDC CHECK: $role slacks in $::env(TIME_OUT)"
