# ----------------------------------------------------------------------------
# cts_finish.tcl  Bank clock tree, tree balance and repair
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1

proc um {value} { return [ord::microns_to_dbu $value] }

# Place a clock buffer centred at x y (um) on the input net, return its output net
proc add_buffer {name cell x y input} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set inst   [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {[um $x] - [$master getWidth] / 2}] [expr {[um $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# Latest rising arrival at a pin at one corner, in ps
proc pin_arrival {pin corner} {
  sta::worst_slack_cmd max
  set vertex  [lindex [[get_pins $pin] vertices] 0]
  set paths   [$vertex path_iterator rise max]
  set arrival ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) } [$path tag] -> path_corner] || $path_corner ne $corner} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {$arrival eq "" || $time > $arrival} {
      set arrival $time
    }
  }
  if {$arrival eq ""} {
    utl::error FLW 942 "cts_finish.tcl: no clock arrival at $pin at corner $corner"
  }
  return $arrival
}

set block [ord::get_db_block]
set corner slow
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Bank insertion delay
# ----------------------------------------------------------------------------

# The bank view gives the latency from its clk pin to its registers as the
# clk pin's min and max_clock_tree_path, and the tree is balanced to their
# mean. A view written before the bank had a tree carries the unbuffered
# net instead, so a value over half a period stops the flow unless
# BANK_CLOCK_LATENCY (ps) stands in for it.
set lib_file $::env(BANK_ABSTRACT)/vrf_bank_slow.lib
set handle [open $lib_file]
set text [read $handle]
close $handle
set start [string first {pin("clk")} $text]
set view_latency {}
foreach arc {min_clock_tree_path max_clock_tree_path} {
  set at [string first $arc $text $start]
  if {$start < 0 || $at < 0 || ![regexp -start $at {values\("([-0-9.eE+]+)"\)} $text -> value]} {
    utl::error FLW 943 "cts_finish.tcl: no $arc on clk in $lib_file"
  }
  lappend view_latency $value
}
set view_latency [expr {([lindex $view_latency 0] + [lindex $view_latency 1]) / 2.0}]
if {[info exists ::env(BANK_CLOCK_LATENCY)] && $::env(BANK_CLOCK_LATENCY) ne ""} {
  set bank_latency $::env(BANK_CLOCK_LATENCY)
  utl::warn FLW 944 [format "bank insertion delay %.1f ps given in place of the view's %.1f ps" $bank_latency $view_latency]
} elseif {$view_latency > 555} {
  utl::error FLW 945 [format "bank view insertion delay %.1f ps is over half a period: the view has no clock tree" $view_latency]
} else {
  set bank_latency $view_latency
}

# ----------------------------------------------------------------------------
# Bank tree
# ----------------------------------------------------------------------------

# An H-tree along the middle of the spine: one leaf buffer for each column
# between its two clock pins, one buffer for each pair of columns, and a
# centre buffer fed by repeaters from the clk port. Every bank then sees
# the same wire lengths.
set bank_net  [$block findNet bank_clk]
set clock_net [[$block findBTerm clk] getNet]
set pins {}
foreach iterm [$bank_net getITerms] {
  lassign [$iterm getAvgXY] found x y
  lappend pins [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $iterm]
}
set columns [lsort -real -unique [lmap pin $pins {format %.3f [lindex $pin 0]}]]
if {[llength $columns] != 4 || [llength $pins] != 8} {
  utl::error FLW 946 "cts_finish.tcl: expected 8 bank clock pins in 4 columns, found [llength $pins] in [llength $columns]"
}
set spine_y [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / 8.0}]

# The centre buffer drives 260 um of wire, the others at most 130 um.
set trunk_cell  BUFx16f_ASAP7_75t_L
set centre_cell BUFx24_ASAP7_75t_L
set leaf_cell   BUFx12f_ASAP7_75t_L
set pair_x0   [expr {([lindex $columns 0] + [lindex $columns 1]) / 2.0}]
set pair_x1   [expr {([lindex $columns 2] + [lindex $columns 3]) / 2.0}]
set centre_x  [expr {($pair_x0 + $pair_x1) / 2.0}]

