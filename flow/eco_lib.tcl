# Procedures of the ECO stages on the routed layout (flow/eco.tcl and
# flow/eco_local.tcl)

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
  read_extracted $spef
}

proc read_extracted {spef} {
  global corners
  if {[llength $corners] > 1} {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}

# Cells that an ECO may not resize: those named in the dict ::eco_held
# (the late change's frozen cells; empty elsewhere)
proc cell_is_held {name} {
  return [expr {[info exists ::eco_held] && [dict exists $::eco_held $name]}]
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

# Pins over the slew limit on the extracted parasitics, as the report of
# check types lists them
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
      lappend pins $pin
    }
  }
  return $pins
}

# The next larger cell of a master's family (its name up to the drive
# strength, the same threshold voltage and the same pins), or "".
proc next_size {master} {
  if {![regexp {^(.+?)(x[0-9p]+[a-zA-Z]*)_(ASAP7_75t_[A-Z]+)$} $master -> family drive vt]} {
    return ""
  }
  # a master has a cell in each corner's library; one of them serves
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  if {$cell eq ""} {
    return ""
  }
  set ports [lsort [lmap p [get_lib_pins -of_objects $cell] {get_name $p}]]
  set area [get_property $cell area]
  set best ""
  set best_area 1e9
  set seen [dict create]
  foreach other [get_lib_cells -quiet */${family}x*_$vt] {
    set name [get_name $other]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    if {![regexp "^[string map {. \\.} $family]x\[0-9p\]+\[a-zA-Z\]*_$vt\$" $name]
        || [string match *DC* $name] != [string match *DC* $master]} {
      continue
    }
    set banned 0
    foreach pattern $::dont_use_cells {
      if {[string match $pattern $name]} {
        set banned 1
      }
    }
    if {$banned} {
      continue
    }
    if {[lsort [lmap p [get_lib_pins -of_objects $other] {get_name $p}]] ne $ports} {
      continue
    }
    set other_area [get_property $other area]
    if {$other_area > $area && $other_area < $best_area} {
      set best $name
      set best_area $other_area
    }
  }
  return $best
}

# A cell that drives a pin over the slew limit takes the next larger size
# of its family, up to five rounds
proc upsize_slew_drivers {} {
  for {set round 0} {$round < 5} {incr round} {
    set pins [slew_violators]
    puts "ECO: [llength $pins] pins over the slew limit on the extracted parasitics"
    if {![llength $pins]} {
      return
    }
    set done [dict create]
    set changed 0
    foreach name $pins {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [get_cells -of_objects $driver]
        set inst_name [get_full_name $inst]
        if {[dict exists $done $inst_name]} {
          continue
        }
        dict set done $inst_name 1
        if {[cell_is_held $inst_name]} {
          puts "ECO: $inst_name drives $name over the slew limit and is held"
          continue
        }
        set master [get_name [get_lib_cells -of_objects $inst]]
        set next [next_size $master]
        if {$next eq ""} {
          puts "ECO: $inst_name ($master) drives $name over the slew limit and has no larger size"
          continue
        }
        replace_cell $inst_name $next
        incr changed
        puts "ECO: $inst_name $master to $next for $name"
      }
    }
    if {!$changed} {
      return
    }
  }
}

# A pin over the slew limit at the far end of a long wire: the extracted
# wire, not the driver, sets its slew (run 21: a BUFx2 to BUFx10 took
# _32708_/A only from 511 to 453 ps over 91 um), and the placement
# estimate saw none of them. Each such group of pins on a net gets a
# buffer halfway between the driver and the pins.
# An instance by the timer's name: as given, without the escapes, or with
# its bus brackets escaped as the database writes them (run E26: the pins
# of result_data[214]_reg were not found, "no place found")
proc find_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {\\ ""} $name] [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  return NULL
}

proc pin_is_block {name} {
  set block [ord::get_db_block]
  if {![regexp {^(.*)/([^/]+)$} $name -> inst_name term_name]} {
    return 0
  }
  set inst [find_inst $inst_name]
  return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}
proc pin_xy {name} {
  set block [ord::get_db_block]
  if {![regexp {^(.*)/([^/]+)$} $name -> inst_name term_name]} {
    return {}
  }
  set inst [find_inst $inst_name]
  if {$inst eq "NULL"} {
    return {}
  }
  lassign [[$inst findITerm $term_name] getAvgXY] found x y
  return [list $x $y]
}

