# DESIGN
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(ECO_DB)

# PARASITICS
# One extraction serves both corners, as in the flow's final step.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
