# Top clock tree

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_report.tcl
source $::env(FLOW_DIR)/clock_tree.tcl
source $::env(FLOW_DIR)/stage_registers.tcl
load_checkpoint 5_place
read_constraints
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Clock nets of the top route on M6 and M7, where they cross nothing of the
# slices, and are estimated there
set_routing_layers -signal M2-M7 -clock M6-M7
set_wire_rc -clock -layer M6

# Mean register arrival inside the slice at each corner, from its own
# clock report
set slice_latency {}
set file [open $::env(SLICE_CLOCK)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^mean (\S+) ([0-9.]+)$} $line -> corner value]} {
    dict set slice_latency $corner $value
  }
}
close $file
if {![dict exists $slice_latency ss]} {
  error "No SS mean arrival in $::env(SLICE_CLOCK)"
}
puts [format "Slice mean register arrival: %.1f ps at SS" [dict get $slice_latency ss]]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Split the clock gates into compact groups on ICGx4
split_clock_gates 16 30 ICGx4_ASAP7_75t_L
centre_clock_gates 30.0

# Take the slices and the feedback SRAMs off the clock. The slices get
# their own branch of the trunk, and the SRAMs go on the register tree.
set slice_pins [hold_back_macro_clocks tru_slice]
set strip_top [microns [[[[lindex $slice_pins 0 0] getInst] getBBox] yMin]]
set sram_clocks [hold_back_macro_clocks fakeram*]
puts "Slice clock pins: [llength $slice_pins], SRAM clock pins: [llength $sram_clocks]"

proc add_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $output
}

# Build the register trees from the clock pins. Then lay the trunk from the
# corner pin east along the strip to its middle, where one buffer drives
# the register tree's roots. A BUFx16f drives 120 um of M6 in about
# 15 ps of wire delay at SS, so the trunk needs a buffer every 120 um.
set clk_net [[$block findBTerm clk] getNet]
set cfg_clk_net [[$block findBTerm cfg_clk] getNet]
# The gates cluster like flops: left to the builder's macro settings,
# four gates shared a leaf across up to 328 um, and the gates' tree took
# seven levels and 440 ps.
clock_tree_synthesis -clk_nets [list [$clk_net getName] [$cfg_clk_net getName]] -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
  -macro_clustering_size 30 -macro_clustering_max_diameter 60
# Give each wide leaf a buffer per compact group of its flops, before the
# slice branch (whose leaves are the slice pins) exists
set split_buffers [split_wide_leaves $clk_net 60 40]
split_wide_leaves $cfg_clk_net 60 40
detailed_placement {*}$::env(DPL_ARGS)
balance_buffers_by_estimate $split_buffers $clk_net 15.0 0.2
set root_pins {}
foreach iterm [$clk_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend root_pins $iterm
  }
}
set die [$block getDieArea]
set center_x [expr {[microns [$die xMax]] / 2}]
set center_y [expr {$strip_top / 2}]

lassign [[$block findBTerm clk] getFirstPinLocation] found pin_x pin_y
set x [microns $pin_x]
set trunk_master BUFx16f_ASAP7_75t_L
set index 0
set net [add_buffer clk_trunk_$index $trunk_master $x 1.0 $clk_net]
while {$center_x - $x > 120.0} {
  set x [expr {$x + 120.0}]
  incr index
  set net [add_buffer clk_trunk_$index $trunk_master $x 1.0 $net]
}
set registers [add_buffer clk_registers $trunk_master $center_x $center_y $net]
set root [$block findInst clk_registers]
foreach iterm $root_pins {
  $iterm disconnect
  $iterm connect $registers
}
puts [format "Trunk: %d buffers from the pin to the middle of the strip at (%.1f, %.1f)" \
  [expr {$index + 1}] $center_x $center_y]

# The slice branch leaves the trunk's end beside the root and splits in
# two, then in two again, so that every slice pin sees the same buffers
# and the same wire. The slice pins lie at the middle of each slice's
# south edge, symmetric about the block's middle.
set slice_xs {}
foreach entry $slice_pins {
  lassign [[lindex $entry 0] getAvgXY] found pin_x pin_y
  lappend slice_xs [microns $pin_x]
}
set slice_y [expr {[microns $pin_y] - 6.0}]
# Put the branch's root on the line of the two branch buffers. From the
# strip's middle its west leg was routed as an M2 to M4 staircase through
# the crowded centre, and slices 0 and 1 were clocked 44 ps after slices 2
# and 3 (run T20).
set slice_root [add_buffer clk_slices $trunk_master $center_x $slice_y $net]
set sorted [lsort -real -index 0 [lmap x $slice_xs entry $slice_pins {list $x $entry}]]
foreach side {west east} pair [list [lrange $sorted 0 1] [lrange $sorted 2 3]] {
  set middle [expr {([lindex $pair 0 0] + [lindex $pair 1 0]) / 2}]
  set branch [add_buffer clk_slices_$side $trunk_master $middle $slice_y $slice_root]
  foreach item $pair {
    [lindex $item 1 0] connect $branch
  }
}
detailed_placement {*}$::env(DPL_ARGS)