# Root and repeaters, at most 100 um apart
set port_x   [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set steps    [expr {int(ceil(($centre_x - $port_x) / 100.0))}]
set net      $clock_net
for {set step 0} {$step < $steps} {incr step} {
  set x [expr {$port_x + 1.0 + $step * ($centre_x - $port_x) / $steps}]
  set net [add_buffer bank_clk_trunk_$step $trunk_cell $x $spine_y $net]
}
set centre [add_buffer bank_clk_centre $centre_cell $centre_x $spine_y $net]
set pair0  [add_buffer bank_clk_pair_0 $trunk_cell $pair_x0 $spine_y $centre]
set pair1  [add_buffer bank_clk_pair_1 $trunk_cell $pair_x1 $spine_y $centre]

# Leaves, each to the north and south bank of its column
for {set column 0} {$column < 4} {incr column} {
  set x    [lindex $columns $column]
  set leaf [add_buffer bank_clk_leaf_$column $leaf_cell $x $spine_y [expr {$column < 2 ? $pair0 : $pair1}]]
  foreach pin $pins {
    if {[format %.3f [lindex $pin 0]] eq $x} {
      set iterm [lindex $pin 2]
      $iterm disconnect
      $iterm connect $leaf
    }
  }
}
odb::dbNet_destroy $bank_net
global_connect
estimate_parasitics -placement
set tree_pins [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[string match bank_clk_* [$inst getName]] ? "[$inst getName]/A" : [continue]}}]]
foreach pin [concat $tree_pins [lsort -dictionary [lmap pin [get_pins u_bank*/clk] {get_full_name $pin}]]] {
  utl::info FLW 950 [format "bank tree %s: arrival %.1f ps, slew %.1f ps" $pin \
    [pin_arrival $pin $corner] [get_property [get_pins $pin] slew_max]]
}

# ----------------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------------

# The port delays count from the mean clock arrival of all registers, so a
# branch that is early loses setup on its input paths and a late one draws
# hold buffers onto them. The tree builder balances the branches behind the
# clock gates against the ungated registers on its own estimate. Each gate
# whose registers are early gets delay buffers ahead of its clock pin until
# they are within the tolerance of the ungated registers.

# Register clock pins below a net, through buffers and inverters. A clock
# gate stops the walk and is listed apart, and the banks are left out.
proc clock_sinks {net} {
  set registers {}
  set gates {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock]} {
        continue
      } elseif {[string match ICG* $master]} {
        lappend gates $inst
      } elseif {[[$inst getMaster] isSequential]} {
        lappend registers "[$inst getName]/[[$iterm getMTerm] getName]"
      } else {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return [list $registers $gates]
}

proc mean_arrival {pins corner} {
  set times [lmap pin $pins {pin_arrival $pin $corner}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

estimate_parasitics -placement
lassign [clock_sinks $clock_net] ungated gates
set gate_sinks [dict create]
foreach gate $gates {
  lassign [clock_sinks [[$gate findITerm GCLK] getNet]] registers nested
  if {[llength $nested]} {
    utl::error FLW 951 "cts_finish.tcl: clock gate [$gate getName] drives another clock gate"
  }
  if {[llength $registers]} {
    dict set gate_sinks [$gate getName] $registers
  }
}

proc gate_balance {gate_sinks ungated corner tolerance rounds} {
  set block [ord::get_db_block]
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set target [mean_arrival $ungated $corner]
    set early {}
    dict for {name registers} $gate_sinks {
      set gate_arrival [mean_arrival $registers $corner]
      utl::info FLW 952 [format "gate round %d: %s, %d registers at %.1f ps, ungated %.1f ps" \
        $round $name [llength $registers] $gate_arrival $target]
      if {$target - $gate_arrival > $tolerance} {
        lappend early $name
      }
    }
    if {![llength $early]} {
      return $added
    }
    foreach name $early {
      set pin [get_pins $name/CLK]
      lassign [[$block findInst $name] getLocation] x y
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name gate_balance_$added -net_name gate_balance_${added}_net
      incr added
    }
  }
  utl::error FLW 953 "cts_finish.tcl: gated branches not balanced after $rounds rounds"
}

proc gate_report {stage gate_sinks ungated corner} {
  estimate_parasitics -placement
  set line [format "%s: ungated %.1f ps" $stage [mean_arrival $ungated $corner]]
  dict for {name registers} $gate_sinks {
    append line [format ", %s %.1f" [lindex [split $name .] end-1] [mean_arrival $registers $corner]]
  }
  utl::info FLW 955 $line
}

set added [gate_balance $gate_sinks $ungated $corner 10.0 12]
utl::info FLW 954 "gated branches balanced with $added delay buffers"
detailed_placement

# ----------------------------------------------------------------------------
# Tree balance
# ----------------------------------------------------------------------------

# The top's clk registers, its aclk registers and the banks' own registers
# must see one latency. Each tree that is early gets buffers between the
# clk or aclk port and its first stage until it is within the tolerance.
proc bank_arrival {corner latency} {
  set times [lmap pin [get_pins u_bank*/clk] {pin_arrival [get_full_name $pin] $corner}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times] + $latency}]
}

