# Late change on the frozen routed slice

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clock_report.tcl
source $::env(FLOW_DIR)/eco_lib.tcl
source $::env(ECO_DIR)/patch_module.tcl

# Only the nets that the patch touched, the nets of the cells that abut
# its cells and the scan-enable nets are routed again; every other net
# keeps its frozen wire. Run E26 routed every net again (82 minutes at four
# threads) and left 3 markers that its local second round could not clear
# either (run E27: the same M4 short at staging_data1[230] beside staging
# bank 1 and the M3 spacing between ret_data[4] and VDD, on nets that the
# patch does not touch and whose frozen wires were clean). Where the router
# stops on a pin without an access point (DRT-1231), the make rule names
# the pin in ECO_ACCESS_PINS and resumes from the checkpoint before the
# route (ECO_RESUME=1) with that pin's nets routed again too, as the local
# ECO round does (flow/eco_local.tcl).
set resume [expr {[info exists ::env(ECO_RESUME)] && $::env(ECO_RESUME)}]

# Start positions of the patch's new cells for the detailed placer, over
# the whole fence. Each cell first goes to the mean of the pins that it
# shares a net with (held cells' pins fixed, new cells' pins where the last
# pass put them; nets of more than 16 pins and clock, reset and supply
# nets left out), in 30 passes; the cells' order in x and in y is then
# spread evenly over the fence's width and height. Until E29f every new
# cell started at the fence's centre, and the detailed placer packed the
# 363 cells (40.4 um2) into the middle 11.5 um of the 21.6 um fence (81%
# of that area against 43% over the fence in run 28); the router's
# detours there gave nets of under 10 um 21 to 35 fF, and the change read
# -206.2 ps on its route's extraction.
proc place_new_cells {added fence} {
  set x0 [$fence xMin]
  set y0 [$fence yMin]
  set x1 [$fence xMax]
  set y1 [$fence yMax]
  set new [dict create]
  foreach inst $added {
    dict set new [$inst getName] [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  }
  # per new cell: {fixed_x_sum fixed_y_sum fixed_weight} and {neighbour weight} pairs
  set fixed [dict create]
  set links [dict create]
  foreach inst $added {
    set name [$inst getName]
    set fx 0.0
    set fy 0.0
    set fw 0.0
    set pairs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK RESET}} {
        continue
      }
      set pins [$net getITerms]
      set count [expr {[llength $pins] + [llength [$net getBTerms]]}]
      if {$count < 2 || $count > 16} {
        continue
      }
      set weight [expr {1.0 / ($count - 1)}]
      foreach other $pins {
        set other_name [[$other getInst] getName]
        if {$other_name eq $name} {
          continue
        }
        if {[dict exists $new $other_name]} {
          lappend pairs $other_name $weight
        } else {
          lassign [$other getAvgXY] found x y
          if {!$found} {
            lassign [[$other getInst] getLocation] x y
          }
          set fx [expr {$fx + $weight * $x}]
          set fy [expr {$fy + $weight * $y}]
          set fw [expr {$fw + $weight}]
        }
      }
    }
    dict set fixed $name [list $fx $fy $fw]
    dict set links $name $pairs
  }
  for {set pass 0} {$pass < 30} {incr pass} {
    set next [dict create]
    dict for {name position} $new {
      lassign [dict get $fixed $name] sx sy sw
      foreach {other weight} [dict get $links $name] {
        lassign [dict get $new $other] ox oy
        set sx [expr {$sx + $weight * $ox}]
        set sy [expr {$sy + $weight * $oy}]
        set sw [expr {$sw + $weight}]
      }
      if {$sw > 0} {
        dict set next $name [list [expr {$sx / $sw}] [expr {$sy / $sw}]]
      } else {
        dict set next $name $position
      }
    }
    set new $next
  }
  # Even spread of the order in x and in y
  set count [dict size $new]
  set by_x [lsort -real -index 1 [lmap {name position} $new {list $name [lindex $position 0]}]]
  set by_y [lsort -real -index 1 [lmap {name position} $new {list $name [lindex $position 1]}]]
  set block [ord::get_db_block]
  set spread [dict create]
  set rank 0
  foreach entry $by_x {
    dict set spread [lindex $entry 0] x [expr {$x0 + ($rank + 0.5) * ($x1 - $x0) / $count}]
    incr rank
  }
  set rank 0
  foreach entry $by_y {
    dict set spread [lindex $entry 0] y [expr {$y0 + ($rank + 0.5) * ($y1 - $y0) / $count}]
    incr rank
  }
  dict for {name at} $spread {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set x [expr {int([dict get $at x] - [$master getWidth] / 2)}]
    set y [expr {int([dict get $at y] - [$master getHeight] / 2)}]
    set x [expr {max($x0, min($x, $x1 - [$master getWidth]))}]
    set y [expr {max($y0, min($y, $y1 - [$master getHeight]))}]
    $inst setLocation $x $y
  }
  puts "ECO: $count new cells spread over the fence from their connections"
}
if {$resume} {
  load_checkpoint 7_1_grt
} else {
  read_db $::env(FROZEN_DB)
}
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-[lindex [split $::env(ROUTE_LAYERS) -] end] 0.25

