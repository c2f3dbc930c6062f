# Parasitics of a routed level for the threshold swap before the final report
# Extraction drops the router's patches from the block it reads, so it runs
# in a session of its own that writes no database.
# PARASITICS_STAGE names another routed database of the same folder.
source $::env(SCRIPTS_DIR)/util.tcl
set stage [expr {[info exists ::env(PARASITICS_STAGE)] ? $::env(PARASITICS_STAGE) : "6_1_fill"}]
read_db $::env(RESULTS_DIR)/$stage.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$stage.spef