proc tree_arrival {tree corner latency} {
  switch $tree {
    clk     { return [mean_clock_arrival clk $corner] }
    aclk    { return [mean_clock_arrival aclk $corner] }
    bank    { return [bank_arrival $corner $latency] }
  }
}

# Input pins of the first stage of each tree, on its port net
proc port_loads {port skip} {
  set loads {}
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[[$iterm getInst] getName] ni $skip} {
      lappend loads $iterm
    }
  }
  return $loads
}
set first(bank) [list [[$block findInst bank_clk_trunk_0] findITerm A]]
set first(clk)  [port_loads clk bank_clk_trunk_0]
set first(aclk) [port_loads aclk {}]

# The tolerance is a little over half a delay buffer, so that the trees do
# not step past each other.
set delay_cell BUFx2_ASAP7_75t_L
set tolerance  10.0
set stages     0
for {set round 0} {$round < 60} {incr round} {
  estimate_parasitics -placement
  foreach tree {clk aclk bank} {
    set arrival($tree) [tree_arrival $tree $corner $bank_latency]
  }
  set target [tcl::mathfunc::max $arrival(clk) $arrival(aclk) $arrival(bank)]
  utl::info FLW 947 [format "round %d: clk %.1f, aclk %.1f, bank %.1f (pins + %.1f) ps" \
    $round $arrival(clk) $arrival(aclk) $arrival(bank) $bank_latency]
  set late {}
  foreach tree {clk aclk bank} {
    if {$target - $arrival($tree) > $tolerance} {
      lappend late $tree
    }
  }
  if {![llength $late]} break

  # Each new buffer goes between the port net and the tree's first stage
  foreach tree $late {
    set port_net [[lindex $first($tree) 0] getNet]
    set loads    [lmap iterm $first($tree) {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    lassign [[[lindex $first($tree) 0] getInst] getLocation] x y
    set name ${tree}_balance_$stages
    insert_buffer -buffer_cell $delay_cell -net [$port_net getName] -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net
    set driver ""
    foreach iterm [[[lindex $first($tree) 0] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set first($tree) [list [$driver findITerm A]]
    incr stages
  }
}
if {$round == 60} {
  utl::error FLW 948 "cts_finish.tcl: trees not balanced after 60 rounds"
}
utl::info FLW 949 [format "trees balanced with %d delay buffers at %.1f ps" $stages $target]
global_connect
detailed_placement
gate_report "after tree balance" $gate_sinks $ungated $corner

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Port delays count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again before repair.
# With a stand-in bank latency the views' hold arcs are void, so only setup
# is repaired then.
# Hold buffers keep HOLD_SETUP_GUARD of setup slack on every path through
# them, so that they go on the short branch of an input rather than on a
# segment that it shares with a long path.
source $::env(TOP_SDC)
estimate_parasitics -placement
repair_timing_helper -setup
if {![info exists ::env(BANK_CLOCK_LATENCY)] || $::env(BANK_CLOCK_LATENCY) eq ""} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(HOLD_SETUP_GUARD) -verbose
}
detailed_placement
global_connect
gate_report "after repair" $gate_sinks $ungated $corner
report_clock_latency -include_internal_latency
