# Threshold-voltage swaps on the top's routed layout
#
# The last setup misses of a routed top are small: run T33's sign-off after
# its port buffers read -0.7 ps at SS on one endpoint
# (u_feedback_writer.in_record[8]_reg, whose last two gates were RVT). This
# stage swaps logic cells on the worst path of each setup endpoint below
# ECO_VT_SETUP_PS at SS to the next faster threshold voltage (R to L, L to
# SL), one cell at a time from the endpoint backwards, and keeps a swap
# only while the worst hold slack through the cell stays above
# ECO_VT_HOLD_PS at every corner. The three flavours of a cell share their
# footprint and their pin shapes (checked here before each swap), so the
# routed wires stay as they are and no routing follows. Timing is judged
# on the port stage's extraction.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_lib.tcl

set setup_margin $::env(ECO_VT_SETUP_PS)
set hold_margin $::env(ECO_VT_HOLD_PS)

# The pin shapes of a master, as a sorted list, for comparing flavours
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# The next faster flavour of a master with the same footprint and pins, or
# "" where there is none
proc faster_master {master} {
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base vt]} {
    return ""
  }
  set next [dict get {R L L SL} $vt]
  set other [[ord::get_db] findMaster ${base}_ASAP7_75t_$next]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]
      || [pin_shapes $other] ne [pin_shapes $master]} {
    return ""
  }
  return $other
}

# Worst hold slack in ps (the SDC's unit) through any pin of a cell, over
# the loaded corners
proc cell_hold_slack {inst_name} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $inst_name]] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set paths [find_timing_paths -through $pin -path_delay min -group_path_count 1]
    foreach path $paths {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

proc setup_slack_ps {endpoint} {
  set path [find_timing_paths -to $endpoint -path_delay max -corner ss -group_path_count 1]
  return [get_property $path slack]
}

load_checkpoint 7_eco_ports
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_extracted $build/7_eco_ports_after.spef
puts "Before the swaps:"
report_worst_slack -max
report_worst_slack -min

set swapped 0
set endpoints {}
foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 100 -slack_max $setup_margin] {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}
puts "ECO: [llength $endpoints] setup endpoints below $setup_margin ps at SS"
foreach endpoint [lsort -unique $endpoints] {
  set pin [get_pins $endpoint]
  set path [find_timing_paths -to $pin -path_delay max -corner ss -group_path_count 1]
  set cells {}
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    if {[$point_pin is_top_level_port]} {
      continue
    }
    set cell [get_full_name [$point_pin instance]]
    if {[lsearch -exact $cells $cell] < 0} {
      lappend cells $cell
    }
  }
  # from the endpoint backwards, logic cells only
  foreach cell [lreverse $cells] {
    if {[setup_slack_ps $pin] >= $setup_margin} {
      break
    }
    set inst [sta::sta_to_db_inst [get_cells $cell]]
    set master [$inst getMaster]
    if {[regexp {^(DFF|SDF|ICG|BUFx16|BUFx12)} [$master getName]] || [$master isBlock]} {
      continue
    }
    set faster [faster_master $master]
    if {$faster eq ""} {
      continue
    }
    set before [setup_slack_ps $pin]
    $inst swapMaster $faster
    set hold [cell_hold_slack $cell]
    set after [setup_slack_ps $pin]
    if {$hold < $hold_margin || $after <= $before} {
      $inst swapMaster $master
      puts [format "ECO: %s %s to %s undone (setup %+.2f to %+.2f ps, hold through it %+.2f ps)" \
        $cell [$master getName] [$faster getName] $before $after $hold]
      continue
    }
    puts [format "ECO: %s %s to %s: %s setup %+.2f to %+.2f ps, hold through it %+.2f ps" \
      $cell [$master getName] [$faster getName] $endpoint $before $after $hold]
    incr swapped
  }
}
puts "ECO: $swapped cells swapped to a faster threshold voltage"
puts "After the swaps:"
report_worst_slack -max
report_worst_slack -min
write_checkpoint 7_eco_vt
