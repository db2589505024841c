# Clock tree procedures shared by both levels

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

# Split every clock gate whose flops are more than limit or lie more than
# span um apart (half perimeter) into copies, each with a compact group, and
# move the gates to the given master. Each gate then drives its flops
# straight as a leaf of the tree. Left whole, the builder hung a subtree of
# two or three levels under every gate, and balancing them put 360 to 470 ps
# of insertion on the flops.
proc split_clock_gates {limit span master_name} {
  set block [ord::get_db_block]
  set span [ord::microns_to_dbu $span]
  set gate_master [[ord::get_db] findMaster $master_name]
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
    set chunks [split_sinks $sinks $limit $span]
    if {[llength $chunks] == 1} {
      continue
    }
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
  detailed_placement {*}$::env(DPL_ARGS)
  puts "Clock gates: $gates on $master_name, $clones copies added"
}

# Take the clock pins of macros (SRAMs, hardened blocks) off their nets and
# return them with their net names
proc hold_back_macro_clocks {pattern} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} {
      set pin [$inst findITerm clk]
      lappend held [list $pin [[$pin getNet] getName]]
      $pin disconnect
    }
  }
  return $held
}

# Give each held macro clock pin a buffer of its own just outside the
# macro's edge nearest the pin, and hand back entries for hang_by_arrival
# whose pin is the buffer's input and whose probe is the macro's pin. An
# SRAM's clock pin takes 25 fF: hung straight on a leaf, staging bank 0
# loaded clkbuf_leaf_8_clk to 117 fF and 138 ps of slew at SS in run 22,
# and the 31 clock gates on that leaf clocked their port registers up to
# 59 ps after the mean (rf_data[378]_reg) and bank 0's write data missed
# hold by 1.8 ps at FF.
proc buffer_macro_clocks {held master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set gap [ord::microns_to_dbu 1.5]
  set entries {}
  foreach entry $held {
    lassign $entry pin own
    set inst [$pin getInst]
    lassign [$pin getAvgXY] found px py
    set box [$inst getBBox]
    set sides [list \
      [list [expr {$px - [$box xMin]}] [expr {[$box xMin] - $gap - [$master getWidth]}] $py] \
      [list [expr {[$box xMax] - $px}] [expr {[$box xMax] + $gap}] $py] \
      [list [expr {$py - [$box yMin]}] $px [expr {[$box yMin] - $gap - [$master getHeight]}]] \
      [list [expr {[$box yMax] - $py}] $px [expr {[$box yMax] + $gap}]]]
    lassign [lindex [lsort -integer -index 0 $sides] 0] - x y
    set name "[regsub -all {\W} [$inst getName] _]_clkbuf"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend entries [list [$buffer findITerm A] $own [list "[$inst getName]/[[$pin getMTerm] getName]"]]
    puts "[$inst getName] clock pin behind its own buffer $name"
  }
  return $entries
}

# Nets of a buffer tree, from its root down to its leaves
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|CKINV)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets {*}[tree_nets $output]
      }
    }
  }
  return $nets
}

# Hang each held pin on the tree net, among those whose drivers lie
# nearest (six unless given), that brings its arrival at SS closest to a target in ps. An
# entry may name probe pins whose mean arrival counts in place of the held
# pin's, such as the registers below a held buffer.
proc hang_by_arrival {held nets target {nearest 6}} {
  foreach entry $held {
    set pin [lindex $entry 0]
    set probes [lindex $entry 2]
    if {![llength $probes]} {
      set probes [list "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
    }
    lassign [$pin getAvgXY] found x y
    set ranked {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lassign [[$iterm getInst] getLocation] driver_x driver_y
          lappend ranked [list [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $net]
        }
      }
    }
    # The pin's own net is a candidate too: the nearest drivers may all be
    # leaves, a level too deep for a buffer that was itself a leaf
    set candidates [lmap item [lrange [lsort -real -index 0 $ranked] 0 [expr {$nearest - 1}]] {lindex $item 1}]
    set own [[ord::get_db_block] findNet [lindex $entry 1]]
    if {$own ne "NULL" && [lsearch -exact $candidates $own] < 0} {
      lappend candidates $own
    }
    set best ""
    set best_error 1e12
    foreach net $candidates {
      $pin connect $net
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      set total 0.0
      foreach name $probes {
        set arrival [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise 1]
        set total [expr {$total + 1e12 * [dict get $arrival clk ss]}]
      }
      set time [expr {$total / [llength $probes]}]
      if {abs($time - $target) < $best_error} {
        set best_error [expr {abs($time - $target)}]
        set best $net
        set best_time $time
      }
      $pin disconnect
    }
    $pin connect $best
    puts [format "%s clock on %s, %.1f ps against %.1f ps" [[$pin getInst] getName] \
      [$best getName] $best_time $target]
  }
}

