# ----------------------------------------------------------------------------
# clock_root.tcl  Root clock gate at the clock pin
# ----------------------------------------------------------------------------

# The root gate is fixed in the top row under the clk pin before global
# placement, so that its enable logic and the wake input gather around it
# and the tree starts at the bank's clock entry.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set gate {}
foreach inst [$block getInsts] {
  if {[string match *u_gate_root* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    lappend gate $inst
  }
}
if {[llength $gate] != 1} {
  error "expected one root clock gate, found [llength $gate]"
}

set pin [[$block findBTerm clk] getBBox]
set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]

# Top row of the core
set top {}
foreach row [$block getRows] {
  if {$top eq {} || [[$row getBBox] yMax] > [[$top getBBox] yMax]} {
    set top $row
  }
}
set row_box [$top getBBox]
set site    [[$top getSite] getWidth]
set width   [[$gate getMaster] getWidth]

# Taps already stand in the row, so the nearest free sites are taken.
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && $inst ne $gate} {
    set box [$inst getBBox]
    if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
}

set start [expr {[$row_box xMin] + round(double($pin_x - $width / 2 - [$row_box xMin]) / $site) * $site}]
set found {}
for {set step 0} {$step < 200 && $found eq {}} {incr step} {
  foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
    set clear 1
    foreach span $taken {
      if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      set found $x
      break
    }
  }
}
if {$found eq {}} {
  error "no free site for the root clock gate near the clk pin"
}

$gate setOrient [$top getOrient]
$gate setLocation $found [$row_box yMin]
$gate setPlacementStatus FIRM
utl::report [format "Root clock gate %s at (%.3f %.3f), clk pin at x %.3f" [$gate getName] \
  [expr {double($found) / $dbu}] [expr {double([$row_box yMin]) / $dbu}] [expr {double($pin_x) / $dbu}]]
