# The top's south stage registers: every top register that a slice's south
# input is timed from, or that a south output is timed to, through any
# logic. make flat-clock finds the same set on the flat netlist and fails a
# layout where one lies more than the slice SDC's stage_offset from the
# slices' mean register arrival at SS or FF. The clock tree stage reports
# them against the same bound here, by estimate.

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

# Move each clock gate that lies more than span um from its registers'
# centre to that centre, ahead of the tree builder. split_clock_gates moves
# each gate to its first group's centre, but the legalizer puts a gate that
# belongs to a slice column's fence back inside it: in run T28's trial two
# gates stood 130 um from their registers (the feedback writer's hold
# records, outside the fences), +94 and +63 ps late against the slices'
# registers.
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
