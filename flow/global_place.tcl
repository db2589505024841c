# Global placement

source $::env(FLOW_DIR)/common.tcl
load_checkpoint 4_scan
read_constraints

# From the rough placement of the scan step, in the mode and at the target
# density that the level asks for
global_placement {*}$::env(GPL_ARGS) -skip_initial_place
estimate_parasitics -placement

report_stage 5_1_gpl
check_constrained $build/reports/5_1_gpl_unconstrained.rpt
global_connect
check_supplies
write_checkpoint 5_1_gpl
