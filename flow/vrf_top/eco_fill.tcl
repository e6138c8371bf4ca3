# ----------------------------------------------------------------------------
# eco_fill.tcl  Fill cells on the repaired top
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB_IN)

filler_placement $::env(FILL_CELLS)
check_placement
report_design_area
write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
