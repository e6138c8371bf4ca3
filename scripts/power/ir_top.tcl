# ----------------------------------------------------------------------------
# ir_top.tcl  Static IR drop of the top grid, bumps to banks
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] activity.tcl]

set out    $::env(IR_OUT)
set supply $::env(POWER_SUPPLY_V)
set factor $::env(IR_LOAD_FACTOR)
set start  [clock seconds]
file mkdir $out

# Bank currents from the full load
set bank_mw [dict create]
set sram_mw 0.0
set stream [open $::env(IR_LEVELS) r]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^(u_bank[0-9]+)\t} $line]} {
    set fields [split $line "\t"]
    dict set bank_mw [lindex $fields 0] [expr {1e3 * [lindex $fields 4] + [lindex $fields 6]}]
    set sram_mw [expr {$sram_mw + [lindex $fields 6]}]
  }
}
close $stream
if {[dict size $bank_mw] != 8} {
  error "$::env(IR_LEVELS) gives [dict size $bank_mw] banks, expected 8"
}

foreach net {VDD VSS} {
  if {![file readable $::env(IR_SOURCES)/sources_$net.csv]} {
    error "no feed points for $net in $::env(IR_SOURCES)"
  }
}

# ----------------------------------------------------------------------------
# Design and activity
# ----------------------------------------------------------------------------

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_liberty $::env(IR_BANK_LIB)
read_db $::env(IR_DB)

# The solver accepts a feed point beside its rail without a warning and then
# leaves the rail unfed there, so every point is checked first.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach net {VDD VSS} {
  set boxes {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $::env(IR_LAYER)} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set stream [open $::env(IR_SOURCES)/sources_$net.csv r]
  set points 0
  foreach line [split [string trim [read $stream]] "\n"] {
    lassign [split $line ,] x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set hit 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set hit 1
        break
      }
    }
    if {!$hit} {
      error "feed point ($line) lies on no $::env(IR_LAYER) wire of $net"
    }
    incr points
  }
  close $stream
  set feed_points($net) $points
}

read_sdc $::env(POWER_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The platform gives M8 and M9 no resistance. These are the per-length
# values of the kit's extraction rules at minimum width.
set_layer_rc -layer M8 -resistance 8.44656e-03 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.89465e-03 -capacitance 1e-10

read_spef $::env(POWER_TOP_SPEF)
read_saif -scope $::env(POWER_SCOPE) $::env(IR_SAIF)
set share [check_annotation $::env(POWER_MIN_ANNOTATED) $out/top_unannotated.txt]

# ----------------------------------------------------------------------------
# Currents
# ----------------------------------------------------------------------------

set scene [sta::cmd_scene]
set top_w [lindex [sta::design_power $scene] 3]
foreach bank [dict keys $bank_mw] {
  set top_w [expr {$top_w - [lindex [sta::instance_power [get_cells $bank] $scene] 3]}]
  set_pdnsim_inst_power -inst $bank -power [expr {1e-3 * [dict get $bank_mw $bank]}]
}
set banks_w [expr {1e-3 * [tcl::mathop::+ {*}[dict values $bank_mw]]}]

# Bank outlines for the drop map, which shows each bank at its pin voltage
set outlines [open $out/top_banks.csv w]
puts $outlines "instance,x0_um,y0_um,x1_um,y1_um"
foreach bank [dict keys $bank_mw] {
  set box [[$block findInst $bank] getBBox]
  puts $outlines [format "%s,%.3f,%.3f,%.3f,%.3f" $bank [expr {[$box xMin] / double($dbu)}] \
                    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $outlines

# ----------------------------------------------------------------------------
# Solve each rail
# ----------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

set table [open $out/top.tsv w]
puts $table "# net\tworst_mv\tbank_pin_worst_mv\tworst_pct_at_factor\tfactor"
set worst_rows {}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $::env(IR_SOURCES)/sources_$net.csv \
    -voltage_file $out/top_voltage_$net.csv

  set worst 0.0
  set worst_at [list - - - -]
  set bank_worst 0.0
  set rows 0
  set stream [open $out/top_voltage_$net.csv r]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] instance terminal layer x y volts
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set worst_at [list $x $y $layer [expr {$instance eq "" ? "-" : "$instance/$terminal"}]]
    }
    if {[dict exists $bank_mw $instance]} {
      set bank_worst [expr {max($bank_worst, $drop)}]
    }
    incr rows
  }
  close $stream
  if {$rows == 0} {
    error "$out/top_voltage_$net.csv holds no node"
  }

  set pct [expr {100.0 * $factor * $worst / $supply}]
  puts $table [format "%s\t%.4f\t%.4f\t%.4f\t%s" $net [expr {1e3 * $worst}] [expr {1e3 * $bank_worst}] $pct $factor]
  lappend worst_rows "worst_$net\t[join [lmap field $worst_at {string map {\\ ""} $field}] \t]"
  puts [format "ir top %s: %.2f mV at full load, %.3f%% at %s times, %.2f mV at the bank pins" \
          $net [expr {1e3 * $worst}] $pct $factor [expr {1e3 * $bank_worst}]]
}
puts $table "top_cells_mw\t[expr {1e3 * $top_w}]"
puts $table "banks_mw\t[expr {1e3 * $banks_w}]"
puts $table "sram_mw\t$sram_mw"
puts $table [join $worst_rows "\n"]
puts $table "annotated_pct\t$share"
puts $table "database\t$::env(IR_DB)"
puts $table "feed_points\t$feed_points(VDD)\t$feed_points(VSS)"
close $table

puts [format "ir top: %.3f mW of top cells and %.3f mW of banks, %d s" \
        [expr {1e3 * $top_w}] [expr {1e3 * $banks_w}] [expr {[clock seconds] - $start}]]
