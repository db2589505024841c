# Block abstract

source $::env(FLOW_DIR)/common.tcl
load_checkpoint 5_place

write_abstract_lef -bloat_occupied_layers $build/$level.lef
