# Flat timing of the top and its four slices

set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set path_count 5
file mkdir $out_dir
set_cmd_units -time ps -capacitance fF

proc step {text} {
  puts "flat_timing: $text"
  flush stdout
}

# Lines that begin with "figure" or "path" are read back by flat_timing.py.
proc figure {name value} {
  puts [format "figure %s %.2f" $name $value]
}

# Read the corner's cell views
step "reading $corner libraries"
set tag [string toupper $corner]
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz SEQ_${vt}_${tag}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$name
  }
}
# The SRAMs have a typical view only, which serves both corners.
foreach name {fakeram7_64x256 fakeram7_128x64 fakeram_256x64} {
  read_liberty $lib_dir/$name.lib
}

# Link the top with the slice as a module
step "reading $::env(TOP_NETLIST) and $::env(SLICE_NETLIST)"
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(SLICE_NETLIST)
link_design tru
foreach slice $slices {
  set cell [get_cells -quiet $slice]
  if {![llength $cell] || ![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne "tru_slice"} {
    error "$slice is not a linked tru_slice module instance"
  }
}
step "linked tru with [llength $slices] slices flattened"

# Read every SPEF before anything is timed. OpenSTA keeps the reduced
# parasitics of a net once it has timed it, so a boundary net timed before
# the slices' SPEFs are read would miss its slice half.
if {$::env(NO_SPEF) eq "1"} {
  puts "flat_timing: ******************************************************"
  puts "flat_timing: NO_SPEF=1: no parasitics are read, wires have no delay"
  puts "flat_timing: ******************************************************"
  figure no_spef 1
} else {
  step "reading $::env(TOP_SPEF)"
  read_spef $::env(TOP_SPEF)
  foreach slice $slices {
    step "reading $::env(SLICE_SPEF) into $slice"
    read_spef -path $slice $::env(SLICE_SPEF)
  }
  figure no_spef 0
}

# Read the func mode constraints. With clock_tree_built set, the port
# budgets count from the propagated mean arrival, as after the tree.
step "reading $::env(FUNC_SDC)"
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Give the slice SRAMs the 10% that their typical view needs. The top's
# constraints derate only its own SRAMs, because they see the slice as a
# macro.
set slice_srams [get_lib_cells -quiet {*/fakeram7_64x256 */fakeram7_128x64}]
if {[llength $slice_srams] != 2} {
  error "the slice SRAM cells are not loaded"
}
set_timing_derate -early -cell_delay 0.90 $slice_srams
set_timing_derate -late -cell_delay 1.10 $slice_srams
step "slice SRAMs derated by 10% as in the slice constraints"

# Check the annotation. A driver without loads (an unused SRAM output) has
# no wire to annotate and is left out.
if {$::env(NO_SPEF) ne "1"} {
  set annotation $out_dir/parasitics.rpt
  report_parasitic_annotation -report_unannotated > $annotation
  set file [open $annotation]
  set lines [split [read $file] "\n"]
  close $file
  set unannotated {}
  set partial {}
  set section ""
  foreach line $lines {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
      set section unannotated
      set unannotated_count $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
      set section partial
      set partial_count $count
    } elseif {[string trim $line] ne "" && $section ne ""} {
      lappend $section [string trim $line]
    }
  }
  if {![info exists unannotated_count] || ![info exists partial_count]} {
    error "unreadable annotation report $annotation"
  }
  set loaded 0
  foreach name $unannotated {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
      if {[llength $pin]} {
        set pin [sta::get_port_pin $pin]
      }
    }
    if {![llength $pin]} {
      error "annotation report names $name, which is not in the design"
    }
    set net [$pin net]
    if {$net ne "NULL" && $net ne "" && [llength [sta::net_load_pins $net]]} {
      if {$loaded < 10} {
        puts "flat_timing: no parasitics on the net of $name"
      }
      incr loaded
    }
  }
  foreach name [lrange $partial 0 9] {
    puts "flat_timing: partial parasitics on the net of $name"
  }
  figure unannotated_drivers $loaded
  figure partially_annotated_drivers $partial_count
  step "annotation: $unannotated_count drivers without parasitics, $loaded of them with loads,\
    $partial_count partially annotated (see $annotation)"
}

