# Detailed routing

source $::env(FLOW_DIR)/common.tcl
load_checkpoint 7_1_grt
set_dont_use $dont_use_cells
if {![grt::have_routes]} {
  error "The global-route database holds no routes"
}

# Route in detail, for 30 passes. In run 17 three markers stood from the
# router's 14th pass on, and its stubborn-tile passes from the 46th on took
# about 20 minutes each.
detailed_route -output_drc $build/reports/7_route_drc.rpt -output_maze $build/reports/7_maze.log \
  -droute_end_iter 30 -drc_report_iter_step 10 -verbose 1

# Count the router's markers and antennas, and stop on an open net. Markers
# are printed and left to sign-off's routing check, which fails on each, so
# that the final stage and the GDS still follow for the whole sign-off
# run: run 18 kept three from the router's 14th pass on.
set markers 0
if {[file exists $build/reports/7_route_drc.rpt]} {
  set file [open $build/reports/7_route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts "Router markers: $markers"
set antenna_nets [check_antennas -report_file $build/reports/7_route_antennas.rpt]
puts "Antenna violations: $antenna_nets"
global_connect
check_supplies
write_checkpoint 7_route
if {$markers || $antenna_nets} {
  puts "Warning: routing left $markers markers and $antenna_nets antenna nets, see $build/reports/7_route_drc.rpt"
}
if {![design_is_routed]} {
  error "Unrouted nets remain"
}
report_design_area
