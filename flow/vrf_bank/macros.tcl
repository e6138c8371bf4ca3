# ----------------------------------------------------------------------------
# macros.tcl  SRAMs flush in the south corners
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set by_name {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set by_name [$inst getName] $inst
  }
}
if {[dict size $by_name] != 2} {
  error "expected two SRAMs in the bank, found [dict size $by_name]"
}
set srams {}
foreach name [lsort -dictionary [dict keys $by_name]] {
  lappend srams [dict get $by_name $name]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The macro pins lie on its west edge. SRAM 0 is mirrored in the south-west
# corner and SRAM 1 stays upright in the south-east corner, so both pin edges
# face the middle of the bank, away from the spine.
set west  [lindex $srams 0]
set east  [lindex $srams 1]
set south [expr {double([$core yMin]) / $dbu}]
set width [expr {double([[$east getMaster] getWidth]) / $dbu}]

place_macro -macro_name [$west getName] -orientation MY \
  -location [list [expr {double([$core xMin]) / $dbu}] $south]
place_macro -macro_name [$east getName] -orientation R0 \
  -location [list [expr {double([$core xMax]) / $dbu - $width}] $south]

foreach inst $srams {
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  utl::report [format "SRAM %s %s at (%.3f %.3f) (%.3f %.3f)" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
