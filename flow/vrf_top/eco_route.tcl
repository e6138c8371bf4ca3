# ----------------------------------------------------------------------------
# eco_route.tcl  Repair of the routed top on extracted parasitics
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(VRF_ROOT)/flow/vrf_top/grt_layers.tcl

set block       [ord::get_db_block]
set slew_limit  [expr {[info exists ::env(ECO_SLEW_LIMIT)] ? $::env(ECO_SLEW_LIMIT) : 280.0}]
set setup_goal  [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 10.0}]
set hold_guard  [expr {[info exists ::env(ECO_HOLD_GUARD)] ? $::env(ECO_HOLD_GUARD) : 3.0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 15.0}]

# ----------------------------------------------------------------------------
# Extraction and constraints
# ----------------------------------------------------------------------------

# The parasitics come from a session of their own (eco_extract.tcl), because
# extract_parasitics changes the wires that detailed routing reads, and the
# router then breaks the nets that it was not asked to touch.
read_spef -corner slow $::env(ECO_SPEF_IN)
read_spef -corner fast $::env(ECO_SPEF_IN)

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# As in the shift constraints: test_mode hands rst_n and aresetn to the reset
# pins, and the tester's minimum input delay is 0 on both. OpenSTA cannot
# remove an input delay with a reference pin, so only the case analysis and
# the hold exception are switched back for the functional reports. The ports
# are passed by variable, because the SDC commands read their caller's line
# as a list, which a braced name list before a bracket breaks.
set reset_ports [get_ports {rst_n aresetn}]
proc shift_mode {on} {
  if {$on} {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
    set_input_delay {*}[at_mean_arrival aclk] -min 0 [get_ports aresetn]
    unset_path_exceptions -hold -from $::reset_ports
  } else {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
    set_false_path -hold -from $::reset_ports
  }
}

# Pins over the slew goal at the slow corner, worst first
proc slew_pins {limit} {
  set found {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $limit} {
      lappend found [list [get_full_name $pin] $slew]
    }
  }
  return [lsort -real -decreasing -index 1 $found]
}

proc eco_report {stage} {
  utl::info FLW 990 "eco_route: $stage"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
  shift_mode 1
  utl::info FLW 991 "eco_route: $stage, shift"
  report_worst_slack -min -digits 1
  report_checks -path_delay min -digits 1 -format end -group_path_count 4
  shift_mode 0
  set over [slew_pins $::slew_limit]
  utl::info FLW 992 "eco_route: $stage, [llength $over] pins over $::slew_limit ps at the slow corner"
  foreach item [lrange $over 0 9] {
    utl::info FLW 993 [format "  %s %.1f ps" {*}$item]
  }
}

eco_report "before repair"

# ----------------------------------------------------------------------------
# Threshold swaps for setup
# ----------------------------------------------------------------------------

# LVT, RVT and SLVT cells share one layout, so a swap moves no pin and
# changes no wire. Cells on paths under the setup goal go to SLVT while
# their hold slack stays over the guard.
proc twin {inst flavor} {
  set master [$inst getMaster]
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [$master getName] -> stem vt] || $vt eq $flavor} {
    return ""
  }
  set new [[ord::get_db] findMaster ${stem}$flavor]
  if {$new eq "NULL" || $new eq "" || [$new getWidth] != [$master getWidth]} {
    return ""
  }
  return $new
}

set swapped {}
for {set round 0} {$round < 20} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 50 -slack_max $setup_goal]
  if {![llength $paths]} break

  # Path points go stale once a cell changes, so the pins are named first.
  set names {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
        lappend names [get_full_name $pin]
      }
    }
  }
  set changed 0
  foreach name [lsort -unique $names] {
    set inst [sta::sta_to_db_inst [[get_pins $name] instance]]
    if {$inst eq "NULL" || [$inst getName] in $swapped} continue
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]} continue
    set new [twin $inst SL]
    if {$new eq ""} continue
    set old [$inst getMaster]
    $inst swapMaster $new
    if {[get_property [get_pins $name] slack_min] < $hold_guard} {
      $inst swapMaster $old
      continue
    }
    lappend swapped [$inst getName]
    incr changed
  }
  utl::info FLW 994 "eco_route: setup round $round, $changed cells to SLVT"
  if {!$changed} break
}
utl::info FLW 995 "eco_route: [llength $swapped] cells to SLVT"

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------


# The next stronger cell of the same function and threshold
proc stronger {master} {
  if {![regexp {^([A-Za-z0-9]+)x([0-9p]+)(f?)_ASAP7_75t_(L|R|SL)$} [$master getName] -> base drive fast vt]} {
    return ""
  }
  set own [string map {p .} $drive]
  set best ""
  set best_drive 1e9
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {![regexp {^([A-Za-z0-9]+)x([0-9p]+)(f?)_ASAP7_75t_(L|R|SL)$} [$other getName] -> obase odrive ofast ovt]} continue
      if {$obase ne $base || $ovt ne $vt || [string match *p* $odrive]} continue
      set value $odrive
      if {$value > $own && $value < $best_drive && [llength [get_lib_cells -quiet [$other getName]]]} {
        set best $other
        set best_drive $value
      }
    }
  }
  return $best
}

