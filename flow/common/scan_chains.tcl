# ----------------------------------------------------------------------------
# scan_chains.tcl  Scan chains stitched by clock gate and location
# ----------------------------------------------------------------------------

# SCAN_CHAINS lists the chains of each clock domain as CLOCK:INDEX,INDEX and
# chain c runs from port SCAN_IN_PORT[c] to SCAN_OUT_PORT[c]. ORFS sources a
# hook inside a procedure, so the settings that the procedures share are
# declared global.
global scan_block scan_dbu scan_in scan_out scan_max scan_buffer scan_exempt \
  scan_async scan_gates scan_first scan_clock_cache

set scan_block  [ord::get_db_block]
set scan_dbu    [$scan_block getDbUnitsPerMicron]
set scan_in     [expr {[info exists ::env(SCAN_IN_PORT)] ? $::env(SCAN_IN_PORT) : "scan_in"}]
set scan_out    [expr {[info exists ::env(SCAN_OUT_PORT)] ? $::env(SCAN_OUT_PORT) : "scan_out"}]
set scan_max    $::env(SCAN_MAX_LENGTH)
set scan_buffer [[ord::get_db] findMaster $::env(SCAN_BUFFER)]
set scan_exempt [expr {[info exists ::env(SCAN_EXEMPT)] ? $::env(SCAN_EXEMPT) : {}}]
set scan_async  [expr {[info exists ::env(SCAN_ASYNC_INPUTS)] ? $::env(SCAN_ASYNC_INPUTS) : {}}]
set scan_gates  [expr {[info exists ::env(SCAN_CLOCK_GATES)] ? $::env(SCAN_CLOCK_GATES) : "ICG*"}]
array unset scan_clock_cache

if {$scan_buffer eq "NULL"} {
  error "scan buffer $::env(SCAN_BUFFER) is not in the libraries"
}

# ----------------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------------
proc scan_matches {name globs} {
  foreach glob $globs {
    if {[string match $glob $name]} {
      return 1
    }
  }
  return 0
}

proc scan_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return [list none {}]
}

# Single-input cells (buffers, inverters, delay cells) are passed through.
proc scan_through {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1 && ![[$inst getMaster] isSequential]} {
    return [lindex $inputs 0]
  }
  return {}
}

# A clock net is traced back through buffers and clock gates to its port.
proc scan_clock_of {net} {
  global scan_gates scan_clock_cache
  set key [$net getName]
  if {[info exists scan_clock_cache($key)]} {
    return $scan_clock_cache($key)
  }
  set start $net
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [scan_driver $net] kind driver
    if {$kind eq "port"} {
      set scan_clock_cache($key) $driver
      return $driver
    }
    if {$kind eq "none"} {
      error "clock net [$start getName] has no driver"
    }
    set inst [$driver getInst]
    if {[scan_matches [[$inst getMaster] getName] $scan_gates]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[set input [scan_through $inst]] ne {}} {
      set net [$input getNet]
    } else {
      error "clock net [$start getName] is driven by [$inst getName] ([[$inst getMaster] getName])"
    }
    if {$net eq "NULL"} {
      error "clock net [$start getName] ends on an open pin of [$inst getName]"
    }
  }
  error "clock net [$start getName] does not reach a port"
}

proc scan_flop_clock {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "flop [$inst getName] has no clock"
  }
  return [scan_clock_of [$iterm getNet]]
}

# A first synchronizer stage takes its D from an asynchronous input or from
# a flop of another clock.
proc scan_is_first_stage {inst clock} {
  global scan_async
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    lassign [scan_driver $net] kind driver
    if {$kind eq "port"} {
      return [scan_matches $driver $scan_async]
    }
    if {$kind eq "none"} {
      return 0
    }
    set source [$driver getInst]
    if {[[$source getMaster] isSequential] && ![[$source getMaster] isBlock]} {
      return [expr {[scan_flop_clock $source] ne $clock}]
    }
    set input [scan_through $source]
    if {$input eq {}} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc scan_center {inst} {
  global scan_dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $scan_dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $scan_dbu}]]
}

