# Balance the top's south stage registers against the slices' mean
# register arrival, on the global route's parasitics
#
# The slice's south hold minimums assume the top's stage registers within
# stage_offset of the slices' mean register arrival at SS and FF
# (constraints/tru_slice.sdc). On run T30's global route they lay from
# -61.4 to +137.5 ps at SS, and the registers behind one clock gate copy
# or leaf buffer within 4.5 ps of each other (runs/top_t30.rst). So the
# offset is set at the clock input of the cell that drives their clock
# net, the knob:
#   - an early knob gets delay buffers in series at its clock input, one a
#     round, kept while its registers' worst offset at either corner falls;
#   - a late knob's clock input moves, once, to the net of an earlier
#     buffer of the same ungated buffer tree within move_um of it, the one
#     that brings its registers' mean offset nearest zero.
# A change that makes its group's worst offset no better is taken back at
# the next round and the group is left alone from then on. Every change is
# made inside an incremental global route and judged on the estimate
# after it (estimate_parasitics stops inside an open incremental route,
# EST-0005).

source $::env(FLOW_DIR)/stage_registers.tcl

namespace eval stage_balance {
  variable buffer_master BUFx2_ASAP7_75t_R
  variable count 0
}

proc stage_balance::driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock input of a cell that drives a clock net, or NULL
proc stage_balance::clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  if {[regexp {^(BUF|HB)} $master]} {
    return [$inst findITerm A]
  }
  return NULL
}

# The root of the buffer tree that a net belongs to: the first net upward
# whose driver is not a buffer
proc stage_balance::tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set input [[$driver getInst] findITerm A]
    if {[$input getNet] eq "NULL"} {
      return $net
    }
    set net [$input getNet]
  }
  return $net
}

proc stage_balance::sta_pin {iterm} {
  set name [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]
  return [get_pins "$name/[[$iterm getMTerm] getName]"]
}

# Mid arrival of clk at an odb pin, {ss ps ff ps}
proc stage_balance::arrival {iterm} {
  set pin [sta_pin $iterm]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 0]
  if {![dict exists $times clk]} {
    return {}
  }
  return [dict map {corner time} [dict get $times clk] {expr {1e12 * $time}}]
}

# Knobs: {knob instance name -> list of stage register names}
proc stage_balance::groups {insts} {
  set block [ord::get_db_block]
  set groups [dict create]
  foreach name $insts {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || [clock_input [$driver getInst]] eq "NULL"} {
      continue
    }
    dict lappend groups [[$driver getInst] getName] $name
  }
  return $groups
}

# {knob {worst ps mean_ss ps mean_ff ps}} over each group's registers
proc stage_balance::costs {groups} {
  set offsets [stage_offsets [concat {*}[dict values $groups]]]
  set costs [dict create]
  dict for {knob names} $groups {
    set worst 0.0
    set sum_ss 0.0
    set sum_ff 0.0
    foreach name $names {
      set ss [dict get $offsets $name ss]
      set ff [dict get $offsets $name ff]
      set worst [expr {max($worst, abs($ss), abs($ff))}]
      set sum_ss [expr {$sum_ss + $ss}]
      set sum_ff [expr {$sum_ff + $ff}]
    }
    dict set costs $knob [list $worst [expr {$sum_ss / [llength $names]}] [expr {$sum_ff / [llength $names]}]]
  }
  return $costs
}

# A delay buffer in series at the knob's clock input; returns the change
proc stage_balance::add_buffer {knob} {
  variable buffer_master
  variable count
  set block [ord::get_db_block]
  set inst [$block findInst $knob]
  set input [clock_input $inst]
  set net [$input getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] stage_balance_buf_$count]
  set out [odb::dbNet_create $block stage_balance_net_$count]
  $out setSigType CLOCK
  incr count
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $input disconnect
  $input connect $out
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list buffer $knob [$buffer getName]]
}

# Take a change back
proc stage_balance::undo {change} {
  set block [ord::get_db_block]
  lassign $change kind knob what
  set input [clock_input [$block findInst $knob]]
  if {$kind eq "buffer"} {
    set buffer [$block findInst $what]
    set net [[$buffer findITerm A] getNet]
    set out [[$buffer findITerm Y] getNet]
    $input disconnect
    $input connect $net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out
  } else {
    $input disconnect
    $input connect [$block findNet $what]
  }
}

# The clock nets that a buffer drives
proc stage_balance::buffered_clock_nets {} {
  variable clock_nets
  if {![info exists clock_nets]} {
    set clock_nets {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver [driver_iterm $net]
      if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        lappend clock_nets $net
      }
    }
  }
  return $clock_nets
}

