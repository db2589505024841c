# Last repairs on the locally routed layout

# The local round repairs hold on nets that it has not routed yet, and in
# slice run 27 it left one register 14.4 um from the copy of its clock gate
# that drove it: clock slew 68.5 ps at TT and hold -1.5 ps at FF. This
# stage judges the routed layout on its extraction, moves a register over
# the clock slew limit to a nearer copy of its gate, and delays a hold
# endpoint still below the limit. Only the changed nets and their
# neighbours' are routed again, and a pin without access point (DRT-1231)
# is retried as in the local round.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_lib.tcl

set clock_slew_limit $::env(ECO_CLOCK_SLEW_PS)
set hold_limit $::env(ECO_FIX_HOLD_PS)
set delay_cell HB1xp67_ASAP7_75t_R

# Follow a net back through buffers to the net that a logic cell, a
# register, a gate or a port drives
proc root_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return $net
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|HB|CKBUF)} [$master getName]]} {
      return $net
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $net
    }
    set net [$input getNet]
  }
  error "ECO: buffer chain too deep at [$net getName]"
}

# A clock gate's function: the roots of its clock and enables
proc gate_key {inst} {
  set key {}
  foreach term {CLK ENA SE} {
    set net [[$inst findITerm $term] getNet]
    if {$net eq "NULL"} {
      lappend key none
    } else {
      lappend key [[root_net $net] getName]
    }
  }
  return $key
}

# Worst slew at a pin at one corner, in ps
proc pin_slew {pin corner} {
  array set keys [list -corner $corner]
  set scenes [sta::parse_scenes_or_all keys]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [$vertex slew_scenes_string $edge $scenes max 0 4]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# Registers over the clock slew limit at TT: move each to the nearest copy
# of its gate that stands nearer than its own
proc rehang_slow_clock_pins {limit} {
  set block [ord::get_db_block]
  set copies [dict create]
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      dict lappend copies [gate_key $inst] $inst
    }
  }
  set moved 0
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set slew [pin_slew $pin tt]
    if {$slew <= $limit} {
      continue
    }
    set inst [find_inst [get_full_name $cell]]
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    set gate ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set gate [$other getInst]
      }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      puts [format "ECO: %s clock slew %.1f ps at TT, not behind a clock gate; left" [get_full_name $pin] $slew]
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set best $gate
    set best_distance [gclk_distance $gate $x $y]
    foreach copy [dict get $copies [gate_key $gate]] {
      set distance [gclk_distance $copy $x $y]
      if {$distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
    if {$best eq $gate} {
      puts [format "ECO: %s clock slew %.1f ps at TT, no nearer copy of %s; left" \
        [get_full_name $pin] $slew [$gate getName]]
      continue
    }
    $iterm disconnect
    $iterm connect [[$best findITerm GCLK] getNet]
    puts [format "ECO: %s clock slew %.1f ps at TT: from %s (%.1f um) to %s (%.1f um)" \
      [get_full_name $pin] $slew [$gate getName] [gclk_distance $gate $x $y] [$best getName] $best_distance]
    incr moved
  }
  return $moved
}

proc gclk_distance {gate x y} {
  lassign [[$gate findITerm GCLK] getAvgXY] found gx gy
  return [ord::dbu_to_microns [expr {abs($gx - $x) + abs($gy - $y)}]]
}