proc scan_port_center {name} {
  global scan_block scan_dbu
  set bterm [$scan_block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan port $name does not exist"
  }
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $scan_dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $scan_dbu}]]
}

# ----------------------------------------------------------------------------
# Flops by clock domain
# ----------------------------------------------------------------------------
set scan_domains [dict create]
set scan_first   [dict create]
set scan_left    0
foreach inst [$scan_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [$master findMTerm SI] eq "NULL"} {
    continue
  }
  if {[scan_matches [$inst getName] $scan_exempt]} {
    incr scan_left
    continue
  }
  set clock [scan_flop_clock $inst]
  dict lappend scan_domains $clock $inst
  if {[scan_is_first_stage $inst $clock]} {
    dict set scan_first [$inst getName] 1
  }
}

set scan_chains [dict create]
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock indices
  dict set scan_chains $clock [split $indices ,]
}
foreach clock [dict keys $scan_domains] {
  if {![dict exists $scan_chains $clock]} {
    error "[llength [dict get $scan_domains $clock]] scan flops on clock $clock have no chain"
  }
}
foreach clock [dict keys $scan_chains] {
  if {![dict exists $scan_domains $clock]} {
    error "chains [dict get $scan_chains $clock] are given for clock $clock, which clocks no scan flop"
  }
}

# ----------------------------------------------------------------------------
# Order by clock gate, then by location
# ----------------------------------------------------------------------------
# A hop between registers behind two different clock gates joins two trees of
# different insertion and calls for hold buffers (run record hold_1), so each
# chain passes from one gate's registers to another's only once. The gates'
# groups are taken in the order of their centres along the domain's longer
# side, each group in a serpentine of bands from the corner nearest the
# previous register, and the sequence is cut into one piece a chain, with
# equal flop counts. A piece may end inside a group; the next piece then
# starts in it. Each piece runs from the end nearest its chain's scan input.

# The nearest clock gate ahead of a register, or the clock port
proc scan_gate_of {inst} {
  global scan_gates
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [scan_driver $net] kind driver
    if {$kind eq "port"} {
      return "port $driver"
    }
    if {$kind eq "none"} {
      error "clock net of [$inst getName] has no driver"
    }
    set source [$driver getInst]
    if {[scan_matches [[$source getMaster] getName] $scan_gates]} {
      return [$source getName]
    }
    set input [scan_through $source]
    if {$input eq {}} {
      error "clock of [$inst getName] is driven by [$source getName] ([[$source getMaster] getName])"
    }
    set net [$input getNet]
  }
  error "clock of [$inst getName] does not reach a gate or a port"
}