# Register clock pins below a net, through buffers, inverters and gates
proc sink_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|CKINV|INV)} $master]} {
      set output [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master]} {
      set output [[$inst findITerm GCLK] getNet]
    } elseif {[regexp {^(DFF|SDF)} $master]} {
      lappend pins "[$inst getName]/CLK"
      continue
    } else {
      continue
    }
    if {$output ne "NULL"} {
      lappend pins {*}[sink_registers $output]
    }
  }
  return $pins
}

# Put a delay buffer in front of an instance's input A
proc delay_input {inst name} {
  set block [ord::get_db_block]
  lassign [$inst getLocation] x y
  set input [[$inst findITerm A] getNet]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
  set delayed [odb::dbNet_create $block $name]
  $delayed setSigType CLOCK
  [$delay findITerm A] connect $input
  [$delay findITerm Y] connect $delayed
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect $delayed
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
}

# Mean SS arrival in ps over named clock pins
proc mean_arrival {pin_names} {
  sta::worst_slack_cmd max
  set times {}
  foreach name $pin_names {
    set pin [get_pins $name]
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    lappend times [dict get $arrival clk ss]
  }
  return [expr {1e12 * [tcl::mathop::+ {*}$times] / [llength $times]}]
}

# The builder balances its tree of gates against its tree of flops
# coarsely, because it counts a gate's clock pin as a sink: the flops
# behind gates came out 30 to 75 ps after the others. Delay the early root
# until the two lie within half a delay buffer.
proc balance_roots {root_pins} {
  if {[llength $root_pins] != 2} {
    return
  }
  set_propagated_clock [all_clocks]
  set groups [lmap iterm $root_pins {sink_registers [[[$iterm getInst] findITerm Y] getNet]}]
  for {set round 0} {$round < 20} {incr round} {
    estimate_parasitics -placement
    set means [lmap group $groups {mean_arrival $group}]
    set gap [expr {[lindex $means 0] - [lindex $means 1]}]
    puts [format "Tree roots %d: %.1f ps (%d flops) and %.1f ps (%d flops)" $round \
      [lindex $means 0] [llength [lindex $groups 0]] [lindex $means 1] [llength [lindex $groups 1]]]
    if {abs($gap) <= 13.0} {
      break
    }
    set early [lindex $root_pins [expr {$gap < 0 ? 0 : 1}]]
    delay_input [$early getInst] clk_root_delay_$round
    detailed_placement {*}$::env(DPL_ARGS)
  }
}

# Split every leaf of the built tree whose sinks lie more than span um
# apart (half perimeter) into compact groups, each driven by a copy of the
# leaf's buffer at the group's centre, fed from the leaf buffer's own
# input net, and return the split leaves' buffers. The builder clusters the few flops that no gate drives into
# one leaf however far apart they lie: in the slice of run 18 one leaf
# buffer drove 21 flops from y = 17 to 156 um, and its pins' slew was
# 86 ps at TT against a limit of 60.
proc split_wide_leaves {root_net span group_span} {
  set block [ord::get_db_block]
  set span_dbu [ord::microns_to_dbu $span]
  set leaves 0
  set copies 0
  set split {}
  foreach net [tree_nets $root_net] {
    set driver ""
    set sinks {}
    set buffers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
          incr buffers
        }
        lappend sinks [list $iterm {*}[pin_position $iterm]]
      }
    }
    if {$driver eq "" || $buffers || [llength $sinks] < 2 \
        || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      continue
    }
    set xs [lmap entry $sinks {lindex $entry 1}]
    set ys [lmap entry $sinks {lindex $entry 2}]
    set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$extent <= $span_dbu} {
      continue
    }
    incr leaves
    set input [[$driver findITerm A] getNet]
    set chunks [split_sinks $sinks 1000000 [ord::microns_to_dbu $group_span]]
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
        $driver setLocation $x $y
        lappend split $driver
        incr number
        continue
      }
      set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split$number"]
      lappend split $copy
      [$copy findITerm A] connect $input
      set copy_net [odb::dbNet_create $block "[$net getName]_split$number"]
      $copy_net setSigType CLOCK
      [$copy findITerm Y] connect $copy_net
      foreach entry $chunk {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr number
      incr copies
    }
  }
  global_connect
  puts "Wide leaves: $leaves split, $copies buffer copies added"
  return $split
}

