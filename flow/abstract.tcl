# Block abstract

source $::env(FLOW_DIR)/common.tcl
set checkpoint 5_place
if {[info exists ::env(CHECKPOINT)]} {
  set checkpoint $::env(CHECKPOINT)
}
set view_dir $build
if {[info exists ::env(VIEW_DIR)]} {
  set view_dir $::env(VIEW_DIR)
}
load_checkpoint $checkpoint

write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
