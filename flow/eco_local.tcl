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

# Gated clock nets whose clock gate stands far from its registers. In top
# run T26 the gate _23083_ stood at x = 376 um and its two registers at
# x = 296 um, and their clock pins' slew was 68.9 ps at TT against a limit
# of 60. Such a net gets a clock buffer (BUFx4, as the leaf delay
# buffers) at its registers' centre when the gate's pin lies more than
# min_um from it.
proc buffer_far_gated_clocks {min_um} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gclk [$inst findITerm GCLK]
    set net [$gclk getNet]
    if {$net eq "NULL"} {
      continue
    }
    set sinks {}
    set sx 0
    set sy 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      lappend sinks $iterm
      incr sx $x
      incr sy $y
    }
    if {![llength $sinks]} {
      continue
    }
    set cx [expr {$sx / [llength $sinks]}]
    set cy [expr {$sy / [llength $sinks]}]
    lassign [$gclk getAvgXY] found gx gy
    set distance [ord::dbu_to_microns [expr {abs($gx - $cx) + abs($gy - $cy)}]]
    if {$distance <= $min_um} {
      continue
    }
    set name eco_gclk_buf_$count
    set buffer [odb::dbInst_create $block $master $name]
    set buffered [odb::dbNet_create $block ${name}_net]
    $buffered setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $buffered
    }
    $buffer setLocation $cx $cy
    $buffer setPlacementStatus PLACED
    puts [format "ECO: gate %s drives %d registers %.1f um away: %s at their centre" \
      [$inst getName] [llength $sinks] $distance $name]
    incr count
  }
  return $count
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

# The late change (eco/eco.mk) runs this round on its own routed database
# (ECO_FROM, with its router's markers in ECO_MARKERS), and only the cells
# named by ECO_CHANGE (the patched module's) may be resized, moved or
# removed there, so that the [frozen] placement and clock tree stay as
# they were: every other cell is held (cell_is_held), setup is repaired
# only below 0 ps, a held cell that a repair resized gets its master back,
# and no clock leaf gets a delay buffer. (dont_touch cannot hold them:
# insert_buffer then refuses a held load, RSZ-3017.)
set from 7_eco
if {[info exists ::env(ECO_FROM)] && $::env(ECO_FROM) ne ""} {
  set from $::env(ECO_FROM)
}
set markers_report $build/reports/7_eco_drc.rpt
if {[info exists ::env(ECO_MARKERS)] && $::env(ECO_MARKERS) ne ""} {
  set markers_report $::env(ECO_MARKERS)
}
set change_pattern ""
if {[info exists ::env(ECO_CHANGE)]} {
  set change_pattern $::env(ECO_CHANGE)
}

# Hold every cell outside the change; returns their names and masters
proc hold_frozen_cells {pattern} {
  set ::eco_held [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    if {[string match $pattern [$inst getName]]} {
      continue
    }
    dict set ::eco_held [$inst getName] [[$inst getMaster] getName]
  }
  return $::eco_held
}

# The changed cells on each output net of a held cell that a repair had
# to give its master back move behind a buffer of their own, placed at
# the held driver. In run E29 the held inverter _31483_ (INVx1, 8 loads,
# 207 ps of slew) drove the patched module's inputs, and the round ended
# at -40.5 ps. With the buffer at its loads' centre (E29e), the inverter
# drove 22 um of new wire to it: 214 ps of slew, and -141.5 ps on the
# route's extraction where the round's repair had read +1.9 ps without
# that wire.
proc buffer_change_loads {pattern} {
  if {![info exists ::eco_restored]} {
    return 0
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
  set count 0
  foreach name [lsort -unique $::eco_restored] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [string match $pattern [[$load getInst] getName]]} {
          lappend loads $load
        }
      }
      if {![llength $loads]} {
        continue
      }
      set buffer [odb::dbInst_create $block $master eco_change_buf_$count]
      set buffered [odb::dbNet_create $block eco_change_buf_${count}_net]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $buffered
      foreach load $loads {
        $load disconnect
        $load connect $buffered
      }
      lassign [[$block findInst $name] getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      puts "ECO: [llength $loads] changed cells' pins on [$net getName] of held $name behind eco_change_buf_$count"
      incr count
    }
  }
  return $count
}

