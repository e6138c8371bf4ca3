# ----------------------------------------------------------------------------
# floorplan.tcl  Bank rows, channels, regions and sensor keep-out
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set core  [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vrf_bank"} {
        lappend banks [$inst getName]
    }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 8} {
    utl::error FLW 933 "floorplan.tcl: expected 8 vrf_bank instances, found [llength $banks]"
}

set master      [[$block findInst [lindex $banks 0]] getMaster]
set bank_width  [ord::dbu_to_microns [$master getWidth]]
set bank_height [ord::dbu_to_microns [$master getHeight]]
set column_pitch [expr {$bank_width + $::env(CHANNEL_WIDTH)}]

# Column c holds u_bank<c> in the south row and u_bank<c+4> in the north
# row, column 0 beside the port strip. The north row is mirrored so that
# both rows have their pin edge on the spine.
for {set column 0} {$column < 4} {incr column} {
    set x [expr {$core_x0 + $::env(STRIP_WIDTH) + $column * $column_pitch}]
    place_macro -macro_name [lindex $banks $column] \
        -location [list $x $core_y0] -orientation R0
    place_macro -macro_name [lindex $banks [expr {$column + 4}]] \
        -location [list $x [expr {$core_y1 - $bank_height}]] -orientation MX
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

proc um {value} { return [ord::microns_to_dbu $value] }

# Split every row that crosses the rectangle, keeping the parts outside it
proc cut_rows {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
        set site    [$row getSite]
        set spacing [$row getSpacing]
        lassign [$row getOrigin] origin_x origin_y
        set name    [$row getName]
        set orient  [$row getOrient]
        set left_sites  [expr {($x0 - $origin_x) / $spacing}]
        set right_start [expr {$origin_x + (($x1 - $origin_x + $spacing - 1) / $spacing) * $spacing}]
        set right_sites [expr {([$box xMax] - $right_start) / $spacing}]
        odb::dbRow_destroy $row
        if {$left_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $left_sites $spacing
        }
        if {$right_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $right_start $origin_y $orient HORIZONTAL $right_sites $spacing
        }
    }
}

# The channels carry no logic and get no rows, so the placer keeps the
# repeaters on the spine where the nets run. The cut reaches into the
# spine by the row halo, or the tapcell step leaves stubs of rows there.
set halo_y $::env(MACRO_ROWS_HALO_Y)
for {set column 0} {$column < 3} {incr column} {
    set x0 [expr {$core_x0 + $::env(STRIP_WIDTH) + $column * $column_pitch + $bank_width}]
    set x1 [expr {$x0 + $::env(CHANNEL_WIDTH)}]
    cut_rows [um $x0] [um $core_y0] [um $x1] [um [expr {$core_y0 + $bank_height + $halo_y}]]
    cut_rows [um $x0] [um [expr {$core_y1 - $bank_height - $halo_y}]] [um $x1] [um $core_y1]
}

# ----------------------------------------------------------------------------
# Port strip and test corner
# ----------------------------------------------------------------------------

# Put the registers of the listed modules, clock gates included, in a region
proc add_region {name x0 y0 x1 y1 patterns} {
    set block  [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    if {$members == 0} {
        utl::error FLW 936 "floorplan.tcl: region $name has no registers"
    }
    utl::info FLW 937 "region $name: $members registers"
}

# The core interface registers sit in the east half of the west strip above
# its south end. Only registers join the region, and cells of no region are
# kept out of it, so the west half stays free for the port buffers and the
# repeaters that repair adds there.
set region_x0 [expr {$core_x0 + $::env(STRIP_WIDTH) / 2.0}]
set region_x1 [expr {$core_x0 + $::env(STRIP_WIDTH)}]
set region_y0 [expr {$core_y0 + $::env(TEST_CORNER_HEIGHT)}]
add_region port_strip $region_x0 $region_y0 $region_x1 $core_y1 {u_port.* u_merge.*}

# ----------------------------------------------------------------------------
# Sensor keep-out
# ----------------------------------------------------------------------------

# Over the channel between the third and fourth columns, against the north
# row, so that the south 40 um of the spine stay open beside it. No bank pin
# lies under it because the banks keep the ends of their pin edge free. It
# blocks every layer, the supply grid included, so that no bump lands on it.
set channel_mid [expr {$core_x0 + $::env(STRIP_WIDTH) + 2 * $column_pitch + $bank_width + $::env(CHANNEL_WIDTH) / 2.0}]
set keepout_x0  [expr {$channel_mid - $::env(KEEPOUT_SIZE) / 2.0}]
set keepout_x1  [expr {$channel_mid + $::env(KEEPOUT_SIZE) / 2.0}]
set keepout_y1  [expr {$core_y1 - $bank_height}]
set keepout_y0  [expr {$keepout_y1 - $::env(KEEPOUT_SIZE)}]

cut_rows [um $keepout_x0] [um $keepout_y0] [um $keepout_x1] [um $keepout_y1]
odb::dbBlockage_create $block [um $keepout_x0] [um $keepout_y0] [um $keepout_x1] [um $keepout_y1]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
        [um $keepout_x0] [um $keepout_y0] [um $keepout_x1] [um $keepout_y1]
}
utl::info FLW 934 [format "sensor keep-out %.3f %.3f %.3f %.3f" $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]
