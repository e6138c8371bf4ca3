# ----------------------------------------------------------------------------
# summary.tcl  Power of the three loads and their ratios
# ----------------------------------------------------------------------------

lassign $argv power_dir idle_max_pct third_max_pct report_path

proc read_levels {path} {
  if {![file readable $path]} {
    error "missing $path"
  }
  set stream [open $path r]
  set levels [dict create banks_w 0.0]
  foreach line [split [string trim [read $stream]] "\n"] {
    set fields [split $line "\t"]
    switch -regexp -- [lindex $fields 0] {
      {^#}              {}
      {^vrf_top$}       { dict set levels top_w [lindex $fields 4] }
      {^u_bank[0-9]+$}  { dict set levels banks_w [expr {[dict get $levels banks_w] + [lindex $fields 4]}] }
      {^cells$}         { dict set levels cells_w [lindex $fields 4]
                          dict set levels srams [lindex $fields 5]
                          dict set levels sram_mw [lindex $fields 6] }
      {^annotated_pct$} { dict set levels annotated [lindex $fields 1] }
      {^window_ns$}     { dict set levels window [lindex $fields 1] }
      default           { error "unparsed line in $path: $line" }
    }
  }
  close $stream
  foreach key {top_w cells_w srams sram_mw annotated window} {
    if {![dict exists $levels $key]} {
      error "no $key in $path"
    }
  }
  return $levels
}

foreach load {workload third idle} {
  set levels($load) [read_levels [file join $power_dir $load levels.tsv]]
}
set full_w [dict get $levels(workload) cells_w]

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set lines {}
lappend lines "Standard-cell power at the typical corner (TT 0.70 V 25 C), from testbench activity over each"
lappend lines "run's measurement window. SRAM macros are counted apart. Each load's report names its netlists,"
lappend lines "parasitics and activity file."
lappend lines ""
lappend lines [format "%-9s %9s %10s %9s %9s %9s %8s %8s  %s" \
                 load window_ns annotated top_mW banks_mW cells_mW ratio limit verdict]

set failed 0
foreach load {workload third idle} limit [list "" $third_max_pct $idle_max_pct] {
  set values $levels($load)
  set cells_w [dict get $values cells_w]
  set ratio [expr {100.0 * $cells_w / $full_w}]
  if {$limit eq ""} {
    set verdict full
    set limit_text -
  } elseif {$ratio <= $limit} {
    set verdict pass
    set limit_text [format "%.1f%%" $limit]
  } else {
    set verdict FAIL
    set limit_text [format "%.1f%%" $limit]
    incr failed
  }
  lappend lines [format "%-9s %9.1f %9.2f%% %9.3f %9.3f %9.3f %7.2f%% %8s  %s" \
                   $load [dict get $values window] [dict get $values annotated] \
                   [expr {1e3 * [dict get $values top_w]}] [expr {1e3 * [dict get $values banks_w]}] \
                   [expr {1e3 * $cells_w}] $ratio $limit_text $verdict]
}

set sram_mw [dict get $levels(workload) sram_mw]
lappend lines ""
lappend lines [format "SRAM macros: %d, %.1f mW together (estimate)" [dict get $levels(workload) srams] $sram_mw]
lappend lines [format "Full load with SRAMs: %.3f mW" [expr {1e3 * $full_w + $sram_mw}]]
lappend lines ""
lappend lines [expr {$failed ? "POWER FAIL" : "POWER PASS"}]

set report [open $report_path w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
exit [expr {$failed ? 1 : 0}]
