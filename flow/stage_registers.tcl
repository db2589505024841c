# The top's south stage registers: every top register that a slice's south
# input is timed from, or that a south output is timed to, through any
# logic. make flat-clock finds the same set on the flat netlist and fails a
# layout where one lies more than the slice SDC's stage_offset from the
# slices' mean register arrival at SS or FF. The clock tree stage trims its
# leaves against the same bound here, by estimate.

# A list that the slice's SDC sets, such as south_ports
proc slice_sdc_list {name} {
  set file [open $::env(FLOW_DIR)/../constraints/tru_slice.sdc]
  set text [read $file]
  close $file
  if {![regexp -line "^set $name \\{(\[^\}\]*)\\}\\s*$" $text -> value]} {
    error "constraints/tru_slice.sdc sets no $name"
  }
  return $value
}

proc slice_sdc_value {name} {
  set file [open $::env(FLOW_DIR)/../constraints/tru_slice.sdc]
  set text [read $file]
  close $file
  if {![regexp -line "^set $name (\[0-9.\]+)\\s*$" $text -> value]} {
    error "constraints/tru_slice.sdc sets no $name"
  }
  return $value
}

# Mean register arrival inside the slice at each corner in ps, from the
# slice's clock report
proc slice_internal_means {} {
  set means {}
  set file [open $::env(SLICE_CLOCK)]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^mean (\S+) ([0-9.]+)$} $line -> corner value]} {
      dict set means $corner $value
    }
  }
  close $file
  foreach corner {ss ff} {
    if {![dict exists $means $corner]} {
      error "No $corner mean arrival in $::env(SLICE_CLOCK)"
    }
  }
  return $means
}

# Names of the stage registers
proc stage_register_insts {} {
  set patterns [concat [slice_sdc_list south_ports] [slice_sdc_list scan_ports]]
  set inputs {}
  set outputs {}
  foreach inst [get_cells -filter "ref_name == tru_slice"] {
    foreach pattern $patterns {
      foreach pin [get_pins -quiet [get_full_name $inst]/$pattern] {
        if {[get_property $pin direction] eq "input"} {
          lappend inputs $pin
        } else {
          lappend outputs $pin
        }
      }
    }
  }
  if {![llength $inputs] || ![llength $outputs]} {
    error "No south ports found on the slices"
  }
  set pins [get_fanin -to $inputs -flat -startpoints_only -trace_arcs all]
  lappend pins {*}[get_fanout -from $outputs -flat -endpoints_only -trace_arcs all]
  set insts {}
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      continue
    }
    if {[regexp {^(DFF|SDF)} [get_property [$pin instance] ref_name]]} {
      dict set insts [get_full_name [$pin instance]] 1
    }
  }
  return [dict keys $insts]
}

# The slices' mean register arrival in ps at SS and FF: their clock pins'
# mean arrival plus the slice's own mean behind its pin
proc slice_register_means {} {
  set internal [slice_internal_means]
  sta::worst_slack_cmd max
  set sums {ss 0.0 ff 0.0}
  set slices [get_cells -filter "ref_name == tru_slice"]
  foreach inst $slices {
    set pin [get_pins [get_full_name $inst]/clk]
    set times [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk]
    foreach corner {ss ff} {
      dict set sums $corner [expr {[dict get $sums $corner] + 1e12 * [dict get $times $corner]}]
    }
  }
  return [dict map {corner sum} $sums {expr {$sum / [llength $slices] + [dict get $internal $corner]}}]
}

# {instance {ss ps ff ps}}: each register's clock arrival against the
# slices' mean
proc stage_offsets {insts} {
  set target [slice_register_means]
  set result {}
  foreach inst $insts {
    set pin [get_pins $inst/CLK]
    set times [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk]
    foreach corner {ss ff} {
      dict set result $inst $corner [expr {1e12 * [dict get $times $corner] - [dict get $target $corner]}]
    }
  }
  return $result
}

