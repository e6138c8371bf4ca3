# ----------------------------------------------------------------------------
# ir_budget.tcl  IR drop of both levels against their shares
# ----------------------------------------------------------------------------

lassign $argv top_table bank_table top_limits bank_limits total_max_pct supply report_path map_path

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
  foreach key {VDD VSS worst_VDD worst_VSS} {
    if {![dict exists $rows $key]} {
      error "no $key row in $path"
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

set factor [lindex [dict get $top VDD] 3]
set sram_mw [lindex [dict get $top sram_mw] 0]
set banks_mw [lindex [dict get $top banks_mw] 0]
set top_cells_mw [lindex [dict get $top top_cells_mw] 0]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set lines {}
lappend lines [format "Static IR drop at %s times full-load power, typical corner, supply %.2f V." $factor $supply]
lappend lines ""
lassign [dict get $top feed_points] vdd_points vss_points
lappend lines [format "The top grid is fed at %d VDD and %d VSS feed points of the bump array, and each bank copy at its" \
                 $vdd_points $vss_points]
lappend lines "supply pins. Drop is linear in current, so each full-load solution is scaled by the factor."
lappend lines [format "The limit of %s%% per rail is shared as the top's %s%% and the bank's %s%% at full load, that is" \
                 $total_max_pct $top_max $bank_max]
lappend lines [format "%.3f%% and %.3f%% at this factor." [expr {$top_max * $factor}] [expr {$bank_max * $factor}]]
lappend lines ""
lappend lines [format "Top currents: bank copies %.3f mW, of which SRAMs %.1f mW (estimate), top cells %.3f mW." \
                 $banks_mw $sram_mw $top_cells_mw]
lappend lines [format "Bank currents: copy %s, cells %.3f mW, SRAMs %.1f mW (estimate)." \
                 [lindex [dict get $bank copy] 0] [lindex [dict get $bank cells_mw] 0] [lindex [dict get $bank sram_mw] 0]]
lappend lines [format "The SRAM estimate is %.0f%% of the current that the top grid carries, so every drop below rests on it" \
                 [expr {100.0 * $sram_mw / ($banks_mw + $top_cells_mw)}]]
lappend lines "and is marked est."
lappend lines "Databases: [lindex [dict get $top database] 0] and [lindex [dict get $bank database] 0]."
lappend lines ""
lappend lines "Drop by rail and level"
lappend lines ""
lappend lines [format "%-5s %-14s %9s %9s %9s %6s  %-8s %s" rail level full_mV drop share used verdict basis]

set failed 0
foreach net {VDD VSS} {
  lassign [dict get $top $net] top_mv bank_pin_mv top_pct
  lassign [dict get $bank $net] bank_mv bank_pct
  set sum_pct [expr {$top_pct + $bank_pct}]
  foreach {level full_mv pct limit} [list top $top_mv $top_pct [expr {$top_max * $factor}] \
                                           bank $bank_mv $bank_pct [expr {$bank_max * $factor}] \
                                           "top and bank" [expr {$top_mv + $bank_mv}] $sum_pct $total_max_pct] {
    set result [verdict $pct $limit]
    if {$result eq "FAIL"} {
      incr failed
    }
    lappend lines [format "%-5s %-14s %9.2f %8.3f%% %8.3f%% %5.0f%%  %-8s %s" $net $level $full_mv $pct $limit \
                     [expr {100.0 * $pct / $limit}] $result est.]
  }
}
lappend lines ""
lappend lines "Share is the level's part of the $total_max_pct% limit at this factor, and used is the drop over the share."
lappend lines ""
lappend lines "Worst node of each rail at full load"
lappend lines ""
lappend lines [format "%-5s %-5s %9s %10s %10s %-6s %s" rail level full_mV x_um y_um layer node]
foreach net {VDD VSS} {
  foreach level {top bank} {
    set table [expr {$level eq "top" ? $top : $bank}]
    lassign [dict get $table worst_$net] x y layer node
    lappend lines [format "%-5s %-5s %9.2f %10s %10s %-6s %s" $net $level [lindex [dict get $table $net] 0] \
                     $x $y $layer $node]
  }
}
lappend lines ""
lappend lines "Top coordinates are the top's, bank coordinates the bank's own (copy [lindex [dict get $bank copy] 0])."
lassign [dict get $bank cell_worst_mv] cell_vdd cell_vss
lappend lines [format "Inside the bank, the worst standard cell sees %.2f mV (VDD) and %.2f mV (VSS) at full load (est.)." \
                 $cell_vdd $cell_vss]
lappend lines "The top's worst node and the bank's worst node are added, although they need not lie under one another."
if {$map_path ne ""} {
  set scale_mv [expr {$factor * max([lindex [dict get $top VDD] 0], [lindex [dict get $top VSS] 0])}]
  lappend lines ""
  lappend lines [format "Drop map of the top: %s, VDD above and VSS below, at %s times full load (est.)." \
                   [file tail $map_path] $factor]
  lappend lines [format "Colour runs from dark blue at 0 mV through green and yellow to red at %.2f mV, the worst node" \
                   $scale_mv]
  lappend lines "of the worse rail. Each bank is drawn in its grey outline at the drop of its supply pins, a white"
  lappend lines "cross marks each rail's worst node, and the bar on the right is the scale."
}
lappend lines ""
lappend lines [expr {$failed ? "IR FAIL" : "IR PASS"}]

set report [open $report_path w]
puts $report [join $lines "\n"]
close $report
puts [join $lines "\n"]
exit [expr {$failed ? 1 : 0}]
