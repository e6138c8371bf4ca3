# ----------------------------------------------------------------------------
# outline.tcl  Scan swap and bank outline from the cell area
# ----------------------------------------------------------------------------

source $::env(VRF_ROOT)/flow/common/scan_swap.tcl

# ----------------------------------------------------------------------------
# Cell and macro area
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width  [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + ($width + $::env(MACRO_ROWS_HALO_X)) * ($height + $::env(MACRO_ROWS_HALO_Y))}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Height is a whole number of row pairs and width a whole number of 0.432 um
# steps (eight sites, nine M5 tracks), so that the top can place every copy on
# its own tracks. The core keeps one row pair from the die at the south and
# north and one step at the west and east. A rail on the grid's edge loses its
# vias in pdngen, and rails that reach the die edge become supply pins.
set margin_x  0.432
set margin_y  0.54
set core_area [expr {$cell_area / $::env(BANK_UTILIZATION) + $macro_area}]
set height    [expr {sqrt($core_area / $::env(BANK_ASPECT_RATIO))}]
set height    [expr {ceil($height / 0.54) * 0.54}]
set width     [expr {ceil($core_area / $height / 0.432) * 0.432}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$width + $margin_x}] [expr {$height + $margin_y}]]

utl::report [format "Outline: cells %.1f um2, macros with halo %.1f um2" $cell_area $macro_area]
utl::report [format "Outline: core %.3f x %.3f um, utilization %.3f of the free area" \
  $width $height [expr {$cell_area / ($width * $height - $macro_area)}]]
