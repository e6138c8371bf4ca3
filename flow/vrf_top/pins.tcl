# ----------------------------------------------------------------------------
# pins.tcl  Port pins on the west and south edges
# ----------------------------------------------------------------------------

proc bus_bits {name first last} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# Place the names in order along one edge, step um apart. A pin is 0.192 um
# long and its location is its centre.
proc place_edge {names edge layer step start} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set inset 0.096
    set position $start
    foreach name $names {
        if {[$block findBTerm $name] eq "NULL"} {
            utl::error FLW 931 "pins.tcl: port $name not found"
        }
        switch $edge {
            west  { place_pin -pin_name $name -layer $layer -pin_size {0.192 0.024} \
                        -location [list [expr {[ord::dbu_to_microns [$die xMin]] + $inset}] $position] -force_to_die_boundary }
            south { place_pin -pin_name $name -layer $layer -pin_size {0.024 0.192} \
                        -location [list $position [expr {[ord::dbu_to_microns [$die yMin]] + $inset}]] -force_to_die_boundary }
        }
        set position [expr {$position + $step}]
    }
}

# Mix two buses, count_a bits of a for every bit of b
proc interleave {a b count_a} {
    set mixed {}
    set index_b 0
    for {set index_a 0} {$index_a < [llength $a]} {incr index_a} {
        lappend mixed [lindex $a $index_a]
        if {$index_a % $count_a == $count_a - 1 && $index_b < [llength $b]} {
            lappend mixed [lindex $b $index_b]
            incr index_b
        }
    }
    return [concat $mixed [lrange $b $index_b end]]
}

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# West edge: core interface
# ----------------------------------------------------------------------------

# Listed from south to north. Read data and write data fill the two halves,
# and the requests, commands and status sit in the middle at the height of
# the spine, where their registers and the rf_ready logic are placed.
set south_data [interleave [bus_bits rd_data 192 383] [bus_bits wr_data 96 191] 2]
set north_data [interleave [bus_bits rd_data 0 191]   [bus_bits wr_data 0 95]   2]
set control [concat \
    [bus_bits wr_addr 0 20] [bus_bits wr_valid 0 2] \
    [bus_bits rd_addr 0 41] [bus_bits rd_valid 0 5] \
    rst_n clk \
    nest_open nest_commit nest_abort [bus_bits nest_level 0 2] \
    rf_ready rf_error [bus_bits rf_depth 0 2]]
set west_pins [concat $south_data $control [lreverse $north_data]]

# Five M4 tracks a pin, centred on the core height
set west_pitch 5
set m4_pitch   0.048
set west_span  [expr {([llength $west_pins] - 1) * $west_pitch * $m4_pitch}]
set core_mid_y [expr {([ord::dbu_to_microns [$core yMin]] + [ord::dbu_to_microns [$core yMax]]) / 2.0}]
set west_start [expr {0.012 + $m4_pitch * round(($core_mid_y - $west_span / 2.0 - 0.012) / $m4_pitch)}]
place_edge $west_pins west M4 [expr {$west_pitch * $m4_pitch}] $west_start

# ----------------------------------------------------------------------------
# South edge: AXI4-Lite and test pins
# ----------------------------------------------------------------------------

# Kept under the west strip, whose south end is left to the AXI slave and
# the BIST controller
set axi_pins [concat aclk aresetn \
    axi_awvalid axi_awready [bus_bits axi_awaddr 0 7] \
    axi_wvalid axi_wready [bus_bits axi_wdata 0 31] [bus_bits axi_wstrb 0 3] \
    axi_bvalid axi_bready [bus_bits axi_bresp 0 1] \
    axi_arvalid axi_arready [bus_bits axi_araddr 0 7] \
    axi_rvalid axi_rready [bus_bits axi_rdata 0 31] [bus_bits axi_rresp 0 1]]
set test_pins [concat test_mode scan_en bist_start bist_pass \
    [interleave [bus_bits scan_in 0 35] [bus_bits scan_out 0 35] 1]]
set south_pins [concat $axi_pins $test_pins]

# Three M5 tracks a pin, centred on the strip
set south_pitch 3
set m5_pitch    0.048
set strip_x0    [ord::dbu_to_microns [$core xMin]]
set strip_mid_x [expr {$strip_x0 + $::env(STRIP_WIDTH) / 2.0}]
set south_span  [expr {([llength $south_pins] - 1) * $south_pitch * $m5_pitch}]
set south_start [expr {0.012 + $m5_pitch * round(($strip_mid_x - $south_span / 2.0 - 0.012) / $m5_pitch)}]
place_edge $south_pins south M5 [expr {$south_pitch * $m5_pitch}] $south_start

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} {
        utl::error FLW 932 "pins.tcl: port [$bterm getName] has no place"
    }
}
