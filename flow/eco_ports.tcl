# Port buffers and slow register leaves on the top's last repairs
#
# Sign-off wants a buffer between each input port and the logic that it
# meets (electrical, port_buffers). The floorplan buffers the functional
# inputs and leaves the scan ports to the scan stage, which links
# scan_in[8], the register port's chain on cfg_clk, straight to the SI pin
# of its first flop (u_register_interface.core_alive_first_reg since
# e3ca65e); run T33's sign-off failed on that port alone. This stage puts
# a buffer at each input port whose net reaches a standard cell other than
# a buffer, beside the port, on the last repairs' database
# (flow/eco_fix.tcl), splits register leaves whose far registers see their
# clock over the slew limit (split_slow_leaves, below), and routes the
# changed nets and their neighbours' as those repairs do; a pin without an
# access point (DRT-1231) is retried from the checkpoint before the route.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_lib.tcl

set port_buffer BUFx4f_ASAP7_75t_SL

# Buffer each input port, clocks left out, whose net has a load that is
# neither a buffer nor a block. Returns the new buffers.
proc buffer_bare_inputs {master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set die [$block getDieArea]
  set margin [ord::microns_to_dbu 1.0]
  set buffers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in {clk cfg_clk}} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      set cell [[$iterm getInst] getMaster]
      if {![$cell isBlock] && ![regexp {^(BUF|HB)} [$cell getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    # the loads move to the buffer's output; the port keeps its net
    set name "input_[regsub -all {\W} [$bterm getName] _]"
    set buffer [odb::dbInst_create $block $master $name]
    set load_net [odb::dbNet_create $block ${name}_net]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $load_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $load_net
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$die xMin] + $margin), [$die xMax] - $margin)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$die yMin] + $margin), [$die yMax] - $margin)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "ECO: [$bterm getName] buffered by $name"
    lappend buffers $buffer
  }
  global_connect
  return $buffers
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

# Register leaves whose far registers see their clock over the slew limit
# at TT. The last repairs mend such a register behind a clock gate only;
# in run T33 they left 12 registers on two free leaves
# (clknet_leaf_21_clk_regs, 27 registers over 62 x 21 um, and
# clknet_leaf_0_clk_regs, 31 over 35 x 34 um) at 57.1 to 76.6 ps against
# sign-off's 60 ps. The registers nearer the late ones' centre than the
# leaf's buffer go to a copy of that buffer at that centre, fed from the
# buffer's own input, so that both halves keep the leaf's arrival.
proc split_slow_leaves {limit} {
  set block [ord::get_db_block]
  set leaves [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set slew [pin_slew $pin tt]
    if {$slew <= $limit} {
      continue
    }
    set iterm [[sta::sta_to_db_inst $cell] findITerm CLK]
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      puts [format "ECO: %s clock slew %.1f ps at TT, not on a leaf buffer; left" [get_full_name $pin] $slew]
      continue
    }
    dict lappend leaves [$net getName] $iterm
  }
  set buffers {}
  dict for {net_name slow} $leaves {
    set net [$block findNet $net_name]
    set sx 0
    set sy 0
    foreach iterm $slow {
      lassign [$iterm getAvgXY] found x y
      incr sx $x
      incr sy $y
    }
    set cx [expr {$sx / [llength $slow]}]
    set cy [expr {$sy / [llength $slow]}]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    lassign [[$driver findITerm Y] getAvgXY] found dx dy
    set moved {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $cx) + abs($y - $cy) < abs($x - $dx) + abs($y - $dy)} {
        lappend moved $iterm
      }
    }
    set name eco_leaf_split_[llength $buffers]
    set buffer [odb::dbInst_create $block [$driver getMaster] $name]
    set split_net [odb::dbNet_create $block ${name}_net]
    $split_net setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $split_net
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $split_net
    }
    $buffer setLocation $cx $cy
    $buffer setPlacementStatus PLACED
    puts [format "ECO: leaf %s has %d registers over %.0f ps at TT: %d of its registers go to %s at their centre" \
      $net_name [llength $slow] $limit [llength $moved] $name]
    lappend buffers $buffer
  }
  global_connect
  return $buffers
}

if {[info exists ::env(ECO_RESUME)] && $::env(ECO_RESUME)} {
  load_checkpoint 7_eco_ports_grt
} else {
  load_checkpoint 7_eco_fix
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
  read_extracted $build/7_eco_fix_after.spef
  set before [snapshot]
  global_route -start_incremental
  set new [buffer_bare_inputs $port_buffer]
  puts "ECO: [llength $new] input ports buffered"
  set splits [split_slow_leaves $::env(ECO_CLOCK_SLEW_PS)]
  puts "ECO: [llength $splits] register leaves split"
  lappend new {*}$splits

  # Only the new cells move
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
  set neighbours [nets_around $new]
  set access [access_pin_nets]
  lassign [touched_nets $before $after [concat $neighbours $access]] touched moved
  set destroyed [destroy_wires [dict keys $touched]]
  puts "ECO: $moved cells new or changed; [dict size $touched] nets touched\
    ([llength $neighbours] of abutting cells, [llength $access] of access pins), $destroyed wires destroyed"

  file delete -force $build/reports/7_congestion_eco_ports.rpt
  global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/7_congestion_eco_ports.rpt
  write_checkpoint 7_eco_ports_grt
}
detailed_route -output_drc $build/reports/7_eco_ports_drc.rpt -output_maze $build/reports/7_eco_ports_maze.log \
  -droute_end_iter 30 -drc_report_iter_step 10 -verbose 1

set markers [count_markers $build/reports/7_eco_ports_drc.rpt]
puts "Router markers: $markers"
set antenna_nets [check_antennas -report_file $build/reports/7_eco_ports_antennas.rpt]
puts "Antenna violations: $antenna_nets"
global_connect
check_supplies
write_checkpoint 7_eco_ports

extract_all $build/7_eco_ports_after.spef
report_stage 7_eco_ports
report_worst_slack -min
report_tns -min
if {$markers || $antenna_nets} {
  error "The port buffers' routing left $markers markers and $antenna_nets antenna nets"
}
if {![design_is_routed]} {
  error "Unrouted nets remain"
}
