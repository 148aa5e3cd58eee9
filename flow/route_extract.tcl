# Extraction of a routed level for its route repair, in a session of its own

# Extraction rewrites the wires that it reads and drops the router's patches,
# so this session writes no database. Extracted in the repair's own session,
# the routed top came back to the detailed router with 1.4 million
# violations and broken nets.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route.spef
