# Second timing ECO round on the routed ECO database, routed locally
#
# The first round (flow/eco.tcl) repairs on the route's extraction and
# then routes every signal net again, and nothing repairs after that full
# route. In slice run 25 it left hold -1.8 ps at FF, 15 pins over the slew
# limit (2 before its route) and 1 marker; in top run T25 it took setup
# from -46.6 to -180.2 ps, since one touched net (net7126, 68 um between
# its pins) came back with 36.9 fF against 18.3 fF and 101 ps of wire.
# This round repairs on the first round's extraction and routes only the
# nets that it touches, so that the rest of the layout keeps the wires that
# its repairs were judged on.
#
# The detailed router stopped on pins without an access point (DRT-1231)
# on cells beside the touched ones in runs 23 and 24. So cells stay where
# they are (LOCKED through the legalization; only new and resized cells
# move), and the nets of every cell that abuts a new, resized or moved cell
# and every scan-enable net are routed again too. A pin that still stops the router is named in
# ECO_ACCESS_PINS (a file that the make rule fills from the log), and its
# net is routed again on the next attempt, which resumes from the
# checkpoint written before the route (ECO_RESUME=1) with those nets'
# wires destroyed as well.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_report.tcl
source $::env(FLOW_DIR)/eco_lib.tcl
source $::env(FLOW_DIR)/clock_tree.tcl

# Register leaves that the routed tree clocks early. In top run T25 the
# free registers' leaves (24 port registers each) arrived at 453 to 460 ps
# against a mean of 502.5 ps, 54 port registers more than the 47.15 ps
# that the specification allows, while the gated leaves spread from 463
# to 573 ps. A leaf whose registers' mean lies more than 30 ps before the
# clock's mean gets a delay buffer (BUFx4, about 27 ps at SS) at its input.
proc delay_early_leaves {clock tolerance} {
  sta::worst_slack_cmd max
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means ss]} {
    error "No SS arrival for $clock"
  }
  set mean [expr {1e12 * [dict get $means ss]}]
  set leaves [dict create]
  dict for {pin corners} $pins {
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      if {[string match BUF* [get_property $cell ref_name]]} {
        dict lappend leaves [get_full_name $cell] [expr {1e12 * [dict get $corners ss]}]
      }
    }
  }
  set delayed {}
  dict for {name times} $leaves {
    set leaf_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$leaf_mean < $mean - $tolerance} {
      set inst [[ord::get_db_block] findInst $name]
      set buffer eco_leaf_delay_[llength $delayed]
      delay_input $inst $buffer
      # a net named as an instance reads as its pin in the SPEF (STA-1652)
      [[ord::get_db_block] findNet $buffer] rename ${buffer}_net
      puts [format "ECO: leaf %s (%d registers) at %.1f ps against a mean of %.1f ps gets %s" \
        $name [llength $times] $leaf_mean $mean $buffer]
      lappend delayed $buffer
    }
  }
  return [llength $delayed]
}

# The nets of the given cells and of the cells that abut them in their row
proc nets_around {insts} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set gap [ord::microns_to_dbu 0.2]
  set names [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]]} {
      continue
    }
    foreach other [dict get $rows [$box yMin]] {
      lassign $other x0 x1 neighbour
      if {$x1 < [$box xMin] - $gap || $x0 > [$box xMax] + $gap} {
        continue
      }
      foreach iterm [$neighbour getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set names [$net getName] 1
        }
      }
    }
  }
  return [dict keys $names]
}

# The nets of cells that abut a new, resized or moved cell in its row
proc abutting_nets {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before inst $name] || [dict get $before inst $name] ne $state} {
      lappend changed $inst
    }
  }
  return [nets_around $changed]
}

# The scan-enable nets, whole. Each attempt of slice run 26's local route
# stopped on DRT-1231 at a flop's SE pin of an untouched scan-enable net
# (u_return.fifo_q[2][31]_reg/SE, then u_return.fifo_q[5][291]_reg/SE; the
# top's rsq_data[250]_reg/SE): the router tears up such a net where a new
# wire crosses it and finds no access point on its far pins. These nets
# are held constant in both modes' timing, so a new route changes only
# their own slew.
proc scan_enable_nets {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set iterm [$inst findITerm SE]
    if {$iterm eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set names [$net getName] 1
    }
  }
  return [dict keys $names]
}