# Slack and worst paths
step "timing"
foreach {check side} {setup max hold min} {
  figure ${check}_wns_ps [worst_slack -$side]
  figure ${check}_tns_ps [total_negative_slack -$side]
  set ends [find_timing_paths -path_delay $side -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack]
  set ranked {}
  foreach end $ends {
    # a path bound only by set_max_delay has no endpoint clock
    set end_clock [get_property $end endpoint_clock]
    set clock_name [expr {$end_clock eq "NULL" || $end_clock eq "" ? "none" : [get_name $end_clock]}]
    lappend ranked [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]] $clock_name]
  }
  set rank 0
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$path_count - 1}]] {
    lassign $entry slack from to clock
    puts [format "path %s %d %.1f %s %s %s" $check [incr rank] $slack $clock $from $to]
  }
  report_checks -path_delay $side -group_path_count $path_count -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/${check}_paths.rpt
}

# Clock latency at every flop and SRAM clock pin of clk, from the clk port.
# Latency is that of the rising edge with the tree propagated, taken midway
# between the early and late arrivals with the loaded derates.
step "clock latency"
set clock [get_clocks clk]
set sink_pins [all_registers -clock clk -edge_triggered -clock_pins]
set flops 0
set srams 0
set sinks {}
foreach pin $sink_pins {
  if {[string match ICG* [get_property [$pin instance] ref_name]]} {
    continue
  }
  lappend sinks [list $pin flop]
  incr flops
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*" *] {
  set clock_pins [get_pins -of_objects $cell -filter "direction == input && is_clock"]
  if {[llength $clock_pins] != 1} {
    error "[get_full_name $cell] has [llength $clock_pins] clock pins"
  }
  lappend sinks [list [lindex $clock_pins 0] sram]
  incr srams
}
if {!$flops || !$srams} {
  error "found $flops flops and $srams SRAMs on clk"
}

proc latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL" || $path eq ""} {
      error "no clock arrival at [get_full_name $pin]"
    }
    # Take the clock edge from the path's tag, which names it as "clk ^".
    if {![regexp {\s(\S+) ([\^v]) \(clock (prop|ideal)\)} [$path tag] -> clock edge mode]} {
      error "unreadable arrival tag '[$path tag]' at [get_full_name $pin]"
    }
    if {$clock ne "clk" || $edge ne "^" || $mode ne "prop"} {
      error "[get_full_name $pin] is reached by $clock $edge ($mode), not by the propagated rising edge of clk"
    }
    set time($side) [expr {[$path arrival] * 1e12}]
  }
  return [expr {($time(min) + $time(max)) / 2.0}]
}

set latest -1e30
set earliest 1e30
dict set groups top {}
foreach slice $slices {
  dict set groups $slice {}
}
foreach entry $sinks {
  lassign $entry pin kind
  set name [get_full_name $pin]
  set time [latency $pin]
  set level top
  regexp {^(u_slice\d+)/} $name -> level
  dict lappend groups $level [list $time $kind $name]
  if {$time > $latest} {
    set latest $time
    set latest_pin $name
  }
  if {$time < $earliest} {
    set earliest $time
    set earliest_pin $name
  }
}
step "$flops flops and $srams SRAMs on clk"
puts "flat_timing: latest  [format %.1f $latest] ps at $latest_pin"
puts "flat_timing: earliest [format %.1f $earliest] ps at $earliest_pin"
figure clock_sinks [llength $sinks]
figure clock_insertion_ps $latest
figure clock_earliest_ps $earliest
figure clock_skew_ps [expr {$latest - $earliest}]