# Print the spread at both corners and return the count beyond the bound
proc report_stage_offsets {label insts bound} {
  set offsets [stage_offsets $insts]
  set outside 0
  set values {ss {} ff {}}
  dict for {inst corners} $offsets {
    dict for {corner value} $corners {
      dict lappend values $corner $value
    }
    if {abs([dict get $corners ss]) > $bound || abs([dict get $corners ff]) > $bound} {
      incr outside
    }
  }
  puts [format "%s: %d stage registers, SS %+.1f to %+.1f ps, FF %+.1f to %+.1f ps, %d beyond %.0f ps" \
    $label [dict size $offsets] \
    [tcl::mathfunc::min {*}[dict get $values ss]] [tcl::mathfunc::max {*}[dict get $values ss]] \
    [tcl::mathfunc::min {*}[dict get $values ff]] [tcl::mathfunc::max {*}[dict get $values ff]] \
    $outside $bound]
  return $outside
}

# Hang the clock input of each leaf driver (clock gate or buffer) whose
# stage registers lie beyond the trim bound on the tree net that brings
# them nearest the slices' mean at both corners. As in
# balance_buffers_by_estimate, a candidate net's arrival is its driver's
# output arrival plus ps_per_um for each um to the leaf, at most reach_um,
# plus the leaf's own delay to its registers; a net takes at most
# max_added new leaves over all rounds, and the trunk, root and slice
# branch none. A leaf never hangs on its own subtree. An early leaf
# (delay_from ps at SS) with no net in reach gets a delay buffer instead.
# Returns the moves as {driver input old_net delay_buffer old_error} for
# undo_stage_moves.
proc trim_stage_leaves {insts root_net trim ps_per_um {max_added 3} {reach_um 50.0} {delay_from 15.0}} {
  set block [ord::get_db_block]
  set offsets [stage_offsets $insts]
  # Leaves and their registers' mean offsets
  set leaves {}
  dict for {inst corners} $offsets {
    set net [[[sta::sta_to_db_inst [get_cells $inst]] findITerm CLK] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    dict lappend leaves [$driver getName] $corners
  }
  set moves {}
  dict for {name list} $leaves {
    set ss [expr {[tcl::mathop::+ {*}[lmap c $list {dict get $c ss}]] / [llength $list]}]
    set ff [expr {[tcl::mathop::+ {*}[lmap c $list {dict get $c ff}]] / [llength $list]}]
    if {abs($ss) <= $trim && abs($ff) <= $trim} {
      continue
    }
    set driver [$block findInst $name]
    set master [[$driver getMaster] getName]
    set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
    lappend moves [list $driver $input $ss $ff]
  }
  sta::worst_slack_cmd max
  # The leaf's own delay from its clock input to its registers' mean
  set held {}
  foreach move $moves {
    lassign $move driver input ss ff
    set pin [get_pins "[$driver getName]/$input"]
    set times [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk]
    set own_ss [expr {1e12 * [dict get $times ss]}]
    set own_ff [expr {1e12 * [dict get $times ff]}]
    lappend held [list $driver $input $ss $ff $own_ss $own_ff [[[$driver findITerm $input] getNet] getName]]
  }
  set target [slice_register_means]
  # Only leaves fed from the free tree move: a buffer behind a clock gate,
  # or a leaf on another clock, keeps its net
  set tree [tree_nets $root_net]
  set tree_names [dict create]
  foreach net $tree {
    dict set tree_names [$net getName] 1
  }
  # Candidate drivers with their output arrival at both corners
  set drivers {}
  foreach net $tree {
    foreach iterm [$net getITerms] {
      # Not the trunk, root or slice branch, whose load every register shares
      set name [[$iterm getInst] getName]
      if {[$iterm isOutputSignal] && ![regexp {^clk_(trunk|registers|slices|root)} $name]} {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set times [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk]
        lassign [[$iterm getInst] getLocation] x y
        lappend drivers [list $net [expr {1e12 * [dict get $times ss]}] [expr {1e12 * [dict get $times ff]}] $x $y]
      }
    }
  }
  upvar #0 ::stage_added added
  if {![info exists added]} {
    set added {}
  }
  set moved 0
  set delayed 0
  set undo {}
  set fixed 0
  foreach entry $held {
    lassign $entry driver input ss ff own_ss own_ff own
    if {![dict exists $tree_names $own]} {
      incr fixed
      continue
    }
    lassign [$driver getLocation] x y
    # Arrival of the registers relative to the leaf's input, now
    set now_ss [expr {[dict get $target ss] + $ss}]
    set now_ff [expr {[dict get $target ff] + $ff}]
    set best_error [expr {max(abs($ss), abs($ff))}]
    set best ""
    set below {}
    if {![string match ICG* [[$driver getMaster] getName]]} {
      set below [tree_nets [[$driver findITerm Y] getNet]]
    }
    foreach candidate $drivers {
      lassign $candidate net arrival_ss arrival_ff driver_x driver_y
      if {[$net getName] eq $own || [lsearch -exact $below $net] >= 0} {
        continue
      }
      if {[dict exists $added [$net getName]] && [dict get $added [$net getName]] >= $max_added} {
        continue
      }
      set distance [ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
      if {$distance > $reach_um} {
        continue
      }
      # The leaf's delay to its registers stays; its input arrival changes
      set wire [expr {$ps_per_um * $distance}]
      set error_ss [expr {$now_ss - $own_ss + $arrival_ss + $wire - [dict get $target ss]}]
      set error_ff [expr {$now_ff - $own_ff + $arrival_ff + 0.6 * $wire - [dict get $target ff]}]
      set error [expr {max(abs($error_ss), abs($error_ff))}]
      if {$error < $best_error - 2.0} {
        set best_error $error
        set best $net
      }
    }
    if {$best eq "" && $ss < -$delay_from && $ff < -$trim} {
      # An early leaf with no later net in reach gets a delay buffer at its
      # clock input
      set delay [delay_clock_pin $driver $input "stage_delay_[incr ::stage_delays]" BUFx2_ASAP7_75t_L]
      lappend undo [list $driver $input [[$delay findITerm A] getNet] $delay [expr {max(abs($ss), abs($ff))}]]
      incr delayed
      continue
    }
    if {$best ne ""} {
      set iterm [$driver findITerm $input]
      lappend undo [list $driver $input [$iterm getNet] "" [expr {max(abs($ss), abs($ff))}]]
      $iterm disconnect
      $iterm connect $best
      dict incr added [$best getName]
      incr moved
    }
  }
  puts "Stage leaves: [llength $held] beyond $trim ps, $moved hung on another tree net, $delayed delayed, $fixed not on the free tree"
  foreach entry $held {
    lassign $entry driver input ss ff own_ss own_ff own
    puts [format "  leaf %s (%s) on %s: %+.1f ps at SS, %+.1f ps at FF before" [$driver getName] [[$driver getMaster] getName] $own $ss $ff]
  }
  return $undo
}

# Put leaves back on the nets that trim_stage_leaves took them from
# Each leaf's worst mean offset over SS and FF, by driver name
proc leaf_errors {insts} {
  set leaves {}
  dict for {inst corners} [stage_offsets $insts] {
    set net [[[sta::sta_to_db_inst [get_cells $inst]] findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict lappend leaves [[$iterm getInst] getName] $corners
      }
    }
  }
  return [dict map {name list} $leaves {
    expr {max(abs([tcl::mathop::+ {*}[lmap c $list {dict get $c ss}]] / [llength $list]),
              abs([tcl::mathop::+ {*}[lmap c $list {dict get $c ff}]] / [llength $list]))}
  }]
}

proc undo_stage_moves {undo} {
  foreach move $undo {
    lassign $move driver input net delay
    set iterm [$driver findITerm $input]
    $iterm disconnect
    $iterm connect $net
    if {$delay ne ""} {
      set output [[$delay findITerm Y] getNet]
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $output
    }
  }
}

# Put a delay buffer in front of a leaf's clock input and return it
set ::stage_delays 0
proc delay_clock_pin {inst input name master} {
  set block [ord::get_db_block]
  lassign [$inst getLocation] x y
  set iterm [$inst findITerm $input]
  set net [$iterm getNet]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$delay findITerm A] connect $net
  [$delay findITerm Y] connect $output
  $iterm disconnect
  $iterm connect $output
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  return $delay
}

# Sum over the stage registers of the ps by which each lies beyond the trim
# at its worse corner
proc stage_excess {insts trim} {
  set excess 0.0
  dict for {inst corners} [stage_offsets $insts] {
    set error [expr {max(abs([dict get $corners ss]), abs([dict get $corners ff]))}]
    if {$error > $trim} {
      set excess [expr {$excess + $error - $trim}]
    }
  }
  return $excess
}

# Trim in rounds while the registers' excess beyond the trim falls. After
# each round the moves that left their leaf further off are undone (the
# estimate leaves out the load that a move adds to its new net), and a
# round that leaves a larger excess is undone whole.
proc trim_stage_tree {insts root_net trim ps_per_um {rounds 8}} {
  estimate_parasitics -placement
  report_stage_offsets "Stage registers before the trim" $insts $trim
  set best [stage_excess $insts $trim]
  for {set round 0} {$round < $rounds && $best > 0} {incr round} {
    set undo [trim_stage_leaves $insts $root_net $trim $ps_per_um]
    if {![llength $undo]} {
      break
    }
    estimate_parasitics -placement
    set errors [leaf_errors $insts]
    set worse {}
    set kept {}
    foreach move $undo {
      set name [[lindex $move 0] getName]
      if {[dict exists $errors $name] && [dict get $errors $name] > [lindex $move 4]} {
        lappend worse $move
      } else {
        lappend kept $move
      }
    }
    undo_stage_moves $worse
    estimate_parasitics -placement
    set excess [stage_excess $insts $trim]
    puts [format "Trim %d: %d of %d moves undone, their leaves further off; excess %.0f ps, %.0f before" \
      $round [llength $worse] [llength $undo] $excess $best]
    report_stage_offsets "Stage registers, trim $round" $insts $trim
    if {$excess >= $best} {
      undo_stage_moves $kept
      estimate_parasitics -placement
      puts "Trim $round undone"
      break
    }
    set best $excess
  }
}

# Move each clock gate that lies more than span um from its registers'
# centre to that centre, ahead of the tree builder. split_clock_gates moves
# each gate to its first group's centre, but the legalizer puts a gate that
# belongs to a slice column's fence back inside it: in run T28's trial two
# gates stood 130 um from their registers (the feedback writer's hold
# records, outside the fences), +94 and +63 ps late, and the trim could not
# bring them back.
proc centre_clock_gates {span} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        incr sum_x $sink_x
        incr sum_y $sink_y
        incr sinks
      }
    }
    if {!$sinks} {
      continue
    }
    lassign [$inst getLocation] x y
    set centre_x [expr {$sum_x / $sinks}]
    set centre_y [expr {$sum_y / $sinks}]
    if {[ord::dbu_to_microns [expr {abs($centre_x - $x) + abs($centre_y - $y)}]] > $span} {
      # A gate in a slice column's fence leaves it: the legalizer put both
      # gates back inside the fence otherwise
      set group [$inst getGroup]
      if {$group ne "NULL"} {
        $group removeInst $inst
      }
      $inst setLocation $centre_x $centre_y
      incr moved
    }
  }
  detailed_placement {*}$::env(DPL_ARGS)
  puts "Clock gates: $moved moved to their registers' centre"
}
