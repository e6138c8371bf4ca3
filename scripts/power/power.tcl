# ----------------------------------------------------------------------------
# power.tcl  Standard-cell power of one load at TT
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] activity.tcl]

proc add {left right} {
  lmap a $left b $right {expr {$a + $b}}
}

proc mw {watts} {
  format "%9.3f" [expr {1e3 * $watts}]
}

set load   $::env(POWER_LOAD)
set out    $::env(POWER_OUT)
set saif   $::env(POWER_SAIF)
set start  [clock seconds]
file mkdir $out

# Header checks come first, so that a wrong activity file fails in seconds.
set window_ns [check_window $saif $::env(POWER_WINDOW_NS)]
set estimates [macro_estimates $::env(POWER_MACRO_LIMITS)]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_BANK_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design vrf_top
read_sdc $::env(POWER_SDC)

set banks [get_cells -filter "ref_name == vrf_bank" *]
if {[llength $banks] != 8} {
  error "found [llength $banks] vrf_bank instances in the top netlist, expected 8"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

read_spef $::env(POWER_TOP_SPEF)
foreach bank $banks {
  read_spef -path [get_full_name $bank] $::env(POWER_BANK_SPEF)
}

sta::redirect_string_begin
report_parasitic_annotation
set text [sta::redirect_string_end]
if {![regexp {Found ([0-9]+) unannotated drivers} $text -> unextracted]} {
  error "unparsed report_parasitic_annotation: $text"
}
set net_count [llength [get_nets -hierarchical *]]
set unextracted_pct [expr {100.0 * $unextracted / $net_count}]

# Drivers without parasitics are mostly tie cells and unloaded outputs. More
# than 1% points to a SPEF that does not match its netlist.
if {$unextracted_pct > 1.0} {
  error [format "%d of %d nets have no parasitics (%.2f%%)" $unextracted $net_count $unextracted_pct]
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

read_saif -scope $::env(POWER_SCOPE) $saif
set share [check_annotation $::env(POWER_MIN_ANNOTATED) $out/unannotated.txt]

# ----------------------------------------------------------------------------
# Power by level and group
# ----------------------------------------------------------------------------

set scene [sta::cmd_scene]
set design [sta::design_power $scene]
if {[llength $design] != 24} {
  error "design_power gave [llength $design] values, expected 24"
}
set groups {total sequential combinational clock macro pad}
foreach group $groups index {0 4 8 12 16 20} {
  set group_power($group) [lrange $design $index [expr {$index + 3}]]
}

# Macro power from Liberty is left out, since the SRAMs count at their estimate.
set macros {}
foreach master [dict keys $estimates] {
  lappend macros {*}[get_cells -hierarchical -filter "ref_name == $master" *]
}
if {[llength $macros] == 0} {
  error "no instance of [dict keys $estimates] in the netlist"
}

set level_names [list vrf_top]
foreach bank $banks {
  set name [get_full_name $bank]
  lappend level_names $name
  set sram_count($name) 0
  set sram_mw($name) 0.0
  foreach macro $macros {
    if {[string match "$name/*" [get_full_name $macro]]} {
      incr sram_count($name)
      set sram_mw($name) [expr {$sram_mw($name) + [dict get $estimates [get_property $macro ref_name]]}]
    }
  }
}
set sram_total_mw 0.0
foreach macro $macros {
  set sram_total_mw [expr {$sram_total_mw + [dict get $estimates [get_property $macro ref_name]]}]
}

# Each leaf cell adds its power to its level and to the group that
# design_power gives it: clock tree when every output carries a clock (clock
# buffers and gates), registers when a pin clocks a register, combinational
# otherwise. The sums are kept in double precision, whereas design_power adds
# in single precision, so the two must agree within 0.1%.
foreach name $level_names {
  set level($name) {0.0 0.0 0.0 0.0}
  foreach group {clock register logic} {
    set group_w($name,$group) 0.0
  }
}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell is_memory] || [get_property $cell is_macro]} {
    continue
  }
  set clock 1
  set register 0
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] in {output tristate bidirect} && [llength [get_property $pin clocks]] == 0} {
      set clock 0
    }
    if {[get_property $pin is_register_clock]} {
      set register 1
    }
  }
  set group [expr {$clock ? "clock" : ($register ? "register" : "logic")}]
  set owner [lindex [split [get_full_name $cell] /] 0]
  if {$owner ni $level_names} {
    set owner vrf_top
  }
  set power [sta::instance_power $cell $scene]
  set level($owner) [add $level($owner) $power]
  set group_w($owner,$group) [expr {$group_w($owner,$group) + [lindex $power 3]}]
}

set top $level(vrf_top)
set bank_sum {0.0 0.0 0.0 0.0}
foreach name [lrange $level_names 1 end] {
  set bank_sum [add $bank_sum $level($name)]
}
set cells [add $top $bank_sum]

foreach group {clock register logic} design_group {clock sequential combinational} {
  set group_w(banks,$group) 0.0
  foreach name [lrange $level_names 1 end] {
    set group_w(banks,$group) [expr {$group_w(banks,$group) + $group_w($name,$group)}]
  }
  set group_w(total,$group) [expr {$group_w(vrf_top,$group) + $group_w(banks,$group)}]
  set expected [lindex $group_power($design_group) 3]
  if {abs($group_w(total,$group) - $expected) > max(1e-9, 1e-3 * $expected)} {
    error [format "cells grouped as %s sum to %.6f mW, design_power gives %.6f mW" \
             $group [expr {1e3 * $group_w(total,$group)}] [expr {1e3 * $expected}]]
  }
}

