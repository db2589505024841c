# Clock tree

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_report.tcl
load_checkpoint 5_place
read_constraints

# Estimate clock wires on M5 (19 ohm/um). The platform's figure of
# 51 ohm/um makes the builder buffer far more often than the router needs.
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Split every clock gate whose flops are more than 16 or lie more than
# 30 um apart (half perimeter) into copies, each with a compact group, and
# move the gates to ICGx4 in LVT. Each gate then drives its flops straight
# as a leaf of the tree. Left whole, the builder hung a subtree of two or
# three levels under every gate, and balancing them put 360 to 470 ps of
# insertion on the flops.
set gate_limit 16
set gate_span [ord::microns_to_dbu 30]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]

proc pin_position {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list $x $y]
}

# Halve a group across its longer side until it is small and compact
proc split_sinks {sinks limit span} {
  set xs [lmap entry $sinks {lindex $entry 1}]
  set ys [lmap entry $sinks {lindex $entry 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $limit && $width + $height <= $span || [llength $sinks] == 1} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_sinks [lrange $sorted $half end] $limit $span]]
}

set gates 0
set clones 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  $inst swapMaster $gate_master
  incr gates
  set gated [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[pin_position $iterm]]
    }
  }
  if {[llength [split_sinks $sinks $gate_limit $gate_span]] == 1} {
    continue
  }
  set chunks [split_sinks $sinks $gate_limit $gate_span]
  set number 0
  foreach chunk $chunks {
    set x 0
    set y 0
    foreach entry $chunk {
      set x [expr {$x + [lindex $entry 1]}]
      set y [expr {$y + [lindex $entry 2]}]
    }
    set x [expr {$x / [llength $chunk]}]
    set y [expr {$y / [llength $chunk]}]
    if {$number == 0} {
      $inst setLocation $x $y
      incr number
      continue
    }
    set clone [odb::dbInst_create $block $gate_master "[$inst getName]_clone$number"]
    foreach pin {CLK ENA SE} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$clone findITerm $pin] connect $net
      }
    }
    set net [odb::dbNet_create $block "[$gated getName]_clone$number"]
    [$clone findITerm GCLK] connect $net
    foreach entry $chunk {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr number
    incr clones
  }
}
global_connect
detailed_placement
puts "Clock gates: $gates on LVT, $clones copies added"

# Take the SRAM clock pins off the clock. The builder would put them on a
# macro tree of their own, which clocks the SRAMs well ahead of the flops
# that they talk to and costs hold buffers on every input.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_clocks [list $pin [[$pin getNet] getName]]
    $pin disconnect
  }
}
puts "SRAM clock pins held back: [llength $sram_clocks]"

# Build the tree on the clock port's net only. The gates are its sinks,
# and the nets behind them stay as they are.
set root_net [[$block findBTerm clk] getNet]
clock_tree_synthesis -clk_nets [$root_net getName] -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60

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

# Hang each SRAM on the nearest leaf of the ungated register tree, so that
# it is clocked with the flops around it
proc register_leaves {net} {
  set leaves {}
  set has_registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match CKINV* $master]} {
      # Dummy loads from the builder drive nothing
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend leaves {*}[register_leaves $output]
      }
    } elseif {[string match *DF* $master]} {
      set has_registers 1
    }
  }
  if {$has_registers} {
    lappend leaves $net
  }
  return $leaves
}

set leaves [register_leaves $root_net]
puts "Ungated register leaves: [llength $leaves]"
foreach entry $sram_clocks {
  lassign $entry pin old_net
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach net $leaves {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $net
        }
      }
    }
  }
  $pin connect $best
  puts [format "SRAM %s clock on %s, %.1f um from its driver" [[$pin getInst] getName] \
    [$best getName] [ord::dbu_to_microns $best_distance]]
}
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
# Inputs that go straight to a flop need 40 to 80 ps each against their
# budget of -10 ps from the mean arrival, so the delay cells are freed and
# the buffer limit raised.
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
write_checkpoint 6_cts
