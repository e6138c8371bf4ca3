# ----------------------------------------------------------------------------
# hold_budget.tcl  How early the top delivers each bank input
# ----------------------------------------------------------------------------
#
# sta -exit scripts/hold_budget.tcl, with
#   BUDGET_CORNER     slow or fast, one corner a session
#   BUDGET_LIBS       Liberty files of that corner
#   BUDGET_TOP_V, BUDGET_TOP_SPEF, BUDGET_BANK_V, BUDGET_BANK_SPEF
#                     the final netlists and parasitics of both levels
#   BUDGET_SDC        the top's functional constraints as flat timing reads
#                     them (flat_func_CORNER.sdc, with the reference registers
#                     named)
#   BUDGET_OUT        table to write
#
# The top and its eight banks are timed flat with clocks propagated. For each
# bank input, the earliest data arrival at the cells that the input feeds
# inside the bank is compared with the earliest clock arrival at the bank's
# reference register: the bank register whose earliest clock arrival is
# nearest the mean of the bank's registers, as the bank's constraints count
# their port delays from the mean. The difference is the minimum input delay
# that the top delivers, which the bank's constraints may count on.

set corner $::env(BUDGET_CORNER)
set banks  {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}
foreach lib $::env(BUDGET_LIBS) {
  read_liberty $lib
}
read_verilog $::env(BUDGET_BANK_V)
read_verilog $::env(BUDGET_TOP_V)
link_design vrf_top
read_spef $::env(BUDGET_TOP_SPEF)
foreach bank $banks {
  read_spef -path $bank $::env(BUDGET_BANK_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(BUDGET_SDC)
set_propagated_clock [all_clocks]
sta::worst_slack_cmd min

set rise [sta::parse_rise_fall_arg rise]
set fall [sta::parse_rise_fall_arg fall]

proc earliest {pin rfs} {
  set best {}
  foreach vertex [$pin vertices] {
    foreach rf $rfs {
      set path [sta::vertex_worst_arrival_path_rf $vertex $rf min]
      if {$path ne "NULL"} {
        set time [expr {[$path arrival] * 1e12}]
        if {$best eq {} || $time < $best} {
          set best $time
        }
      }
    }
  }
  return $best
}

set out [open $::env(BUDGET_OUT) w]
puts $out "bank\tinput\tarrival_ps\treference\treference_clock_ps\tdelivered_ps"
set count 0
foreach bank $banks {
  # Reference register of the bank
  set clocks {}
  foreach pin [get_pins $bank/*/CLK] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[get_property $pin direction] ne "input" || [string match ICG* $cell]} {
      continue
    }
    set time [earliest $pin [list $rise]]
    if {$time ne {}} {
      lappend clocks [list [get_full_name $pin] $time]
    }
  }
  if {![llength $clocks]} {
    error "$bank: no register clock arrival"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap item $clocks {lindex $item 1}]] / [llength $clocks]}]
  lassign [lindex [lsort -real -index 0 [lmap item $clocks {
    list [expr {abs([lindex $item 1] - $mean)}] {*}$item
  }]] 0] offset reference reference_time

  foreach port [get_pins $bank/*] {
    set name [get_full_name $port]
    if {[get_property $port direction] ne "input" || [string match */clk $name]} {
      continue
    }
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      continue
    }
    set best {}
    foreach load [get_pins -quiet -of_objects $net] {
      if {[get_property $load is_hierarchical] || [get_property $load direction] ne "input"} {
        continue
      }
      set time [earliest $load [list $rise $fall]]
      if {$time ne {} && ($best eq {} || $time < $best)} {
        set best $time
      }
    }
    if {$best eq {}} {
      continue
    }
    puts $out [format "%s\t%s\t%.1f\t%s\t%.1f\t%.1f" $bank [string range $name [string length $bank/] end] \
      $best $reference $reference_time [expr {$best - $reference_time}]]
    incr count
  }
}
close $out
if {!$count} {
  error "no bank input was timed"
}
puts "hold budget $corner: $count bank inputs timed"
