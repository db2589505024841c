# Clock tree

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_report.tcl
source $::env(FLOW_DIR)/clock_tree.tcl
load_checkpoint 5_place
read_constraints

# Estimate clock wires on M5 (19 ohm/um). The platform's figure of
# 51 ohm/um makes the builder buffer far more often than the router needs.
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Split the clock gates into compact groups on ICGx4. The builder then
# clusters the gates like flops: with its macro settings it shared a leaf
# among four gates up to 94 um apart and gave the gates five levels.
split_clock_gates 16 30 ICGx4_ASAP7_75t_L

# Take the SRAM clock pins off the clock. The builder would put them on a
# macro tree of their own, which clocks the SRAMs well ahead of the flops
# that they talk to and costs hold buffers on every input.
set sram_clocks [hold_back_macro_clocks fakeram*]
puts "SRAM clock pins held back: [llength $sram_clocks]"

# Build the tree on the clock port's net only. The gates are its sinks,
# and the nets behind them stay as they are.
set root_net [[$block findBTerm clk] getNet]
clock_tree_synthesis -clk_nets [$root_net getName] -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
  -macro_clustering_size 30 -macro_clustering_max_diameter 60

# Move the root buffer up to the pin. At the sinks' centre it left the
# port's driver a 75 um wire, 50 ps more than the root buffer takes to
# drive it.
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    set root_buffer [$iterm getInst]
  }
}
lassign [[$block findBTerm clk] getFirstPinLocation] found pin_x pin_y
$root_buffer setLocation $pin_x [expr {max($pin_y, [[$block getCoreArea] yMin])}]
puts "Root buffer [$root_buffer getName] moved to the clock pin"

# Balance the gates' tree against the flops' tree. The builder's delay
# buffers on the flops' root matched the flops to the gates' clock pins,
# which left the flops behind gates 29 ps later (run 20).
set root_pins {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend root_pins $iterm
  }
}
balance_roots $root_pins

# Give each wide leaf a buffer per compact group of its flops, and hang
# the buffers where their registers meet the mean arrival
set split_buffers [split_wide_leaves $root_net 60 40]
detailed_placement
balance_buffers $split_buffers $root_net

# Hang each SRAM on the net of the ungated tree, near it, that clocks it
# closest to the flops' mean arrival. On the nearest leaf the SRAMs in the
# west column were 45 to 58 um from their drivers and 31 ps late.
# Each SRAM's clock pin goes behind a buffer of its own first, so that
# its 25 fF loads no leaf of the gates.
set_propagated_clock [all_clocks]
set sram_clocks [buffer_macro_clocks $sram_clocks BUFx4f_ASAP7_75t_L]
estimate_parasitics -placement
lassign [::clock_arrival::measure clk] name pins means
hang_by_arrival $sram_clocks [tree_nets $root_net] [expr {1e12 * [dict get $means ss]}]
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_insertion
report_stage 6_1_cts_pre_repair

# Setup at SS, then hold at SS and FF. Every endpoint keeps 8 ps of hold
# beyond the library's, because the copies inside the top see a few ps less.
# Delay cells are freed for hold only.
repair_timing -setup -repair_tns 100 -setup_margin 0
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 8 -max_buffer_percent 40
set_dont_use $dont_use_cells
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

global_connect
check_supplies
report_insertion
report_stage 6_cts
report_worst_slack -min
report_tns -min
write_clock_means $build/reports/6_cts_clock.txt
write_checkpoint 6_cts