# Pins on which an earlier attempt's router stopped (DRT-1231), as the
# router names them (INSTANCE/PIN with escaped brackets, or PIN/PORT): the
# nets of the pin, of its cell and of the cells that abut it
proc access_pin_nets {} {
  set names {}
  if {![info exists ::env(ECO_ACCESS_PINS)] || ![file exists $::env(ECO_ACCESS_PINS)]} {
    return $names
  }
  set block [ord::get_db_block]
  set insts {}
  set file [open $::env(ECO_ACCESS_PINS)]
  set text [read $file]
  close $file
  foreach pin [split [string trim $text] "\n"] {
    set pin [string trim $pin]
    if {$pin eq ""} {
      continue
    }
    if {[regexp {^PIN/(.+)$} $pin -> port]} {
      set bterm [$block findBTerm [string map {\\ ""} $port]]
      if {$bterm eq "NULL"} {
        error "ECO: no port $port of access pin $pin"
      }
      set net [$bterm getNet]
    } else {
      if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name]} {
        error "ECO: access pin $pin names no instance"
      }
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $inst_name]]
      }
      if {$inst eq "NULL"} {
        error "ECO: no instance $inst_name of access pin $pin"
      }
      # the cell's other pins and its neighbours' pins lie in the same
      # work tile: their nets go too
      lappend insts $inst
      set net [[$inst findITerm $term_name] getNet]
    }
    if {$net ne "NULL"} {
      lappend names [$net getName]
    }
  }
  return [lsort -unique [concat $names [nets_around $insts]]]
}

if {[info exists ::env(ECO_RESUME)] && $::env(ECO_RESUME)} {
  load_checkpoint 7_eco_local_grt
} else {
  load_checkpoint 7_eco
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
  # The guides of the first attempt's global route are in the checkpoint
  set access [concat [scan_enable_nets] [access_pin_nets]]
  puts "ECO: resumed; [destroy_wires $access] wires destroyed on [llength $access] scan-enable and access pin nets"
} else {
  extract_all $build/7_eco_local_before.spef
  report_insertion
  puts "Before the local ECO:"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_tns -min
  set before [snapshot]

  global_route -start_incremental
  puts "ECO: [delay_early_leaves clk 30.0] early register leaves delayed"
  set marked [release_marker_nets $build/reports/7_eco_drc.rpt]
  puts "ECO: [llength $marked] nets on the first round's markers"

  # Slew on the extracted parasitics: stronger drivers, and a buffer where
  # the wire itself is slow, beside a block's pin too
  puts "ECO: [buffer_slow_wires 30.0 BUFx4f_ASAP7_75t_R 1] long wires buffered"
  upsize_slew_drivers

  # Setup, then hold. Only the touched nets are routed again, so the rest
  # keep their extracted wires; a new net is judged without wire (EST-0027),
  # so setup keeps 10 ps and hold 3 ps.
  repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_gate_cloning
  unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  repair_timing -hold -hold_margin 3 -max_buffer_percent 5
  set_dont_use $dont_use_cells

  # Legalize the new and resized cells alone
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before inst $name]} {
      continue
    }
    if {[lindex [dict get $before inst $name] 0] ne [[$inst getMaster] getName]} {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set after [snapshot]
  set neighbours [abutting_nets $before]
  set scan_enables [scan_enable_nets]
  set access [access_pin_nets]
  lassign [touched_nets $before $after [concat $marked $neighbours $scan_enables $access]] touched moved
  set destroyed [destroy_wires [dict keys $touched]]
  puts "ECO: $moved cells new, resized or moved; [dict size $touched] nets touched\
    ([llength $neighbours] of abutting cells, [llength $scan_enables] scan-enable nets, [llength $access] of access pins),\
    $destroyed wires destroyed"

  file delete -force $build/reports/7_congestion_eco_local.rpt
  global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/7_congestion_eco_local.rpt
  write_checkpoint 7_eco_local_grt
}
detailed_route -output_drc $build/reports/7_eco_local_drc.rpt -output_maze $build/reports/7_eco_local_maze.log \
  -droute_end_iter 30 -drc_report_iter_step 10 -verbose 1

set markers [count_markers $build/reports/7_eco_local_drc.rpt]
puts "Router markers: $markers"
set antenna_nets [check_antennas -report_file $build/reports/7_eco_local_antennas.rpt]
puts "Antenna violations: $antenna_nets"
global_connect
check_supplies
write_checkpoint 7_eco_local

extract_all $build/7_eco_local_after.spef
report_insertion
report_stage 7_eco_local
report_worst_slack -min
report_tns -min
if {$markers || $antenna_nets} {
  error "The local ECO's routing left $markers markers and $antenna_nets antenna nets"
}
if {![design_is_routed]} {
  error "Unrouted nets remain"
}
