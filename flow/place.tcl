# Placement repair and legalization

source $::env(FLOW_DIR)/common.tcl
load_checkpoint 5_1_gpl
read_constraints

# One tie cell beside each tied pin. Synthesis leaves one of each kind for
# the whole level, and timing sees no slew on a constant: at the top the
# tie-high net ran to every reset synchronizer at 709 ps (run T19).
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout TIELOx1_ASAP7_75t_L/L

estimate_parasitics -placement

# Slew, capacitance and fanout, then legalize before timing repair
repair_design {*}$::env(REPAIR_DESIGN_ARGS)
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
