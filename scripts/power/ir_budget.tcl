# ----------------------------------------------------------------------------
# ir_budget.tcl  IR drop of both levels against their shares
# ----------------------------------------------------------------------------

lassign $argv top_table bank_table top_limits bank_limits total_max_pct supply report_path

proc read_table {path} {
  if {![file readable $path]} {
    error "missing $path"
  }
  set stream [open $path r]
  set rows [dict create]
  foreach line [split [string trim [read $stream]] "\n"] {
    if {[string match "#*" $line]} {
      continue
    }
    set fields [split $line "\t"]
    dict set rows [lindex $fields 0] [lrange $fields 1 end]
  }
  close $stream
  foreach net {VDD VSS} {
    if {![dict exists $rows $net]} {
      error "no $net row in $path"
    }
  }
  return $rows
}

proc limit_of {path} {
  set stream [open $path r]
  set text [read $stream]
  close $stream
  if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $text -> value]} {
    error "no ir_drop_pct in $path"
  }
  return $value
}

set top [read_table $top_table]
set bank [read_table $bank_table]
set top_max [limit_of $top_limits]
set bank_max [limit_of $bank_limits]

proc verdict {value limit} {
  expr {$value <= $limit ? "pass" : "FAIL"}
}

set lines {}
lappend lines [format "Static IR drop at %s times full-load power, typical corner, supply %.2f V." \
                 [lindex [dict get $top VDD] 3] $supply]
lappend lines "Drop is linear in current, so each full-load solution is scaled by that factor."
lappend lines "Each level's share holds at full load, so its limit here is the share times the factor."
lappend lines [format "Top: bank currents %.3f mW, top cells %.3f mW. Bank: copy %s, cells %.3f mW, SRAMs %.1f mW." \
                 [lindex [dict get $top banks_mw] 0] [lindex [dict get $top top_cells_mw] 0] \
                 [lindex [dict get $bank copy] 0] [lindex [dict get $bank cells_mw] 0] \
                 [lindex [dict get $bank sram_mw] 0]]
lappend lines "Databases: [lindex [dict get $top database] 0] and [lindex [dict get $bank database] 0]."
lappend lines ""
lappend lines [format "%-5s %-14s %9s %9s %8s  %s" rail level full_mV drop limit verdict]

set failed 0
foreach net {VDD VSS} {
  lassign [dict get $top $net] top_mv bank_pin_mv top_pct factor
  lassign [dict get $bank $net] bank_mv bank_pct
  set sum_pct [expr {$top_pct + $bank_pct}]
  foreach {level full_mv pct limit} [list top $top_mv $top_pct [expr {$top_max * $factor}] \
                                           bank $bank_mv $bank_pct [expr {$bank_max * $factor}] \
                                           "top and bank" [expr {$top_mv + $bank_mv}] $sum_pct $total_max_pct] {
    set result [verdict $pct $limit]
    if {$result eq "FAIL"} {
      incr failed
    }
    lappend lines [format "%-5s %-14s %9.2f %8.3f%% %7.2f%%  %s" $net $level $full_mv $pct $limit $result]
  }
}
lappend lines ""
lassign [dict get $bank cell_worst_mv] cell_vdd cell_vss
lappend lines [format "Inside the bank, the worst standard cell sees %.2f mV (VDD) and %.2f mV (VSS) at full load." $cell_vdd $cell_vss]
lappend lines "The top's worst node and the bank's worst node are added, although they need not lie under one another."
lappend lines ""
lappend lines [expr {$failed ? "IR FAIL" : "IR PASS"}]

set report [open $report_path w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
exit [expr {$failed ? 1 : 0}]