# ----------------------------------------------------------------------------
# Share of the full load
# ----------------------------------------------------------------------------

set ratio_line "Full load: this load is the reference for the others."
if {$load ne "workload"} {
  if {![info exists ::env(POWER_FULL_LEVELS)] || $::env(POWER_FULL_LEVELS) eq ""
      || ![info exists ::env(POWER_LIMIT_PCT)] || $::env(POWER_LIMIT_PCT) eq ""} {
    set ratio_line "No limit is set for load $load, so no share of the full load is given."
  } else {
    set full_w ""
    set stream [open $::env(POWER_FULL_LEVELS) r]
    foreach line [split [read $stream] "\n"] {
      if {[regexp {^cells\t} $line]} {
        set full_w [lindex [split $line "\t"] 4]
      }
    }
    close $stream
    if {$full_w eq "" || $full_w <= 0.0} {
      error "no standard-cell total in $::env(POWER_FULL_LEVELS)"
    }
    set ratio [expr {100.0 * [lindex $cells 3] / $full_w}]
    set limit $::env(POWER_LIMIT_PCT)
    set ratio_line [format "Load %s: %.3f mW of standard cells is %.2f%% of the full load's %.3f mW, limit %s%%, %s." \
                      $load [expr {1e3 * [lindex $cells 3]}] $ratio [expr {1e3 * $full_w}] $limit \
                      [expr {$ratio <= $limit ? "pass" : "FAIL"}]]
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set cells_w [lindex $cells 3]
set report [open $out/power.rpt w]
puts $report "Standard-cell power, load $load, typical corner (TT 0.70 V 25 C)"
puts $report ""
puts $report [format "Netlists          %s, %s" $::env(POWER_TOP_NETLIST) $::env(POWER_BANK_NETLIST)]
puts $report [format "Parasitics        %s, %s (each bank copy)" $::env(POWER_TOP_SPEF) $::env(POWER_BANK_SPEF)]
puts $report [format "Activity          %s, scope %s" $saif $::env(POWER_SCOPE)]
puts $report [format "Window            %.1f ns" $window_ns]
puts $report [format "Annotated pins    %.2f%%" $share]
puts $report [format "Unextracted nets  %d of %d (%.2f%%)" $unextracted $net_count $unextracted_pct]
puts $report ""
puts $report [format "%-22s %9s %9s %9s %9s %7s" level internal switching leakage "total mW" share]
set rows [list vrf_top $top]
foreach bank $banks {
  lappend rows [get_full_name $bank] $level([get_full_name $bank])
}
lappend rows "banks together" $bank_sum "standard cells" $cells
foreach {name values} $rows {
  lassign $values internal switching leakage total
  puts $report [format "%-22s %s %s %s %s %6.2f%%" $name [mw $internal] [mw $switching] \
                  [mw $leakage] [mw $total] [expr {100.0 * $total / $cells_w}]]
}
puts $report ""
puts $report "Standard-cell power by group (mW). Clock tree is the clock buffers and clock gates."
puts $report ""
puts $report [format "%-22s %11s %9s %13s %9s" level "clock tree" registers combinational total]
set group_rows {}
foreach name $level_names {
  lappend group_rows $name $name
}
lappend group_rows banks "banks together" total "standard cells"
foreach {name label} $group_rows {
  set row_w [expr {$group_w($name,clock) + $group_w($name,register) + $group_w($name,logic)}]
  puts $report [format "%-22s %11s %9s %13s %9s" $label [mw $group_w($name,clock)] \
                  [mw $group_w($name,register)] [mw $group_w($name,logic)] [mw $row_w]]
}
puts $report ""
puts $report "SRAM macros, estimate (not in the tables above)"
puts $report ""
puts $report [format "  %d macros at %s mW each (estimate), %.3f mW in all, %.3f mW in each bank" \
                [llength $macros] [join [lsort -unique [dict values $estimates]] /] $sram_total_mw \
                [expr {$sram_total_mw / [llength $banks]}]]
puts $report [format "  Block with SRAMs  %.3f mW (estimate, standard cells and SRAMs)" \
                [expr {1e3 * $cells_w + $sram_total_mw}]]
puts $report ""
puts $report "Share of the full load (standard cells)"
puts $report ""
puts $report "  $ratio_line"
close $report

set table [open $out/levels.tsv w]
puts $table "# level\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tsram_count\tsram_mw"
puts $table "vrf_top\t[join $top \t]\t0\t0"
foreach bank $banks {
  set name [get_full_name $bank]
  puts $table "$name\t[join $level($name) \t]\t$sram_count($name)\t$sram_mw($name)"
}
puts $table "cells\t[join $cells \t]\t[llength $macros]\t$sram_total_mw"
puts $table "annotated_pct\t$share"
puts $table "window_ns\t$window_ns"
close $table

puts [format "power %s: standard cells %.3f mW, annotated %.2f%%, %d s" \
        $load [expr {1e3 * $cells_w}] $share [expr {[clock seconds] - $start}]]
