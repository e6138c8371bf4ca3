# ----------------------------------------------------------------------------
# eco_extract.tcl  Parasitics of the routed top for its repair
# ----------------------------------------------------------------------------

read_db $::env(ECO_DB_IN)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF_OUT)
file delete $::env(DESIGN_NAME).totCap
