# ----------------------------------------------------------------------------
# scan_swap.tcl  Swap plain flops for their scan twins
# ----------------------------------------------------------------------------

# ASAP7 has no scan flop with Q or with an asynchronous reset, so only the
# DFFHQN family is swapped (SDFH has the same D, CLK and QN). SI is tied to the
# flop's own QN until the chains are stitched, which keeps every input driven
# without tie cells.

set block        [ord::get_db_block]
set scan_enable  [[$block findBTerm scan_en] getNet]
set exempt_globs [expr {[info exists ::env(SCAN_EXEMPT)] ? $::env(SCAN_EXEMPT) : {}}]

set swapped 0
set exempted {}
set unscanned {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$inst getName]

  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  if {[string match ICG* [$master getName]]} {
    continue
  }

  set is_exempt 0
  foreach glob $exempt_globs {
    if {[string match $glob $name]} {
      set is_exempt 1
    }
  }
  if {$is_exempt} {
    lappend exempted $name
    continue
  }

  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive flavor]} {
    lappend unscanned "$name ([$master getName])"
    continue
  }

  # Rebuild the instance on the scan master under the same name
  set twin   [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set data   [[$inst findITerm D] getNet]
  set clock  [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  [$scan findITerm D]   connect $data
  [$scan findITerm CLK] connect $clock
  [$scan findITerm QN]  connect $output
  [$scan findITerm SE]  connect $scan_enable
  [$scan findITerm SI]  connect $output
  incr swapped
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
utl::report "Scan swap: $swapped flops swapped, [llength $exempted] exempt"
foreach name $exempted {
  utl::report "  exempt $name"
}
if {[llength $unscanned]} {
  foreach name $unscanned {
    utl::report "  no scan twin: $name"
  }
  error "[llength $unscanned] flops have no scan twin and are not exempt"
}
