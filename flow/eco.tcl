# Timing ECO on the routed database
#
# Setup and hold repair on extracted parasitics, then a detailed route of
# the nets that the repair touched. The global route's parasitics read
# setup and hold worse than the routed layout: this stage repairs what is
# left on the layout that sign-off reads.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_report.tcl
load_checkpoint 7_route
set_dont_use $dont_use_cells
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-[lindex [split $::env(ROUTE_LAYERS) -] end] 0.25
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

# Extract and annotate every corner. Extraction reorders every wire and
# drops the router's patches (run 19's routed DEF lost 68,631 of its
# 69,996 RECT statements), and the detailed router then found 901,589
# violations at 30% of its first pass. So copies of the wires are
# extracted, and the original wires go back on their nets.
proc extract_all {spef} {
  global platform corners
  set originals {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $wire detach
    [odb::dbWire_create $net] append $wire
    lappend originals $net $wire
  }
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach {net wire} $originals {
    odb::dbWire_destroy [$net getWire]
    $wire attach $net
  }
  if {[llength $corners] > 1} {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}

# Each instance's master and place, and each net's pins
proc snapshot {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state inst [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set state net [$net getName] \
      [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }
  return $state
}

extract_all $build/7_eco_before.spef
report_insertion
puts "Before the ECO:"
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
set before [snapshot]

# Nets on the router's markers. A marker that the router left after all
# its passes stays unless the net changes: such a net loses its
# non-default rule, and its wires go with the touched nets' below. In
# run 17 two of the three markers lay between the root clock net, whose
# rule asks for double spacing, and the slice pins on the tracks beside
# the clock pin.
proc marker_nets {report} {
  set names {}
  if {![file exists $report]} {
    return $names
  }
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*srcs:} $line]} {
      foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
        lappend names $name
      }
    }
  }
  close $file
  return [lsort -unique $names]
}
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {\\ ""} $name]]
  }
  return $net
}

# Repair on the extracted parasitics
global_route -start_incremental
set marked {}
foreach name [marker_nets $build/reports/7_route_drc.rpt] {
  set net [find_net $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getNonDefaultRule] ne "NULL"} {
    puts "ECO: net [$net getName] on a marker loses its non-default rule"
    $net setNonDefaultRule NULL
  }
  # reconnect a pin so that the incremental route takes the net again
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
  lappend marked [$net getName]
}
puts "ECO: [llength $marked] nets on the route's markers"

# A buffer on each scan output that its chain's last flop drives straight
# or shares with logic. The scan stage puts one there, and the slice's
# timing-driven global placement took all six out again (run 20c); after
# routing no placer runs.
proc buffer_bare_outputs {pattern master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set die [$block getDieArea]
  set margin [ord::microns_to_dbu 1.0]
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      continue
    }
    # the port alone moves to the buffer's output; the logic stays on
    # the driver's net
    set name "output_[regsub -all {\W} [$bterm getName] _]"
    set buffer [odb::dbInst_create $block $master $name]
    set port_net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm Y] connect $port_net
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$die xMin] + $margin), [$die xMax] - $margin)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$die yMin] + $margin), [$die yMax] - $margin)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
  }
  global_connect
  return $count
}
puts "ECO: [buffer_bare_outputs scan_out* BUFx4f_ASAP7_75t_SL] scan outputs buffered"

# Slew and capacitance first (run 20c: 4 slew pins at SS), then setup,
# then hold with the delay cells freed, which keeps the setup slack that
# is left. Hold inside a block reads 4 to 6 ps worse in flat timing than
# alone, so the hold margin is 8 ps.
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_gate_cloning
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin 8 -max_buffer_percent 10
set_dont_use $dont_use_cells

# A macro output whose loads lie far off: the resizer cannot buffer a
# macro's pin (RSZ-0075), and in run 18 staging bank 1's rd_out[204]
# crossed 125 um with 271 vias to its loads, 467 ps of wire at SS. Such a
# pin on a path that still misses setup gets a buffer just outside the
# macro's edge.
proc buffer_far_macro_outputs {limit} {
  set block [ord::get_db_block]
  set done [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    foreach pin [[$path_end path] pins] {
      set name [get_full_name $pin]
      if {![regexp {^(.*)/([^/]+)$} $name -> inst_name term_name]} {
        continue
      }
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || ![[$inst getMaster] isBlock] || [dict exists $done $name]} {
        continue
      }
      set iterm [$inst findITerm $term_name]
      if {$iterm eq "NULL" || [$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
        continue
      }
      dict set done $name 0
      set pin_box [$iterm getBBox]
      set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set far 0
      foreach load [[$iterm getNet] getITerms] {
        if {$load eq $iterm} {
          continue
        }
        set box [$load getBBox]
        set d [expr {abs([$box xMin] - $px) + abs([$box yMin] - $py)}]
        set far [expr {max($far, $d)}]
      }
      set far_um [ord::dbu_to_microns $far]
      if {$far_um <= $limit} {
        continue
      }
      # just outside the macro edge nearest the pin
      set mbox [$inst getBBox]
      set gap [ord::microns_to_dbu 1.0]
      set sides [list \
        [list [expr {$px - [$mbox xMin]}] [expr {[$mbox xMin] - $gap}] $py] \
        [list [expr {[$mbox xMax] - $px}] [expr {[$mbox xMax] + $gap}] $py] \
        [list [expr {$py - [$mbox yMin]}] $px [expr {[$mbox yMin] - $gap}]] \
        [list [expr {[$mbox yMax] - $py}] $px [expr {[$mbox yMax] + $gap}]]]
      lassign [lindex [lsort -integer -index 0 $sides] 0] - x y
      puts "ECO: buffer after $name, loads up to [format %.1f $far_um] um off"
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [get_nets -of_objects $pin] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_macro_buf
      dict set done $name 1
    }
  }
  return [llength [lsearch -all [dict values $done] 1]]
}
puts "ECO: [buffer_far_macro_outputs 40] macro outputs buffered"
detailed_placement
check_placement -verbose

# Destroy the wires of every net whose pins changed or whose cells were
# resized or moved, so that the router routes them again
set after [snapshot]
set touched {}
dict for {name now} [dict get $after net] {
  if {![dict exists $before net $name] || [dict get $before net $name] ne $now} {
    dict set touched $name 1
  }
}
set moved 0
dict for {name now} [dict get $after inst] {
  if {[dict exists $before inst $name] && [dict get $before inst $name] eq $now} {
    continue
  }
  incr moved
  set inst [[ord::get_db_block] findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name $marked {
  dict set touched $name 1
}
set destroyed 0
foreach name [dict keys $touched] {
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "ECO: $moved cells new, resized or moved; [dict size $touched] nets touched, $destroyed wires destroyed"

file delete -force $build/reports/7_congestion_eco.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/7_congestion_eco.rpt

# Route every signal net again along its guides. Around the kept wires of
# the untouched nets the router stopped on pins without an access point
# (DRT-1231) that cross the edge of one of its work tiles, some 20,000
# nets on run 19, and a route that stops leaves no net with its wire.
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

set markers 0
if {[file exists $build/reports/7_eco_drc.rpt]} {
  set file [open $build/reports/7_eco_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $file]]
  close $file
}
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
if {$markers || $antenna_nets} {
  error "The ECO's routing left $markers markers and $antenna_nets antenna nets"
}
if {![design_is_routed]} {
  error "Unrouted nets remain"
}
