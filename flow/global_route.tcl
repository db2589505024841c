# Global routing and repair

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_report.tcl
load_checkpoint 6_cts
set_dont_use $dont_use_cells

# Route layers
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-[lindex [split $::env(ROUTE_LAYERS) -] end] 0.25

# Stop on overflow, with the congestion map kept for the layout viewer.
# Overflow inside a macro's outline is left to the detailed router: it
# lies on gcells that hold the macro's own pins, which the macro blocks.
# So are a few gcells in the open over by a track or two, up to the
# level's OVERFLOW_LIMIT. The slice kept 35 such gcells in one 7 x 13 um
# corner beside its north SRAM after 100 iterations, and the router's own
# check then counts every short.
proc check_overflow {report} {
  global build
  set limit $::env(OVERFLOW_LIMIT)
  if {![file exists $report] || [file size $report] == 0} {
    # An incremental route writes no report, even where it ends with
    # congestion (GRT-0115), so only the first route's count is known.
    puts "Overflow gcells: no congestion report in $report"
    return
  }
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    }
  }
  set file [open $report]
  set text [read $file]
  close $file
  set outside 0
  set inside 0
  foreach {all x0 y0 x1 y1} [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $text] {
    set in_macro 0
    foreach box $macros {
      lassign $box mx0 my0 mx1 my1
      if {$x0 < $mx1 && $x1 > $mx0 && $y0 < $my1 && $y1 > $my0} {
        set in_macro 1
      }
    }
    incr [expr {$in_macro ? "inside" : "outside"}]
  }
  puts "Overflow gcells: $outside in the open, $inside on macro pins (limit $limit in the open)"
  if {$outside > $limit || !($outside + $inside)} {
    write_checkpoint 7_1_grt_overflow
    error "Global routing overflows, see $report and $build/7_1_grt_overflow.odb"
  }
}

# Route globally, before the constraints are read. With clocks known the
# router updated slack in every maze-routing pass, and its first global
# route of the slice took 13 minutes where it takes 3 without.
pin_access
file delete -force $build/reports/7_congestion.rpt
global_route -congestion_iterations $::env(GRT_ITERATIONS) -allow_congestion -congestion_report_file $build/reports/7_congestion.rpt
check_overflow $build/reports/7_congestion.rpt
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_stage 7_1_grt_pre_repair

# The top's south stage registers, brought towards the slices' mean
# register arrival on the global route's clock wires, before the repairs
# below see the new clock (STAGE_BALANCE; flow/stage_balance.tcl). The
# tree stage's estimate did not survive the global route (trial T29g).
if {[info exists ::env(STAGE_BALANCE)] && $::env(STAGE_BALANCE)} {
  source $::env(FLOW_DIR)/stage_balance.tcl
  stage_balance::run [slice_sdc_value stage_offset] 6 40
  report_stage 7_1_grt_balanced
}

# Repair slew and fanout on global-route parasitics, then route the moved
# nets again
repair_design {*}$::env(REPAIR_DESIGN_ARGS)
global_route -start_incremental
detailed_placement
file delete -force $build/reports/7_congestion_repair_design.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/7_congestion_repair_design.rpt
check_overflow $build/reports/7_congestion_repair_design.rpt

# Timing repair runs on placement parasitics, inside an incremental route
# so that the router follows the new nets. Clock wires are estimated on the
# layer that the clock-tree stage used: with the platform's figure the
# slice's tree skewed by tens of ps more, and hold repair added 3,007
# buffers for misses that the tree stage had not seen. On global-route parasitics every
# hold buffer routed its nets again, and the slice's hold repair had not
# ended after 20 minutes. Started after the repair, the incremental route
# crashed in detailed placement on a net it did not know.
global_route -start_incremental
set_wire_rc -clock -layer $::env(CLOCK_RC_LAYER)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 8 -max_buffer_percent 40
set_dont_use $dont_use_cells
detailed_placement
file delete -force $build/reports/7_congestion_repair_timing.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/7_congestion_repair_timing.rpt
check_overflow $build/reports/7_congestion_repair_timing.rpt

# Setup again on global-route parasitics. Run 15 met setup on placement
# parasitics and missed it by 199.8 ps on the router's: the staging bank's
# read data leaves its pins on a detour that the placement estimate does
# not see. Setup repair makes few changes, which the router's parasitics
# follow. The order is the one of repair_design above: inside an open
# incremental route the estimate stops (EST-0005, run 16).
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -skip_gate_cloning

# Hold again on global-route parasitics, which see the routed clock. Run
# 18b repaired hold on placement parasitics only and missed it by 16.2 ps
# at FF once extracted (176 scan-in pins). On the router's parasitics the
# same layout read -30.8 ps, so a small margin suffices here: with 8 ps,
# a trial on run 18b's database added 2,740 buffers in 101 s.
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 4 -max_buffer_percent 40
set_dont_use $dont_use_cells
# The top repairs slew once more behind the hold buffers: in run T21 the
# flops that drive them over long nets, and the buffers' own inputs, made
# most of its 143 slew pins at SS (up to 521 ps against 320).
if {$::env(REPAIR_AFTER_HOLD)} {
  repair_design {*}$::env(REPAIR_DESIGN_ARGS)
}
global_route -start_incremental
detailed_placement
file delete -force $build/reports/7_congestion_repair_setup.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/7_congestion_repair_setup.rpt
check_overflow $build/reports/7_congestion_repair_setup.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_insertion
report_stage 7_1_grt
report_worst_slack -min
report_tns -min

# Repair antennas. The kit has no antenna rules, so this finds nothing
# unless the technology LEF changes.
set antenna_nets [check_antennas -report_file $build/reports/7_1_grt_antennas.rpt]
if {$antenna_nets} {
  repair_antennas -jumper_only -iterations 5 -ratio_margin 20
  check_placement -verbose
}
write_guides $build/7_route.guide
write_checkpoint 7_1_grt
