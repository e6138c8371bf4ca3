# ----------------------------------------------------------------------------
# hold_buffers.tcl  Hold buffers of a level's database, with the paths that
#                   called them
# ----------------------------------------------------------------------------
#
# openroad -exit scripts/hold_buffers.tcl, with
#   HOLD_DB            database (a stage of the flow, or 6_final.odb)
#   HOLD_OUT           folder for the tables
#   HOLD_CORNER        slow or fast: one corner a session, as sign-off times
#   HOLD_LIBS          Liberty files of that corner, as the flow reads them
#   HOLD_SDC           functional constraints of the level
#   HOLD_SPEF          extracted parasitics of that corner (optional; without
#                      them the session estimates them from placement)
#   HOLD_REMOVE        1: take the hold buffers out first, so that the paths
#                      show the hold slack and skew before the repair
#   SET_RC_TCL         the platform's wire settings
#   HOLD_CLOCK_LAYER   layer whose resistance and capacitance the clock wires
#                      take in the estimate, as in the flow's clock tree stage
#
# The hold repair names its buffers hold<N>. For each of them the session
# writes, in buffers_CORNER.tsv, the cell that drives its chain (through other hold
# buffers) and every pin that the chain feeds, through single-input cells, to
# a register, clock gate, macro or port. flops_CORNER.tsv gives each
# register's clock gate, leaf net and earliest and latest clock arrival,
# macros_CORNER.tsv each macro's cell, and paths_CORNER.json the worst hold
# path to each pin that a chain feeds, as report_checks writes it (a gate of
# several inputs in through_CORNER_N.json, listed in through_CORNER.tsv).
# hold_buffers.py joins them.

set corner $::env(HOLD_CORNER)
foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]
set out   $::env(HOLD_OUT)
file mkdir $out

set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

# Names as the timer writes them
proc hb_name {name} {
  return [string map {\\ {}} $name]
}

proc hb_is_hold {inst} {
  return [string match hold* [$inst getName]]
}

proc hb_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc hb_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc hb_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc hb_kind {master} {
  if {[$master isBlock]} {
    return macro
  }
  if {[string match ICG* [$master getName]]} {
    return gate
  }
  if {[$master isSequential]} {
    return flop
  }
  return comb
}

# Pins fed by a net, through hold buffers and up to a depth of other
# single-input cells
proc hb_sinks {net depth} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [hb_kind [$inst getMaster]]
    set input [hb_input $inst]
    set inputs 0
    foreach each [$inst getITerms] {
      if {[$each isInputSignal]} {
        incr inputs
      }
    }
    if {$kind eq "comb" && $inputs == 1 && ($depth > 0 || [hb_is_hold $inst]) \
        && [set output [hb_output $inst]] ne {} && [$output getNet] ne "NULL"} {
      # Hold buffers further down the chain do not count against the depth.
      lappend sinks {*}[hb_sinks [$output getNet] [expr {[hb_is_hold $inst] ? $depth : $depth - 1}]]
    } else {
      lappend sinks [list $kind [hb_name [$inst getName]/[[$iterm getMTerm] getName]] [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend sinks [list port [$bterm getName] port]
  }
  return $sinks
}

# A register's clock gate: its clock net traced back through single-input
# cells to a clock gate, or to the port
proc hb_gate {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [hb_driver $net]
    if {$driver eq {}} {
      return port
    }
    set inst [$driver getInst]
    if {[hb_kind [$inst getMaster]] eq "gate"} {
      return [hb_name [$inst getName]]
    }
    set input [hb_input $inst]
    if {$input eq {} || [$input getNet] eq "NULL"} {
      return ?
    }
    set net [$input getNet]
  }
  return ?
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[hb_kind [$inst getMaster]] ne "flop"} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  lappend flops [list [hb_name [$inst getName]] [hb_gate [$clock getNet]] [hb_name [[$clock getNet] getName]]]
}