# Insertion of each slice from the leaf pins on its clk net
set slice_times {}
foreach slice $slices {
  set entry_pins [get_pins -quiet -of_objects [get_nets -quiet $slice/clk] -filter "direction == input"]
  if {![llength $entry_pins]} {
    error "no cells on $slice/clk"
  }
  set entry 1e30
  foreach pin $entry_pins {
    set entry [expr {min($entry, [latency $pin])}]
  }
  set times [lmap item [dict get $groups $slice] {lindex $item 0}]
  if {![llength $times]} {
    error "no clock sinks in $slice"
  }
  lappend slice_times {*}$times
  set index [string range $slice end end]
  figure slice${index}_clock_pin_ps $entry
  figure slice${index}_insertion_ps [expr {[tcl::mathfunc::max {*}$times] - $entry}]
  figure slice${index}_skew_ps [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  figure slice${index}_mean_ps [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Top registers against the slices' mean arrival
set slice_mean [expr {[tcl::mathop::+ {*}$slice_times] / [llength $slice_times]}]
set offsets {}
set top_offset [dict create]
foreach item [dict get $groups top] {
  lassign $item time kind name
  set offset [expr {$time - $slice_mean}]
  dict set top_offset [string range $name 0 [string last / $name]-1] $offset
  if {$kind eq "flop"} {
    lappend offsets $offset
  }
}
if {![llength $offsets]} {
  error "no top registers on clk"
}
figure slices_mean_ps $slice_mean
figure top_registers [llength $offsets]
figure top_offset_min_ps [tcl::mathfunc::min {*}$offsets]
figure top_offset_max_ps [tcl::mathfunc::max {*}$offsets]

# Find the top's south stage registers by connectivity: every top register
# that a slice's south input is timed from, or a south output is timed to.
# A run that finds none reports none, and flat_timing.py fails it.
step "south stage registers"
set stage_bound $::env(STAGE_OFFSET)
set slice_inputs {}
set slice_outputs {}
foreach slice $slices {
  foreach pattern $::env(SOUTH_PORTS) {
    foreach pin [get_pins -quiet $slice/$pattern] {
      if {[get_property $pin direction] eq "input"} {
        lappend slice_inputs $pin
      } else {
        lappend slice_outputs $pin
      }
    }
  }
}
set stage_pins {}
if {[llength $slice_inputs]} {
  lappend stage_pins {*}[get_fanin -to $slice_inputs -flat -startpoints_only -trace_arcs all]
}
if {[llength $slice_outputs]} {
  lappend stage_pins {*}[get_fanout -from $slice_outputs -flat -endpoints_only -trace_arcs all]
}
set stage [dict create]
set other_clock 0
set clock_gates 0
foreach pin $stage_pins {
  if {[$pin is_top_level_port]} {
    continue
  }
  set instance [get_full_name [$pin instance]]
  if {[regexp {^u_slice\d+/} $instance] || [dict exists $stage $instance]} {
    continue
  }
  if {[dict exists $top_offset $instance]} {
    dict set stage $instance [dict get $top_offset $instance]
  } elseif {[string match ICG* [get_property [$pin instance] ref_name]]} {
    incr clock_gates
  } else {
    puts "flat_timing: stage register $instance ([get_property [$pin instance] ref_name]) is not a sink of clk"
    dict set stage $instance {}
    incr other_clock
  }
}
set stage_offsets [lsearch -all -inline -not -exact [dict values $stage] {}]
step "[llength $slice_inputs] south inputs and [llength $slice_outputs] south outputs of the slices,\
  [llength $stage_offsets] stage registers on clk, $other_clock elsewhere, $clock_gates clock gates left out"
set outside 0
foreach {instance offset} [dict get $stage] {
  if {$offset ne "" && abs($offset) > $stage_bound} {
    if {$outside < 20} {
      puts [format "flat_timing: stage register %s at %+.1f ps, beyond %s ps" $instance $offset $stage_bound]
    }
    incr outside
  }
}
if {![llength $stage_offsets]} {
  puts "flat_timing: no top register is timed to or from the slices' south pins ($::env(SOUTH_PORTS))"
  lappend stage_offsets 0
}
figure stage_registers [expr {[dict size $stage] - $other_clock}]
figure stage_offset_min_ps [tcl::mathfunc::min {*}$stage_offsets]
figure stage_offset_max_ps [tcl::mathfunc::max {*}$stage_offsets]
figure stage_registers_outside $outside
figure stage_registers_other_clock $other_clock

# Keep every sink's latency for inspection
set file [open $out_dir/clock_latency.txt w]
dict for {level items} $groups {
  foreach item [lsort -real -index 0 $items] {
    lassign $item time kind name
    puts $file [format "%-8s %-4s %8.1f %s" $level $kind $time $name]
  }
}
close $file
step "session complete"
