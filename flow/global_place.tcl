# Global placement

source $::env(FLOW_DIR)/common.tcl
load_checkpoint 4_scan
read_constraints

# From the rough placement of the scan step, timing-driven where the level asks
global_placement {*}$::env(GPL_ARGS) -skip_initial_place -density 0.65
estimate_parasitics -placement

report_stage 5_1_gpl
check_constrained $build/reports/5_1_gpl_unconstrained.rpt
global_connect
check_supplies
write_checkpoint 5_1_gpl
