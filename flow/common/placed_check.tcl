# ----------------------------------------------------------------------------
# placed_check.tcl  Macro legality and supply connections after placement
# ----------------------------------------------------------------------------

read_db $::env(CHECK_DB)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set grid   [[ord::get_db_tech] getManufacturingGrid]
set faults {}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# A macro is legal when it is fixed, inside the core, on the manufacturing
# grid and clear of every other macro.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare $name [$other getName]] > 0} {
      continue
    }
    set box2 [$other getBBox]
    if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax]
        && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
      lappend faults "macros $name and [$other getName] overlap"
    }
  }
}

# Standard cells over macros or off their rows show as placement violations.
utl::teeStringBegin
check_placement -verbose
set placement [utl::teeStringEnd]
if {[regexp {\[ERROR} $placement]} {
  lappend faults "check_placement failed"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
# Every supply pin of every instance is on a supply net, and each supply net
# has block pins and wires.
set supplies {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supplies $net
    if {![llength [$net getBTerms]]} {
      lappend faults "supply [$net getName] has no pin"
    }
    if {![llength [$net getSWires]]} {
      lappend faults "supply [$net getName] has no wires"
    }
  }
}
if {[llength $supplies] < 2} {
  lappend faults "found [llength $supplies] supply nets"
}

set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
        incr floating
        if {$floating <= 10} {
          lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
      }
    }
  }
}

# Unconnected grid pieces and instances the grid does not reach
foreach net $supplies {
  if {[catch {check_power_grid -net [$net getName]} message]} {
    lappend faults "power grid of [$net getName]: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
utl::report "Placed check: [llength $macros] macros, [llength $supplies] supply nets, $floating floating supply pins"
foreach fault $faults {
  utl::report "  $fault"
}
if {[llength $faults]} {
  error "placed check: [llength $faults] faults"
}