if {!$resume} {

# Every frozen cell but the fill keeps its place
set frozen_status [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set frozen_status [$inst getName] [$inst getPlacementStatus]
  }
}
puts "ECO: [dict size $frozen_status] frozen cells besides fill"

# Take the fill out and open an incremental route
remove_fillers
set before [snapshot]
global_route -start_incremental

# Replace the LOD decision's cells by the patched module's
lassign [patch_module $::env(PATCH_DATA)] added removed
set region_group [$block findGroup lod_decision]
if {$region_group eq "NULL"} {
  error "ECO: no lod_decision group in the frozen database"
}
set fence [lindex [[$region_group getRegion] getBoundaries] 0]
foreach inst $added {
  $region_group addInst $inst
  $inst setPlacementStatus PLACED
}
place_new_cells $added $fence
global_connect

# Place the new cells in the fence's free sites, with every other cell held
set untouched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $frozen_status $name] && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    incr untouched
  }
}
puts "ECO: $untouched untouched cells locked, [llength $added] to place"
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $frozen_status $name] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [dict get $frozen_status $name]
  }
}
check_placement -verbose

# Time the patched placement
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Nets that touch a new cell
set touched [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
# The touched nets, the nets of the cells that abut a new cell and the
# scan-enable nets lose their wires; the others keep theirs
global_route -end_incremental -allow_congestion
# (with the nets whose pins changed: a net that lost a removed cell's pin)
lassign [touched_nets $before [snapshot] [dict keys $touched]] changed moved
set neighbours [nets_around $added]
set scan_enables [scan_enable_nets]
set access [access_pin_nets]
set rerouted [destroy_wires [concat [dict keys $changed] $neighbours $scan_enables $access]]
puts "ECO: [dict size $touched] nets touched by the patch ([dict size $changed] changed), [llength $neighbours] of abutting cells,\
  [llength $scan_enables] scan-enable nets, [llength $access] of access pins; $rerouted wires destroyed for the route"

# Record what changed for the records
set file [open $build/reports/eco_changes.txt w]
puts $file "frozen cells besides fill: [dict size $frozen_status]"
puts $file "cells removed: [llength $removed]"
puts $file "cells added: [llength $added]"
puts $file "untouched cells: $untouched"
puts $file "nets touched: [dict size $touched]"
puts $file "wires destroyed for the route: $rerouted"
foreach name $removed {
  puts $file "removed $name"
}
close $file
write_checkpoint 7_1_grt
} else {
  # The guides of the first attempt's global route are in the checkpoint
  set access [concat [scan_enable_nets] [access_pin_nets]]
  puts "ECO: resumed; [destroy_wires $access] wires destroyed on [llength $access] scan-enable and access pin nets"
}

# Route in detail
detailed_route -output_drc $build/reports/7_route_drc.rpt -output_maze $build/reports/7_maze.log \
  -droute_end_iter 30 -drc_report_iter_step 10 -verbose 1
set markers 0
if {[file exists $build/reports/7_route_drc.rpt]} {
  set file [open $build/reports/7_route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts "Router markers: $markers"
global_connect
check_supplies
set file [open $build/reports/eco_changes.txt a]
puts $file "router markers: $markers"
close $file
write_checkpoint 7_route
if {![design_is_routed]} {
  error "Unrouted nets remain"
}