# Points {inst x y} in a serpentine of bands through their bounding box, along
# its longer side, from the corner nearest the point {x y}
proc scan_serpentine {points from} {
  if {[llength $points] <= 1} {
    return $points
  }
  set xs [lsort -real [lmap point $points {lindex $point 1}]]
  set ys [lsort -real [lmap point $points {lindex $point 2}]]
  set along  [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set across [expr {3 - $along}]
  set low_along   [lindex [expr {$along == 1 ? $xs : $ys}] 0]
  set high_along  [lindex [expr {$along == 1 ? $xs : $ys}] end]
  set low_across  [lindex [expr {$along == 1 ? $ys : $xs}] 0]
  set high_across [lindex [expr {$along == 1 ? $ys : $xs}] end]
  set span_along  [expr {max($high_along - $low_along, 1.0)}]
  set span_across [expr {max($high_across - $low_across, 1.0)}]

  # Bands about twice the mean flop spacing high
  set band  [expr {2.0 * sqrt($span_along * $span_across / [llength $points])}]
  set bands [expr {max(1, int(round($span_across / $band)))}]
  set band  [expr {$span_across / $bands}]
  set from_along  [lindex $from [expr {$along - 1}]]
  set from_across [lindex $from [expr {$across - 1}]]
  set from_high_across [expr {abs($from_across - $high_across) < abs($from_across - $low_across)}]
  set from_high_along  [expr {abs($from_along - $high_along) < abs($from_along - $low_along)}]

  set rows [dict create]
  foreach point $points {
    set offset [expr {$from_high_across ? $high_across - [lindex $point $across] : [lindex $point $across] - $low_across}]
    dict lappend rows [expr {min($bands - 1, int($offset / $band))}] $point
  }
  set order {}
  for {set row 0} {$row < $bands} {incr row} {
    if {![dict exists $rows $row]} {
      continue
    }
    set sorted [lsort -real -index $along [dict get $rows $row]]
    if {($row % 2 == 0) == $from_high_along} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
  }
  return $order
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc scan_order {flops chains} {
  global scan_in scan_max scan_first

  set count  [llength $flops]
  set strips [llength $chains]
  if {$count > $strips * $scan_max} {
    error "$count flops do not fit $strips chains of at most $scan_max"
  }
  if {$count < $strips} {
    error "$count flops cannot fill $strips chains"
  }

  # Groups by clock gate, and the domain's longer side
  set groups [dict create]
  set all {}
  foreach inst $flops {
    lassign [scan_center $inst] x y
    dict lappend groups [scan_gate_of $inst] [list $inst $x $y]
    lappend all [list $inst $x $y]
  }
  set xs [lsort -real [lmap point $all {lindex $point 1}]]
  set ys [lsort -real [lmap point $all {lindex $point 2}]]
  set along [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]

  # Chains in the order of their scan inputs along that side
  set ranked {}
  foreach chain $chains {
    lappend ranked [list $chain {*}[scan_port_center "$scan_in\[$chain\]"]]
  }
  set ranked [lsort -real -index $along $ranked]

  # Groups in the order of their centres, each in a serpentine
  set centres {}
  dict for {gate points} $groups {
    set sum 0.0
    foreach point $points {
      set sum [expr {$sum + [lindex $point $along]}]
    }
    lappend centres [list $gate [expr {$sum / [llength $points]}]]
  }
  set sequence {}
  set here [lrange [lindex $ranked 0] 1 2]
  foreach entry [lsort -real -index 1 [lsort -index 0 $centres]] {
    set ordered [scan_serpentine [dict get $groups [lindex $entry 0]] $here]
    lappend sequence {*}$ordered
    set here [lrange [lindex $ordered end] 1 2]
  }

  # One piece a chain
  set result [dict create]
  set begin 0
  for {set strip 0} {$strip < $strips} {incr strip} {
    set size [expr {$count / $strips + ($strip < $count % $strips ? 1 : 0)}]
    set piece [lrange $sequence $begin [expr {$begin + $size - 1}]]
    incr begin $size
    lassign [lindex $ranked $strip] chain port_x port_y
    set port [list $port_x $port_y]
    if {[scan_distance $port [lrange [lindex $piece end] 1 2]] < [scan_distance $port [lrange [lindex $piece 0] 1 2]]} {
      set piece [lreverse $piece]
    }
    set order [lmap point $piece {lindex $point 0}]

    # A chain must not end on a first synchronizer stage, so the nearest
    # flop before it that is not one moves to the end.
    set last [expr {[llength $order] - 1}]
    set index $last
    while {$index >= 0 && [dict exists $scan_first [[lindex $order $index] getName]]} {
      incr index -1
    }
    if {$index < 0} {
      error "chain $chain holds only first synchronizer stages"
    }
    if {$index != $last} {
      set moved [lindex $order $index]
      set order [lreplace $order $index $index]
      lappend order $moved
    }
    dict set result $chain $order
  }
  return $result
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
proc scan_output_net {inst} {
  global scan_block
  set iterm [$inst findITerm Q]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm QN]
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $scan_block "scan_[$inst getName]_out"]
    $iterm connect $net
  }
  return $net
}