# Take the given buffers' inputs off the tree and hang each where the
# registers below it come closest to their mean arrival at SS. Fed from
# the leaf's input net, the far copies of a split leaf were clocked up to
# 80 ps after the mean (run 19). Buffers already within the tolerance in
# ps stay: at the top each trial costs a timing update, and 97 copies took
# half an hour.
proc balance_buffers {buffers root_net {tolerance 0.0} {nearest 6}} {
  if {![llength $buffers]} {
    return
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] name pins means
  set target [expr {1e12 * [dict get $means ss]}]
  set held {}
  set kept 0
  foreach buffer $buffers {
    set input [$buffer findITerm A]
    set probes [sink_registers [[$buffer findITerm Y] getNet]]
    if {![llength $probes]} {
      continue
    }
    if {$tolerance > 0 && abs([mean_arrival $probes] - $target) <= $tolerance} {
      incr kept
      continue
    }
    lappend held [list $input [[$input getNet] getName] $probes]
  }
  foreach entry $held {
    [lindex $entry 0] disconnect
  }
  puts "Split buffers: $kept within $tolerance ps of the mean, [llength $held] hung again"
  hang_by_arrival $held [tree_nets $root_net] $target $nearest
}

# The same by estimate, for a level where a timing update per trial is too
# slow (the top: about 30 s each). Each held buffer goes on the tree net
# whose driver's arrival, plus the wire to the buffer and the buffer's own
# delay to its registers, comes closest to the mean; the wire takes
# ps_per_um of delay for each um between the driver and the buffer, up to
# 50 um. Without a driver that near, the buffer keeps its own net. Only
# nets under the same branch of the root as the buffer's own net qualify:
# the tree builder gives the gates and the flops a branch each, and the
# later steps balance those branches at their roots. In run T32 the buffer
# of a split leaf in the feedback writer went under the gates' branch and
# its copy stayed under the flops' one, and after those steps the leaf's
# two halves were clocked 122 ps apart by the placement estimate (218 ps
# at global route, setup -130.7 ps between them); kept on their branch
# in a scratch run, the top's clock tree read insertion 548.4 against
# 605.9 ps and the global route -86.0 against -144.9 ps before repair
# (runs/top_t32.rst).
proc balance_buffers_by_estimate {buffers root_net tolerance ps_per_um} {
  if {![llength $buffers]} {
    return
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] name pins means
  set target [expr {1e12 * [dict get $means ss]}]
  # net name -> the net below the root's buffer that it lies under
  set branch_of [dict create]
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^(BUF|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set branch [[[$iterm getInst] findITerm Y] getNet]
    if {$branch ne "NULL"} {
      foreach net [tree_nets $branch] {
        dict set branch_of [$net getName] [$branch getName]
      }
    }
  }
  set held {}
  set kept 0
  foreach buffer $buffers {
    set probes [sink_registers [[$buffer findITerm Y] getNet]]
    if {![llength $probes]} {
      continue
    }
    set registers [mean_arrival $probes]
    if {abs($registers - $target) <= $tolerance} {
      incr kept
      continue
    }
    set input "[$buffer getName]/A"
    set arrival [::clock_arrival::at_vertex [lindex [[get_pins $input] vertices] 0] rise 1]
    lappend held [list $buffer [expr {$registers - 1e12 * [dict get $arrival clk ss]}] \
      [[[$buffer findITerm A] getNet] getName]]
  }
  foreach entry $held {
    [[lindex $entry 0] findITerm A] disconnect
  }
  sta::worst_slack_cmd max
  set drivers {}
  foreach net [tree_nets $root_net] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        lassign [[$iterm getInst] getLocation] x y
        lappend drivers [list $net [expr {1e12 * [dict get $arrival clk ss]}] $x $y]
      }
    }
  }
  foreach entry $held {
    lassign $entry buffer internal own
    lassign [$buffer getLocation] x y
    set best [[ord::get_db_block] findNet $own]
    set best_error 1e12
    foreach driver $drivers {
      lassign $driver net arrival driver_x driver_y
      if {[dict exists $branch_of $own] && (![dict exists $branch_of [$net getName]] \
          || [dict get $branch_of [$net getName]] ne [dict get $branch_of $own])} {
        continue
      }
      set distance [ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
      # a longer wire would need its own buffer, which this estimate leaves out
      if {$distance > 50.0} {
        continue
      }
      set error [expr {abs($arrival + $ps_per_um * $distance + $internal - $target)}]
      if {$error < $best_error} {
        set best_error $error
        set best $net
      }
    }
    [$buffer findITerm A] connect $best
  }
  estimate_parasitics -placement
  set worst 0.0
  foreach entry $held {
    set buffer [lindex $entry 0]
    set error [expr {[mean_arrival [sink_registers [[$buffer findITerm Y] getNet]]] - $target}]
    set worst [expr {max($worst, abs($error))}]
  }
  puts [format "Split buffers: %d within %.0f ps of the mean, %d hung again, worst now %.1f ps off" \
    $kept $tolerance [llength $held] $worst]
}
