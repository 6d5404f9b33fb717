# Parasitics of the routed design for the ECO, in a session of its own
# extract_parasitics drops the router's patches from the wires in memory, so the
# session that extracts never writes the database.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)