proc driver_of {pin} {
  return [lindex [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] 0]
}

# Each pin over the goal gets, in turn: an SLVT driver, a stronger driver,
# and a buffer halfway between its driver and itself. The swaps come first,
# ahead of the incremental global route, because a cell that changes master
# while it runs loses its wires.
set drivers {}
foreach item [slew_pins $slew_limit] {
  set name [lindex $item 0]
  set driver [driver_of $name]
  if {$driver eq ""} continue
  set inst [sta::sta_to_db_inst [$driver instance]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
  lappend drivers [list $name $inst [get_property [get_pins $name] slew_max]]
  set new [twin $inst SL]
  if {$new ne "" && [$inst getName] ni $swapped} {
    $inst swapMaster $new
    lappend swapped [$inst getName]
  }
}

# From here on cells move or change size, so the global router follows the
# changes and routes the touched nets again at the end.
global_route -start_incremental
set touched {}
set buffers 0
foreach item $drivers {
  lassign $item name inst before
  while {[get_property [get_pins $name] slew_max] > $slew_limit} {
    set new [stronger [$inst getMaster]]
    if {$new eq ""} break
    replace_cell [get_cells [$inst getName]] [$new getName]
    lappend touched [$inst getName]
  }
  if {[get_property [get_pins $name] slew_max] > $slew_limit} {
    set load [sta::sta_to_db_inst [[get_pins $name] instance]]
    set from [$inst getBBox]
    set to   [$load getBBox]
    set x [ord::dbu_to_microns [expr {([$from xMin] + [$from xMax] + [$to xMin] + [$to xMax]) / 4}]]
    set y [ord::dbu_to_microns [expr {([$from yMin] + [$from yMax] + [$to yMin] + [$to yMax]) / 4}]]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -net [get_nets -of_objects [get_pins $name]] \
      -load_pins [get_pins $name] -location [list $x $y] -buffer_name eco_slew_$buffers -net_name eco_slew_${buffers}_net
    lappend touched [get_full_name [get_cells eco_slew_${buffers}*]]
    incr buffers
  }
  utl::info FLW 996 [format "eco_route: slew %s %.1f to %.1f ps, driver %s (%s)" $name $before \
    [get_property [get_pins $name] slew_max] [$inst getName] [[$inst getMaster] getName]]
}
utl::info FLW 997 "eco_route: $buffers slew buffers"

# ----------------------------------------------------------------------------
# Hold, and removal in shift
# ----------------------------------------------------------------------------

# Hold buffers leave the setup goal on every path through them.
foreach inst [$block getInsts] {
  set existing([$inst getName]) 1
}
# The SDC derates the bank views' output arcs early (0.86), since the views
# hold one table, written from the late analysis.
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $hold_guard -setup_margin $setup_goal -verbose
shift_mode 1
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_goal -verbose
shift_mode 0
set added 0
foreach inst [$block getInsts] {
  if {![info exists existing([$inst getName])]} {
    lappend touched [$inst getName]
    incr added
  }
}
utl::info FLW 998 "eco_route: $added hold buffers"
eco_report "after repair, before routing"

# ----------------------------------------------------------------------------
# Legalization and routing of the touched nets
# ----------------------------------------------------------------------------

# Only new and resized cells move. The others are locked around the
# legalization and placed again after it.
set touched [lsort -unique $touched]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $touched} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement {*}[expr {[info exists ::env(DETAIL_PLACEMENT_ARGS)] ? $::env(DETAIL_PLACEMENT_ARGS) : {}}]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

set nets {}
foreach name $touched {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend nets $net
    }
  }
}
set nets [lsort -unique $nets]
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 999 "eco_route: [llength $touched] cells moved or new, [llength $nets] nets routed again"

# The detailed router walks the whole die even for a few nets, and it finds
# and mends markers of its own there, so it runs only when a net has no
# wires.
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
utl::info FLW 987 "eco_route: $unrouted nets without wires"
if {$unrouted} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1 \
    {*}[expr {[info exists ::env(OR_SEED)] ? [list -or_seed $::env(OR_SEED)] : {}}]
} else {
  utl::info FLW 988 "eco_route: no net changed, detailed routing skipped"
}
if {![design_is_routed]} {
  utl::error FLW 989 "eco_route: the design has unrouted nets"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

write_db $::env(ECO_DB_OUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF_OUT)
file delete $::env(DESIGN_NAME).totCap
read_spef -corner slow $::env(ECO_SPEF_OUT)
read_spef -corner fast $::env(ECO_SPEF_OUT)
eco_report "after routing"
