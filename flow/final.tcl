# Fill and final views

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_report.tcl
# The routed database that the final stage starts from (FINAL_FROM):
# the ECO stage's, or the route's where the ECO does not run
load_checkpoint $::env(FINAL_FROM)
set ::clock_tree_built 1
read_constraints

# Fill every free site. Decaps are left out: their M1 can clash with the
# routed wires, while the plain fillers carry the rails only.
# The placer wants fillers of each threshold voltage that the rows hold.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_supplies
check_placement -verbose

# A net that bears an instance's name makes the written SPEF ambiguous:
# read back, OpenSTA missed the pins of the top's clock delay buffers,
# whose nets cts_tru.tcl names after them (STA-1652, run T19). Such nets
# take a suffix.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "Nets renamed apart from instances: $renamed"

# Check the routing as it is written
set antenna_nets [check_antennas -report_file $build/reports/8_antennas.rpt]
if {$antenna_nets} {
  error "$antenna_nets nets break antenna rules"
}
if {![design_is_routed]} {
  error "Unrouted nets remain"
}

# Write the views before extraction, which drops the router's patches
write_checkpoint 8_final
write_def $build/8_final.def
write_verilog -remove_cells $fillers $build/8_final.v

# Time the extracted layout at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_final.spef
if {[llength $corners] > 1} {
  foreach corner $corners {
    read_spef -corner $corner $build/8_final.spef
  }
} else {
  read_spef $build/8_final.spef
}
set_propagated_clock [all_clocks]
report_insertion
write_clock_means $build/reports/8_final_clock.txt
report_stage 8_final
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