# Port buffers sit at the pin and are legalized with the rest.
proc scan_port_buffer {name port} {
  global scan_block scan_buffer scan_dbu
  set buffer [odb::dbInst_create $scan_block $scan_buffer $name]
  lassign [scan_port_center $port] x y
  set core [$scan_block getCoreArea]
  set x [expr {min(max(int($x * $scan_dbu), [$core xMin]), [$core xMax] - [$scan_buffer getWidth])}]
  set y [expr {min(max(int($y * $scan_dbu), [$core yMin]), [$core yMax] - [$scan_buffer getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc scan_buffer_pins {buffer} {
  set input {}
  set output {}
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  return [list $input $output]
}

proc scan_stitch {chain order} {
  global scan_block scan_in scan_out

  # Scan input
  set port  "$scan_in\[$chain\]"
  set bterm [$scan_block findBTerm $port]
  set net   [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $scan_block $port]
    $bterm connect $net
  }
  set buffer [scan_port_buffer "scan_in_buffer_$chain" $port]
  lassign [scan_buffer_pins $buffer] input output
  $input connect $net
  set previous [odb::dbNet_create $scan_block "scan_in_${chain}_buffered"]
  $output connect $previous

  # Flops
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [scan_output_net $inst]
  }

  # Scan output, whose constant from the RTL is removed
  set port  "$scan_out\[$chain\]"
  set bterm [$scan_block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan port $port does not exist"
  }
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set loads 0
    set ties {}
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach tie $ties {
        set shared 0
        foreach iterm [$tie getITerms] {
          if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne $old && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            set shared 1
          }
        }
        if {!$shared} {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $old
    }
  }
  set net [odb::dbNet_create $scan_block $port]
  $bterm connect $net
  set buffer [scan_port_buffer "scan_out_buffer_$chain" $port]
  lassign [scan_buffer_pins $buffer] input output
  $input connect $previous
  $output connect $net
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
set scan_report {}
set scan_total  0
foreach clock [lsort [dict keys $scan_chains]] {
  set orders [scan_order [dict get $scan_domains $clock] [dict get $scan_chains $clock]]
  foreach chain [lsort -integer [dict keys $orders]] {
    set order [dict get $orders $chain]
    scan_stitch $chain $order

    set length 0.0
    set previous [scan_port_center "$scan_in\[$chain\]"]
    set gates [dict create]
    set crossings 0
    set last_gate {}
    foreach inst $order {
      set here [scan_center $inst]
      set length [expr {$length + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
      set previous $here
      set gate [scan_gate_of $inst]
      if {$last_gate ne {} && $gate ne $last_gate} {
        incr crossings
      }
      set last_gate $gate
      dict set gates $gate 1
    }
    incr scan_total [llength $order]
    lappend scan_report [list $chain $clock $order $length $crossings [dict size $gates]]
    utl::report [format "Scan chain %d on %s: %d flops, %.0f um, %d clock gates, %d crossings, %s to %s" $chain $clock \
      [llength $order] $length [dict size $gates] $crossings [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
}
utl::report "Scan chains: $scan_total flops stitched, $scan_left exempt, [dict size $scan_first] first synchronizer stages kept off chain ends"

if {[info exists ::env(REPORTS_DIR)]} {
  set file [open $::env(REPORTS_DIR)/scan_chains.rpt w]
  foreach entry $scan_report {
    lassign $entry chain clock order length crossings gates
    puts $file [format "chain %d clock %s flops %d wire_um %.0f gates %d crossings %d" $chain $clock \
      [llength $order] $length $gates $crossings]
    set position 0
    foreach inst $order {
      puts $file [format "  %d %s" $position [$inst getName]]
      incr position
    }
  }
  close $file
}
