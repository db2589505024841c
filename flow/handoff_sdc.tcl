# Hand-off constraints of one mode

source $::env(FLOW_DIR)/common.tcl
load_checkpoint 8_final
set mode $::env(MODE)
set view_dir $::env(VIEW_DIR)

# Read each corner's extracted parasitics
foreach corner $corners {
  set spef $view_dir/${level}_$corner.spef
  if {[llength $corners] > 1} {
    read_spef -corner $corner $spef
  } else {
    read_spef $spef
  }
}

# Read the mode's SDC with the tree built, so that the port budgets count
# from the registers' mean arrival on the final layout
set ::clock_tree_built 1
read_sdc [file rootname $sdc_file]_$mode.sdc

write_sdc -no_timestamp $view_dir/${level}_$mode.sdc
puts "Constraints: $view_dir/${level}_$mode.sdc"