# Give each held cell that a repair resized its master back
proc restore_held_masters {} {
  set restored 0
  if {![info exists ::eco_held]} {
    return 0
  }
  set block [ord::get_db_block]
  dict for {name master} $::eco_held {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "ECO: held cell $name was removed"
    }
    set now [$inst getMaster]
    if {[$now getName] ne $master} {
      # a swap of threshold voltage keeps the footprint, and the cell its
      # place (run E29: -38.0 ps with every held cell given back)
      set held [[ord::get_db] findMaster $master]
      if {[$now getWidth] == [$held getWidth] && [regsub {_ASAP7_75t_[A-Z]+$} [$now getName] ""] eq
          [regsub {_ASAP7_75t_[A-Z]+$} $master ""]} {
        puts "ECO: held cell $name keeps its place as [$now getName], from $master"
        continue
      }
      puts "ECO: held cell $name back from [[$inst getMaster] getName] to $master"
      replace_cell $name $master
      lappend ::eco_restored $name
      incr restored
    }
  }
  return $restored
}

if {[info exists ::env(ECO_RESUME)] && $::env(ECO_RESUME)} {
  load_checkpoint 7_eco_local_grt
} else {
  load_checkpoint $from
}
set_dont_use $dont_use_cells
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-[lindex [split $::env(ROUTE_LAYERS) -] end] 0.25
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
# A slew limit below the Liberty's 320 ps (ECO_SLEW_LIMIT_PS), for the
# repairs and the slew checks of this round: sign-off's extraction read
# 10 pins over 320 ps on run E26, where this round's read 2
if {[info exists ::env(ECO_SLEW_LIMIT_PS)] && $::env(ECO_SLEW_LIMIT_PS) ne ""} {
  set_max_transition $::env(ECO_SLEW_LIMIT_PS) [current_design]
}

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
  set marked [release_marker_nets $markers_report]
  puts "ECO: [llength $marked] nets on the first round's markers"
  # (held after the markers' nets are released, which reconnects a pin)
  set setup_margin 10
  set setup_args {}
  if {$change_pattern ne ""} {
    set setup_args -skip_buffer_removal
    puts "ECO: [dict size [hold_frozen_cells $change_pattern]] cells outside $change_pattern held; no leaf delayed"
  } else {
    puts "ECO: [delay_early_leaves clk 30.0] early register leaves delayed"
    if {[info exists ::env(ECO_GATED_CLOCK_UM)] && $::env(ECO_GATED_CLOCK_UM) > 0} {
      puts "ECO: [buffer_far_gated_clocks $::env(ECO_GATED_CLOCK_UM)] far gated clock nets buffered"
    }
  }

  # Slew on the extracted parasitics: stronger drivers, and a buffer where
  # the wire itself is slow, beside a block's pin too
  puts "ECO: [buffer_slow_wires 30.0 BUFx4f_ASAP7_75t_R 1] long wires buffered"
  upsize_slew_drivers

  # Setup, then hold. Only the touched nets are routed again, so the rest
  # keep their extracted wires; a new net is judged without wire (EST-0027),
  # so setup keeps 10 ps (in the late change's round too: with none, run
  # E29e's repair read +1.9 ps and its route's extraction -141.5 ps) and
  # hold 3 ps in the slice and 6 ps at the top
  # (the top's round left -1.6 ps at FF with 3 ps in run T26; the slice's
  # left five endpoints from -0.4 to -7.2 ps with 6 ps in run 27b, against
  # one at -1.5 ps with 3 ps in run 27, since each buffer reroutes its
  # neighbours' nets). Run 27c, which also hung 18 gated registers on a
  # nearer copy of their gate, ended with a routing marker and -12.0 ps
  # (runs/slice_run27.rst).
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_gate_cloning {*}$setup_args
  unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  set hold_margin [expr {$::env(LEVEL) eq "tru" ? 6 : 3}]
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
  set_dont_use $dont_use_cells
  puts "ECO: [restore_held_masters] held cells given their masters back"
  if {$change_pattern ne "" && [buffer_change_loads $change_pattern]} {
    # repair again with the changed loads behind their buffers
    global_connect
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_gate_cloning {*}$setup_args
    unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
    set_dont_use $dont_use_cells
    puts "ECO: [restore_held_masters] held cells given their masters back after the second repair"
  }

  # Legalize the new and resized cells alone
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before inst $name]} {
      continue
    }
    if {[lindex [dict get $before inst $name] 0] ne [[$inst getMaster] getName] && ![cell_is_held $name]} {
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