set file [open $out/macros_$corner.tsv w]
puts $file "instance\tcell"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $file "[hb_name [$inst getName]]\t[[$inst getMaster] getName]"
  }
}
close $file

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------
set holds {}
foreach inst [$block getInsts] {
  if {[hb_is_hold $inst]} {
    lappend holds $inst
  }
}
set file [open $out/buffers_$corner.tsv w]
puts $file "buffer\tcell\troot\troot_kind\tsink\tsink_kind\tsink_pin"
set endpoints [dict create]
foreach hold $holds {
  set net [[hb_input $hold] getNet]
  while 1 {
    set driver [hb_driver $net]
    if {$driver ne {} && [hb_is_hold [$driver getInst]]} {
      set net [[hb_input [$driver getInst]] getNet]
    } else {
      break
    }
  }
  if {$driver ne {}} {
    set root      [hb_name [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set root_kind [hb_kind [[$driver getInst] getMaster]]
  } elseif {[llength [$net getBTerms]]} {
    set root      [[lindex [$net getBTerms] 0] getName]
    set root_kind port
  } else {
    set root      -
    set root_kind none
  }
  set sinks [hb_sinks [[hb_output $hold] getNet] 8]
  if {![llength $sinks]} {
    error "hold buffer [$hold getName] feeds no pin"
  }
  foreach sink $sinks {
    lassign $sink kind name pin
    puts $file "[$hold getName]\t[[$hold getMaster] getName]\t$root\t$root_kind\t$name\t$kind\t$pin"
    dict set endpoints $name $kind
  }
}
close $file
utl::report "Hold buffers: [llength $holds] in [$block getName]"

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
if {[info exists ::env(HOLD_REMOVE)] && $::env(HOLD_REMOVE) eq "1"} {
  if {[llength $holds]} {
    # remove_buffers with no name strips every buffer: the list is not empty
    remove_buffers {*}[lmap hold $holds {$hold getName}]
  }
  set left 0
  foreach inst [$block getInsts] {
    if {[hb_is_hold $inst]} {
      incr left
    }
  }
  if {$left} {
    error "$left hold buffers were not removed"
  }
  utl::report "Hold buffers removed: [llength $holds]"
}

source $::env(SET_RC_TCL)
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
  if {[info exists ::env(HOLD_REMOVE)] && $::env(HOLD_REMOVE) eq "1"} {
    error "extracted parasitics do not fit a database whose hold buffers were removed"
  }
  read_spef $::env(HOLD_SPEF)
} else {
  if {[info exists ::env(HOLD_CLOCK_LAYER)] && $::env(HOLD_CLOCK_LAYER) ne ""} {
    set_wire_rc -clock -layer $::env(HOLD_CLOCK_LAYER)
  }
  estimate_parasitics -placement
}

# Clock arrival at each register, earliest (launch in a hold check) and
# latest (capture), rising edge
set rise [sta::parse_rise_fall_arg rise]
sta::worst_slack_cmd min
set file [open $out/flops_$corner.tsv w]
puts $file "flop\tgate\tleaf\tclock_early_ps\tclock_late_ps"
foreach flop $flops {
  lassign $flop name gate leaf
  set arrivals {}
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $name/CLK] vertices] 0] $rise $side]
    lappend arrivals [expr {$path eq "NULL" ? "-" : [format %.2f [expr {[$path arrival] * 1e12}]]}]
  }
  puts $file "$name\t$gate\t$leaf\t[join $arrivals \t]"
}
close $file

# Registers, gates, macros and ports end paths; a gate of several inputs that
# a chain feeds is passed through, and its worst path is written alone.
set pins    {}
set through {}
dict for {name kind} $endpoints {
  if {$kind eq "port"} {
    lappend pins {*}[get_ports $name]
  } elseif {$kind eq "comb"} {
    lappend through $name
  } else {
    lappend pins {*}[get_pins $name]
  }
}
set file [open $out/through_$corner.tsv w]
puts $file "index\tpin"
set index 0
foreach name $through {
  puts $file "$index\t$name"
  incr index
}
close $file
if {[llength $pins]} {
  report_checks -to $pins -path_delay min -group_path_count 1000000 \
    -endpoint_path_count 1 -format json > $out/paths_$corner.json
} else {
  set file [open $out/paths_$corner.json w]
  puts $file "{\"checks\": \[\]}"
  close $file
}
set index 0
foreach name $through {
  report_checks -through [get_pins $name] -path_delay min -format json \
    > $out/through_${corner}_$index.json
  incr index
}
utl::report "Hold paths: [llength $pins] ends and [llength $through] gate pins at $corner"
