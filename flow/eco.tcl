# Timing ECO on the routed database
#
# Setup and hold repair on extracted parasitics, then a detailed route of
# the nets that the repair touched. The global route's parasitics read
# setup and hold worse than the routed layout: this stage repairs what is
# left on the layout that sign-off reads.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_report.tcl
source $::env(FLOW_DIR)/eco_lib.tcl
load_checkpoint 7_route
set_dont_use $dont_use_cells
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-[lindex [split $::env(ROUTE_LAYERS) -] end] 0.25
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

extract_all $build/7_eco_before.spef
report_insertion
puts "Before the ECO:"
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
set before [snapshot]

# Repair on the extracted parasitics
global_route -start_incremental
set marked [release_marker_nets $build/reports/7_route_drc.rpt]
puts "ECO: [llength $marked] nets on the route's markers"

puts "ECO: [buffer_bare_outputs scan_out* BUFx4f_ASAP7_75t_SL] scan outputs buffered"

# Slew and capacitance: repair_design sees the nets by wire-load model
# here (EST-0027; the extracted SPEF is no estimate of its own) and mended
# 2 of the 6 long nets that sign-off found over the slew limit in run 21.
# The drivers that still drive a pin over the limit on the extracted
# parasitics then take a stronger size; a resize keeps every net's
# extracted wires, so the SPEF stays valid.
repair_design
puts "ECO: [buffer_slow_wires 30.0 BUFx4f_ASAP7_75t_R] long wires buffered"
upsize_slew_drivers

# Then setup, then hold with the delay cells freed, which keeps the setup
# slack that is left. Run 21's route and extraction took 10 ps of the
# setup slack that a 5 ps margin left (+5.3 to -4.8 ps) and 4 ps of an 8
# ps hold margin (+4.0 ps at FF), with 1,379 hold buffers that brought
# utilization from 55.19% to 56.12%. So setup keeps 15 ps and hold 5 ps.
# Run 22 then signed off at +10.1 ps of setup and -1.8 ps of hold at FF.
# A hold margin of 8 ps (run 23) took 1,311 hold buffers against 315,
# mostly on scan inputs, and left setup at -45.5 ps and utilization at
# 56.3% after the route, so hold keeps 5 ps.
repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_gate_cloning
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
set_dont_use $dont_use_cells

puts "ECO: [buffer_far_macro_outputs 40] macro outputs buffered"
detailed_placement
check_placement -verbose

# Destroy the wires of every net whose pins changed or whose cells were
# resized or moved, so that the router routes them again
lassign [touched_nets $before [snapshot] $marked] touched moved
set destroyed [destroy_wires [dict keys $touched]]
puts "ECO: $moved cells new, resized or moved; [dict size $touched] nets touched, $destroyed wires destroyed"

file delete -force $build/reports/7_congestion_eco.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/7_congestion_eco.rpt

# No setup repair on the global route's parasitics follows here. In this
# process such an estimate reads no wire at all: after repair_design has
# run on the extracted parasitics inside the incremental route, every later
# estimate_parasitics -global_routing leaves the nets with their pin
# capacitance only (on slice run 28's route: wire capacitance 0.0 on clk,
# insertion 180.7 ps against 322.8 ps, setup +150.1 ps against -17.0 ps,
# the same after a full global route), and an estimate made before the
# extraction stops repair_design with EST-0104. Top run T30's -3,255 ps
# most likely came from that state (not shown on the top). What the route
# makes of the new nets is judged on its extraction by the local round
# that follows.

# Route every signal net again along its guides. Around the kept wires of
# the untouched nets the router stopped on pins without an access point
# (DRT-1231) that cross the edge of one of its work tiles, some 20,000
# nets on run 19, and a route that stops leaves no net with its wire.
# Routing the touched nets alone, with this full route as the fallback
# once the router stopped, was tried in runs 23 and 24: the router
# stopped on DRT-1231 both times, on flops that the stage had not
# touched. In run 23 it stopped before its first pass and the fallback
# routed clean; in run 24 it stopped inside its first optimisation pass,
# and the fallback's route came down from 22,466 violations to 3,042 by
# its 13th pass and stayed there until the stage was stopped at its
# 25th: the session's router state does not survive a stop.
set rerouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO: $rerouted wires destroyed for the route"
write_checkpoint 7_eco_grt
detailed_route -output_drc $build/reports/7_eco_drc.rpt -output_maze $build/reports/7_eco_maze.log \
  -droute_end_iter 30 -drc_report_iter_step 10 -verbose 1

set markers [count_markers $build/reports/7_eco_drc.rpt]
puts "Router markers: $markers"
set antenna_nets [check_antennas -report_file $build/reports/7_eco_antennas.rpt]
puts "Antenna violations: $antenna_nets"
global_connect
check_supplies
write_checkpoint 7_eco

extract_all $build/7_eco_after.spef
report_insertion
report_stage 7_eco
report_worst_slack -min
report_tns -min
# Leave router markers to the local round where one follows, since it
# routes their nets again; a round without a successor must end clean.
if {$markers && $::env(ECO_LOCAL_NEXT)} {
  puts "ECO: $markers markers left to the local round"
  set markers 0
}
if {$markers || $antenna_nets} {
  error "The ECO's routing left $markers markers and $antenna_nets antenna nets"
}
if {![design_is_routed]} {
  error "Unrouted nets remain"
}