# With at_blocks set, a net that a hardened block or a macro drives gets
# its buffer just beside the driver's pin, since the block's output
# cannot be resized (top run T25: u_slice1 drove wire11528/A at 546.6 ps).
# A held driver (a frozen cell of the late change, cell_is_held) cannot be
# resized either, so its net gets a buffer however short.
proc buffer_slow_wires {min_um master {at_blocks 0}} {
  set groups [dict create]
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $name
  }
  set count 0
  dict for {net_name loads} $groups {
    set net [get_nets -of_objects [get_pins [lindex $loads 0]]]
    set driver {}
    set from_port 0
    set held 0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set driver [pin_xy [get_full_name $pin]]
      if {$at_blocks && [pin_is_block [get_full_name $pin]]} {
        set from_port 1
      }
      if {[cell_is_held [get_full_name [get_cells -of_objects $pin]]]} {
        set held 1
      }
    }
    if {![llength $driver]} {
      set die [[ord::get_db_block] getDieArea]
      set margin [ord::microns_to_dbu 1.0]
      foreach port [get_ports -quiet -of_objects $net] {
        set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
        if {$bterm ne "NULL"} {
          set box [$bterm getBBox]
          set px [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$die xMin] + $margin), [$die xMax] - $margin)}]
          set py [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$die yMin] + $margin), [$die yMax] - $margin)}]
          set driver [list $px $py]
          set from_port 1
        }
      }
    }
    set xs {}
    set ys {}
    foreach name $loads {
      lassign [pin_xy $name] x y
      if {$x ne ""} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $driver] || ![llength $xs]} {
      puts "ECO: no place found for the pins of $net_name"
      continue
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set distance [ord::dbu_to_microns [expr {abs([lindex $driver 0] - $x) + abs([lindex $driver 1] - $y)}]]
    if {$from_port} {
      # an input port's driving cell cannot be resized: the buffer stands
      # just inside the port (run 21: hold12982/A at 350 ps on the net of
      # an input port)
      set mx [ord::dbu_to_microns [lindex $driver 0]]
      set my [ord::dbu_to_microns [lindex $driver 1]]
    } elseif {$distance < $min_um && !$held} {
      puts [format "ECO: pins of %s over the slew limit %.1f um from the driver, left to resizing" $net_name $distance]
      continue
    } elseif {$held} {
      # a quarter of the way: the held driver keeps a short wire (run E27:
      # _32375_, an INVx1, still drove 29 um over the limit from halfway)
      set mx [ord::dbu_to_microns [expr {(3 * [lindex $driver 0] + $x) / 4}]]
      set my [ord::dbu_to_microns [expr {(3 * [lindex $driver 1] + $y) / 4}]]
    } else {
      set mx [ord::dbu_to_microns [expr {([lindex $driver 0] + $x) / 2}]]
      set my [ord::dbu_to_microns [expr {([lindex $driver 1] + $y) / 2}]]
    }
    insert_buffer -buffer_cell $master -net $net -load_pins [get_pins $loads] \
      -location [list $mx $my] -buffer_name eco_slew_buf
    puts [format "ECO: buffer for %d pins of %s, %.1f um from the driver" [llength $loads] $net_name $distance]
    incr count
  }
  return $count
}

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

# The nets on the router's markers of an earlier route lose their
# non-default rule and a pin is connected again, so that the incremental
# global route takes them; returns their names
proc release_marker_nets {report} {
  set marked {}
  foreach name [marker_nets $report] {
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
  return $marked
}

# The nets whose pins changed or whose cells are new, resized or moved
# between two snapshots, and the nets named in $extra: a dict of names and
# the count of such cells
proc touched_nets {before after extra} {
  set touched [dict create]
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
  foreach name $extra {
    dict set touched $name 1
  }
  return [list $touched $moved]
}

# Destroy the wires of the named nets; returns how many had one
proc destroy_wires {names} {
  set destroyed 0
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  return $destroyed
}

# Markers in a detailed route's report; a missing report counts none only
# when the router wrote none because it found none
proc count_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set markers [regexp -all -line {^violation type} [read $file]]
  close $file
  return $markers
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
