# Block timing view of one corner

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

# Functional mode without port drivers: write_timing_model would count the
# clock port's driving cell into every arc. A routed slice has its tree,
# so its port budgets count from the mean arrival and its wires are
# extracted.
set routed [expr {[[[[ord::get_db_block] findBTerm clk] getNet] getWire] ne "NULL"}]
set port_drivers 0
set ::clock_tree_built [expr {$checkpoint ne "5_place"}]

# The top's SDC sets its drivers without a switch, so set_driving_cell
# does nothing while this SDC is read.
rename set_driving_cell model_set_driving_cell
proc set_driving_cell {args} {}
read_sdc [file rootname $sdc_file]_func.sdc
rename set_driving_cell {}
rename model_set_driving_cell set_driving_cell

# Free scan_en, so that the view carries its setup and hold arcs to the scan
# enables and clock gate test enables for the top's shift mode. Held low, as
# the func SDC has it, the pin gets no arcs. Freeing it also raises the scan
# inputs' hold arcs by about 2 ps to their shift values, and leaves every
# functional arc as it was.
unset_case_analysis [get_ports scan_en]

source $platform/setRC.tcl
set corner [lindex $corners 0]
set spef_file $build/${checkpoint}_model_$corner.spef
if {[info exists ::env(MODEL_SPEF)]} {
  set spef_file $::env(MODEL_SPEF)
}
if {$routed} {
  # The extracted parasitics reach the timer only through a SPEF
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef_file
  read_spef $spef_file
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

write_timing_model -library_name ${level}_$corner -cell_name $level $view_dir/${level}_$corner.lib
