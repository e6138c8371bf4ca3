# ----------------------------------------------------------------------------
# check_gates.tcl  Compare clock gates in the netlist with the RTL
# ----------------------------------------------------------------------------

set file     [open $::env(OBJECTS_DIR)/clock_gates.txt]
set expected [string trim [read $file]]
close $file

set found 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr found
  }
}

utl::report "Clock gates: $found in the netlist, $expected in the RTL"
if {$found != $expected} {
  error "the netlist has $found clock gates and the RTL $expected"
}