# Hold endpoints below the limit at any corner: a delay cell at the pin
# where setup at SS keeps 40 ps after it
proc delay_hold_endpoints {limit cell} {
  set ends [find_timing_paths -path_delay min -group_path_count 50 -endpoint_path_count 1 -slack_max $limit]
  if {[llength $ends] >= 50} {
    error "ECO: 50 or more hold endpoints below $limit ps; this stage mends a few"
  }
  set count 0
  set done [dict create]
  foreach path_end $ends {
    set pin [[$path_end vertex] pin]
    set name [get_full_name $pin]
    if {[dict exists $done $name] || [$pin is_top_level_port]} {
      continue
    }
    dict set done $name 1
    set hold [expr {1e12 * [$path_end slack]}]
    set setup [get_property $pin slack_max]
    if {$setup < 40.0} {
      puts [format "ECO: %s hold %.1f ps, setup %.1f ps at SS: no room for a delay cell; left" $name $hold $setup]
      continue
    }
    # insert_buffer crashed in its legalization on a routed database
    # (Opendp::pointOffMacro), so the cell is made by hand at the pin
    regexp {^(.*)/([^/]+)$} $name -> inst_name term_name
    set iterm [[find_inst $inst_name] findITerm $term_name]
    lassign [$iterm getAvgXY] found x y
    set block [ord::get_db_block]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $cell] eco_fix_hold_$count]
    set delayed [odb::dbNet_create $block eco_fix_hold_${count}_net]
    [$delay findITerm A] connect [$iterm getNet]
    [$delay findITerm Y] connect $delayed
    $iterm disconnect
    $iterm connect $delayed
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    puts [format "ECO: %s hold %.1f ps, setup %.1f ps at SS: delay cell eco_fix_hold_%d" $name $hold $setup $count]
    incr count
  }
  return $count
}

if {[info exists ::env(ECO_RESUME)] && $::env(ECO_RESUME)} {
  load_checkpoint 7_eco_fix_grt
} else {
  load_checkpoint 7_eco_local
}
set_dont_use $dont_use_cells
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-[lindex [split $::env(ROUTE_LAYERS) -] end] 0.25
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

if {[info exists ::env(ECO_RESUME)] && $::env(ECO_RESUME)} {
  set access [access_pin_nets]
  puts "ECO: resumed; [destroy_wires $access] wires destroyed on [llength $access] access pin nets"
} else {
  # Judge the round's own extraction of this database
  read_extracted $build/7_eco_local_after.spef
  puts "Before the last repairs:"
  report_worst_slack -max
  report_worst_slack -min
  set before [snapshot]

  global_route -start_incremental
  puts "ECO: [rehang_slow_clock_pins $clock_slew_limit] registers moved to a nearer copy of their clock gate"
  puts "ECO: [delay_hold_endpoints $hold_limit $delay_cell] hold endpoints delayed"

  # Legalize the new cells alone
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before inst [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set after [snapshot]
  set new {}
  dict for {name state} [dict get $after inst] {
    if {![dict exists $before inst $name]} {
      lappend new [[ord::get_db_block] findInst $name]
    }
  }
  set neighbours [nets_around $new]
  set access [access_pin_nets]
  lassign [touched_nets $before $after [concat $neighbours $access]] touched moved
  set destroyed [destroy_wires [dict keys $touched]]
  puts "ECO: $moved cells new or changed; [dict size $touched] nets touched\
    ([llength $neighbours] of abutting cells, [llength $access] of access pins), $destroyed wires destroyed"

  file delete -force $build/reports/7_congestion_eco_fix.rpt
  global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/7_congestion_eco_fix.rpt
  write_checkpoint 7_eco_fix_grt
}
detailed_route -output_drc $build/reports/7_eco_fix_drc.rpt -output_maze $build/reports/7_eco_fix_maze.log \
  -droute_end_iter 30 -drc_report_iter_step 10 -verbose 1

set markers [count_markers $build/reports/7_eco_fix_drc.rpt]
puts "Router markers: $markers"
set antenna_nets [check_antennas -report_file $build/reports/7_eco_fix_antennas.rpt]
puts "Antenna violations: $antenna_nets"
global_connect
check_supplies
write_checkpoint 7_eco_fix

extract_all $build/7_eco_fix_after.spef
report_stage 7_eco_fix
report_worst_slack -min
report_tns -min
set over {}
foreach pin [get_pins -hierarchical */CLK] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    set slew [pin_slew $pin tt]
    if {$slew > $clock_slew_limit} {
      lappend over [format "%s %.1f" [get_full_name $pin] $slew]
    }
  }
}
puts "Clock pins over $clock_slew_limit ps at TT: [llength $over] [lrange $over 0 9]"
if {$markers || $antenna_nets} {
  error "The last repairs' routing left $markers markers and $antenna_nets antenna nets"
}
if {![design_is_routed]} {
  error "Unrouted nets remain"
}
