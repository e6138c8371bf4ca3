# ----------------------------------------------------------------------------
# eco.tcl  Flavour swaps on the routed bank
# ----------------------------------------------------------------------------

# The edge gate's enable comes from the broadcast valids through an OR tree
# and missed setup at SS by about 1 ps after routing. The SLVT flavour of the
# gate has the same outline and pins, so it is swapped in place and no wire
# changes.
set block [ord::get_db_block]
set swaps {
  u_gate_edge.u_icg ICGx1_ASAP7_75t_SL
}

foreach {name master_name} $swaps {
  set inst   [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "ECO swap $name to $master_name: instance or master not found"
  }
  set before [[$inst getMaster] getName]
  if {![$inst swapMaster $master]} {
    error "ECO swap $name to $master_name was refused"
  }
  utl::report "ECO: $name $before -> $master_name"
}

# Without density fill ORFS copies the routed database as this stage's
# result, so the edited one is written over that copy.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