# The earlier net of the same tree within move_um of the knob that brings
# the group's mean offset nearest zero, as {net predicted} or {}
proc stage_balance::earlier_net {knob mean move_um} {
  set block [ord::get_db_block]
  set inst [$block findInst $knob]
  set input [clock_input $inst]
  set net [$input getNet]
  set here [arrival $input]
  if {![llength $here]} {
    return {}
  }
  set root [tree_root $net]
  lassign [$inst getLocation] x y
  set limit [ord::microns_to_dbu $move_um]
  set best {}
  foreach candidate [buffered_clock_nets] {
    if {$candidate eq $net} {
      continue
    }
    set driver [driver_iterm $candidate]
    set near 0
    foreach iterm [$candidate getITerms] {
      lassign [[$iterm getInst] getLocation] px py
      if {abs($px - $x) + abs($py - $y) <= $limit} {
        set near 1
        break
      }
    }
    if {!$near || [tree_root $candidate] ne $root} {
      continue
    }
    set there [arrival $driver]
    if {![llength $there]} {
      continue
    }
    set shift [expr {([dict get $there ss] + [dict get $there ff] - [dict get $here ss] - [dict get $here ff]) / 2}]
    set predicted [expr {$mean + $shift}]
    if {$shift < 0 && (![llength $best] || abs($predicted) < abs([lindex $best 1]))} {
      set best [list $candidate $predicted]
    }
  }
  return $best
}

proc stage_balance::run {bound rounds move_um} {
  set insts [stage_register_insts]
  set groups [groups $insts]
  puts [format "Stage balance: %d stage registers behind %d knobs" [llength $insts] [dict size $groups]]
  report_stage_offsets "Stage balance, before" $insts $bound
  set last [dict create]
  set done [dict create]
  set moved [dict create]
  set kept_buffers 0
  set kept_moves 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set costs [costs $groups]
    set changes {}
    set undos {}
    dict for {knob cost} $costs {
      lassign $cost worst mean_ss mean_ff
      if {[dict exists $last $knob]} {
        lassign [dict get $last $knob] change before
        if {$worst >= $before - 0.5} {
          lappend undos $change
          dict set done $knob 1
          continue
        }
        if {[lindex $change 0] eq "buffer"} {
          incr kept_buffers
        } else {
          incr kept_moves
        }
      }
      if {[dict exists $done $knob] || $worst <= $bound} {
        continue
      }
      set mean [expr {($mean_ss + $mean_ff) / 2}]
      if {$mean < 0} {
        lappend changes [list buffer $knob $worst]
      } elseif {![dict exists $moved $knob]} {
        set found [earlier_net $knob $mean $move_um]
        if {[llength $found]} {
          lappend changes [list move $knob $worst [lindex $found 0]]
        } else {
          dict set done $knob 1
        }
      } else {
        dict set done $knob 1
      }
    }
    set last [dict create]
    if {![llength $changes] && ![llength $undos]} {
      break
    }
    global_route -start_incremental
    foreach change $undos {
      undo $change
    }
    foreach change $changes {
      lassign $change kind knob worst target
      if {$kind eq "buffer"} {
        dict set last $knob [list [add_buffer $knob] $worst]
      } else {
        set input [clock_input [[ord::get_db_block] findInst $knob]]
        set from [[$input getNet] getName]
        $input disconnect
        $input connect $target
        dict set moved $knob 1
        dict set last $knob [list [list move $knob $from] $worst]
      }
    }
    detailed_placement {*}$::env(DPL_ARGS)
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    sta::worst_slack_cmd max
    puts [format "Stage balance, round %d: %d changes, %d taken back" $round [llength $changes] [llength $undos]]
  }
  # Changes of the last round that were not judged stay only if better
  if {[dict size $last]} {
    set costs [costs $groups]
    set undos {}
    dict for {knob entry} $last {
      lassign $entry change before
      if {[lindex [dict get $costs $knob] 0] >= $before - 0.5} {
        lappend undos $change
      } elseif {[lindex $change 0] eq "buffer"} {
        incr kept_buffers
      } else {
        incr kept_moves
      }
    }
    if {[llength $undos]} {
      global_route -start_incremental
      foreach change $undos {
        undo $change
      }
      global_route -end_incremental -allow_congestion
      estimate_parasitics -global_routing
      sta::worst_slack_cmd max
    }
  }
  puts "Stage balance: $kept_buffers delay buffers and $kept_moves clock inputs moved"
  return [report_stage_offsets "Stage balance, after" $insts $bound]
}
