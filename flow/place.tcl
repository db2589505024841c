# Placement repair and legalization

source $::env(FLOW_DIR)/common.tcl
load_checkpoint 5_1_gpl
read_constraints
estimate_parasitics -placement

# Slew, capacitance and fanout, then legalize before timing repair
repair_design
detailed_placement {*}$::env(DPL_ARGS)
estimate_parasitics -placement
report_stage 5_2_repair_design

# Setup at the slow corner
repair_timing -setup -sequence unbuffer,vt_swap,sizeup,swap,buffer,clone,split
detailed_placement {*}$::env(DPL_ARGS)
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

global_connect
check_supplies
report_stage 5_place
write_checkpoint 5_place