# Hang each SRAM on the net of the register tree, near it, that clocks it
# closest to the registers' mean arrival
set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [::clock_arrival::measure clk] name pins means
hang_by_arrival $sram_clocks [tree_nets $registers] [expr {1e12 * [dict get $means ss]}]
estimate_parasitics -placement
repair_clock_nets
detailed_placement {*}$::env(DPL_ARGS)

# Balance the gates' tree against the flops' tree
balance_roots $root_pins

# Mean arrival at SS, in ps, at the slice pins and at the top's own
# registers on clk
proc branch_means {slice_pins} {
  estimate_parasitics -placement
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set top_times {}
  dict for {pin corners} $registers {
    lappend top_times [dict get $corners ss]
  }
  set slice_times {}
  foreach entry $slice_pins {
    set pin [get_pins [[[lindex $entry 0] getInst] getName]/clk]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    lappend slice_times [dict get $arrival clk ss]
  }
  set mean_slice [expr {1e12 * [tcl::mathop::+ {*}$slice_times] / [llength $slice_times]}]
  set mean_top [expr {1e12 * [tcl::mathop::+ {*}$top_times] / [llength $top_times]}]
  return [list $mean_slice $mean_top]
}

# Balance the top's registers against the slices' registers. A register
# under a slice must be clocked with the slice's own flops, which lie the
# slice's mean internal arrival behind its pin. Delay buffers go at the
# root of the branch that arrives early, one at a time, until the gap is
# under half a buffer's delay.
set_propagated_clock [all_clocks]
set target [dict get $slice_latency ss]
for {set round 0} {$round < 40} {incr round} {
  lassign [branch_means $slice_pins] slice_arrival top_arrival
  set gap [expr {$slice_arrival + $target - $top_arrival}]
  puts [format "Balance %2d: slice pins %.1f ps, top registers %.1f ps, gap %.1f ps" \
    $round $slice_arrival $top_arrival $gap]
  if {abs($gap) <= 13.0} {
    break
  }
  if {abs($gap) > 500.0} {
    error "The branches lie [format %.0f $gap] ps apart, more than a delay chain should mend"
  }
  set branch [expr {$gap > 0 ? $root : [$block findInst clk_slices]}]
  set name [expr {$gap > 0 ? "clk_registers" : "clk_slices"}]
  delay_input $branch ${name}_delay_$round
  detailed_placement {*}$::env(DPL_ARGS)
}
lassign [branch_means $slice_pins] slice_arrival top_arrival
puts [format "Balanced: slice pins %.1f ps, top registers %.1f ps, slice registers %.1f ps at SS" \
  $slice_arrival $top_arrival [expr {$slice_arrival + $target}]]

# Hang the SRAMs again at the registers' mean, which the balancing above
# moved: in run T21 feedback bank 1 was hung at 409 ps against a mean of
# 414, and after the balancing its clock came 110 ps ahead of the
# feedback writer's launch flops (setup -101.8 ps into its write data)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [::clock_arrival::measure clk] name pins means
set again {}
foreach entry $sram_clocks {
  set pin [lindex $entry 0]
  lappend again [list $pin [[$pin getNet] getName]]
  $pin disconnect
}
hang_by_arrival $again [tree_nets $registers] [expr {1e12 * [dict get $means ss]}]
estimate_parasitics -placement
repair_clock_nets
detailed_placement {*}$::env(DPL_ARGS)

# Report the top's south stage registers against the slices' mean arrival
# at SS and FF. The slice's hold budgets on its south ports hold only
# while those registers lie within the slice SDC's stage_offset of that
# mean (make flat-clock checks it on the layout). A trim of their leaves by
# this stage's estimate (commit 54fab79) took them from -63.0 to +87.9 ps
# to -19.6 to +33.8 ps at SS on run T28's placement, but on the global
# route's parasitics the same tree read -70.8 to +10.0 ps, 3,297 of 3,974
# beyond 20 ps, with 92 ps of skew between neighbouring scan registers
# (trial T29g, runs/top_t28.rst), so the trim is not run.
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M6
estimate_parasitics -placement
set stage_insts [stage_register_insts]
set stage_bound [slice_sdc_value stage_offset]
report_stage_offsets "Stage registers after the tree" $stage_insts $stage_bound

# Port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M6
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_insertion
report_stage 6_1_cts_pre_repair

# Setup at SS, then hold at SS and FF with 8 ps to spare. Delay cells are
# freed for hold only.
repair_timing -setup -repair_tns 100 -setup_margin 0
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 8 -max_buffer_percent 40
set_dont_use $dont_use_cells
detailed_placement {*}$::env(DPL_ARGS)
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

global_connect
check_supplies
report_insertion
report_stage_offsets "Stage registers at 6_cts" $stage_insts $stage_bound
report_stage 6_cts
report_worst_slack -min
report_tns -min
write_clock_means $build/reports/6_cts_clock.txt
write_checkpoint 6_cts
