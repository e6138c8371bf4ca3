# ----------------------------------------------------------------------------
# ir_bank.tcl  Static IR drop inside one bank, fed at its pins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] activity.tcl]

set out    $::env(IR_OUT)
set supply $::env(POWER_SUPPLY_V)
set factor $::env(IR_LOAD_FACTOR)
set start  [clock seconds]
file mkdir $out

# The copy with the most standard-cell power at full load
set copy ""
set copy_w 0.0
set stream [open $::env(IR_LEVELS) r]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^(u_bank[0-9]+)\t} $line -> name]} {
    set total_w [lindex [split $line "\t"] 4]
    if {$total_w > $copy_w} {
      set copy $name
      set copy_w $total_w
    }
  }
}
close $stream
if {$copy eq ""} {
  error "$::env(IR_LEVELS) gives no bank"
}
set estimates [macro_estimates $::env(POWER_MACRO_LIMITS)]

# ----------------------------------------------------------------------------
# Design and activity
# ----------------------------------------------------------------------------

foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(IR_DB)
read_sdc $::env(IR_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

read_spef $::env(POWER_BANK_SPEF)
read_saif -scope $::env(POWER_SCOPE)/$copy $::env(IR_SAIF)
set share [check_annotation $::env(POWER_MIN_ANNOTATED) $out/bank_unannotated.txt]

# ----------------------------------------------------------------------------
# Currents
# ----------------------------------------------------------------------------

# SRAMs draw their estimate in place of their Liberty power.
set sram_mw 0.0
set srams 0
set sram_names {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $estimates $master]} {
    lappend sram_names [string map {\\ ""} [$inst getName]]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {1e-3 * [dict get $estimates $master]}]
    set sram_mw [expr {$sram_mw + [dict get $estimates $master]}]
    incr srams
  }
}
if {$srams == 0} {
  error "no instance of [dict keys $estimates] in $::env(IR_DB)"
}

# ----------------------------------------------------------------------------
# Solve each rail
# ----------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

set table [open $out/bank.tsv w]
puts $table "# net\tworst_mv\tworst_pct_at_factor\tfactor"
set worst_rows {}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $out/bank_voltage_$net.csv

  set worst 0.0
  set worst_at [list - - - -]
  set cell_worst 0.0
  set rows 0
  set stream [open $out/bank_voltage_$net.csv r]
  gets $stream
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    lassign $fields instance terminal layer x y volts
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set worst_at [list $x $y $layer [expr {$instance eq "" ? "-" : "$instance/$terminal"}]]
    }
    if {[string map {\\ ""} [lindex $fields 0]] ni $sram_names} {
      set cell_worst [expr {max($cell_worst, $drop)}]
    }
    incr rows
  }
  close $stream
  if {$rows == 0} {
    error "$out/bank_voltage_$net.csv holds no node"
  }

  set pct [expr {100.0 * $factor * $worst / $supply}]
  set cell_mv($net) [expr {1e3 * $cell_worst}]
  puts $table [format "%s\t%.4f\t%.4f\t%s" $net [expr {1e3 * $worst}] $pct $factor]
  lappend worst_rows "worst_$net\t[join [lmap field $worst_at {string map {\\ ""} $field}] \t]"
  puts [format "ir bank %s: %.2f mV at full load, %.3f%% at %s times, %.2f mV at the worst standard cell" \
          $net [expr {1e3 * $worst}] $pct $factor $cell_mv($net)]
}
puts $table [format "cell_worst_mv\t%.4f\t%.4f" $cell_mv(VDD) $cell_mv(VSS)]
puts $table [join $worst_rows "\n"]
puts $table "copy\t$copy"
puts $table "cells_mw\t[expr {1e3 * $copy_w}]"
puts $table "sram_mw\t$sram_mw"
puts $table "annotated_pct\t$share"
puts $table "database\t$::env(IR_DB)"
close $table

puts [format "ir bank %s: %.3f mW of cells and %d SRAMs at %.1f mW, %d s" \
        $copy [expr {1e3 * $copy_w}] $srams $sram_mw [expr {[clock seconds] - $start}]]
