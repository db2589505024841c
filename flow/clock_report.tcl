# Clock insertion report

# Print the latency from the clock pin to the flops behind clock gates, the
# flops on the free tree and the SRAMs, at each corner, as min, mean and max
proc report_insertion {{clock clk}} {
  sta::worst_slack_cmd max
  set groups {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [$pin instance]
    set cell [get_name [$inst cell]]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[string match fakeram* $cell]} {
      set group sram
    } elseif {[llength $driver] && [string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]} {
      set group gated
    } elseif {[string match ICG* $cell]} {
      continue
    } else {
      set group free
    }
    set vertex [lindex [$pin vertices] 0]
    dict for {key times} [::clock_arrival::at_vertex $vertex rise 1] {
      dict for {corner time} $times {
        dict lappend groups "$corner $group" [expr {$time * 1e12}]
      }
    }
  }
  set all {}
  foreach key [lsort [dict keys $groups]] {
    set times [dict get $groups $key]
    lassign $key corner group
    dict lappend all $corner {*}$times
    puts [format "Clock latency %-3s %-6s %5d pins  min %6.1f  mean %6.1f  max %6.1f ps" $corner $group \
      [llength $times] [tcl::mathfunc::min {*}$times] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]]
  }
  dict for {corner times} $all {
    puts [format "Clock insertion %-3s max %6.1f ps, skew %6.1f ps" $corner \
      [tcl::mathfunc::max {*}$times] [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
  }
}

# Write the mean register arrival of a clock at each corner, in ps, for
# the level above
proc write_clock_means {file_name {clock clk}} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    error "No propagated arrival for $clock"
  }
  set file [open $file_name w]
  dict for {corner time} $means {
    puts $file [format "mean %s %.1f" $corner [expr {$time * 1e12}]]
  }
  close $file
}
