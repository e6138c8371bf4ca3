# ----------------------------------------------------------------------------
# outline.tcl  Scan swap and top outline from the bank size
# ----------------------------------------------------------------------------

source $::env(VRF_ROOT)/flow/common/scan_swap.tcl

# ----------------------------------------------------------------------------
# Bank outline
# ----------------------------------------------------------------------------
set bank [[ord::get_db] findMaster vrf_bank]
if {$bank eq "NULL"} {
  utl::error FLW 935 "outline.tcl: no vrf_bank master, is the bank LEF read?"
}
set bank_width  [ord::dbu_to_microns [$bank getWidth]]
set bank_height [ord::dbu_to_microns [$bank getHeight]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The core holds the port strip, four bank columns with three channels, and
# two bank rows around the spine. Banks sit flush with the core edges.
set core_width  [expr {$::env(STRIP_WIDTH) + 4 * $bank_width + 3 * $::env(CHANNEL_WIDTH)}]
set core_height [expr {2 * $bank_height + $::env(SPINE_HEIGHT)}]
set margin_x    $::env(TOP_MARGIN_X)
set margin_y    $::env(TOP_MARGIN_Y)

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" \
  [expr {2 * $margin_x + $core_width}] [expr {2 * $margin_y + $core_height}]]

utl::report [format "Outline: bank %.3f x %.3f um, die %s" $bank_width $bank_height $::env(DIE_AREA)]
