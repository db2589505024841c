# Top floorplan

source $::env(FLOW_DIR)/common.tcl

read_verilog $build/1_synth.v
link_design $level
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# Leave one row at the south and north edges, whose rails would lie half
# outside the die and lose their vias to the grid.
set die_width 397.44
set die_height 198.72
set row_height 0.27
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]
source $platform/openRoad/make_tracks.tcl

# Top signals route on M2 to M7, and only M6 and M7 cross the slices.
set_routing_layers -signal M2-M7

# Find the slices by master and order them west to east by name.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tru_slice"} {
    lappend slices $inst
  }
}
set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]
if {[llength $slices] != 4} {
  error "expected 4 tru_slice instances, found [llength $slices]"
}

# Check the abstract against the planned slice outline.
set slice_master [[lindex $slices 0] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
if {abs($slice_width - 93.312) > 0.001 || abs($slice_height - 142.56) > 0.001} {
  error "tru_slice is $slice_width x $slice_height um, planned 93.312 x 142.56"
}

# place the slices
set edge_channel 1.728
set slice_channel 6.912
set strip_height 51.84
set index 0
foreach slice $slices {
  set x [expr {$edge_channel + $index * ($slice_width + $slice_channel)}]
  place_macro -macro_name [$slice getName] -location [list $x $strip_height] -orientation R0 -exact
  incr index
}

# Find the extent of the pins on a slice's south edge, its south pin window.
set window_left $slice_width
set window_right 0
foreach mterm [$slice_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$mterm getBBox]
  if {[$box yMin] < [um 1.0]} {
    set window_left [expr {min($window_left, [$box xMin] / double($dbu))}]
    set window_right [expr {max($window_right, [$box xMax] / double($dbu))}]
  }
}
puts "Slice south pin window: $window_left to $window_right um from its west edge"

# Find the feedback SRAMs by master and name.
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}
set bank0 [find_macro fakeram_256x64 *feedback_bank0*]
set bank1 [find_macro fakeram_256x64 *feedback_bank1*]

# The feedback writer sits in the strip between slices 2 and 3, next to the
# l1 pins. Bank 0 goes under the descriptor SRAM at the southeast of slice 2,
# mirrored so that its pins face east. Bank 1 goes under the east end of the
# fallback-coordinate SRAM at the southwest of slice 3, with its pins facing
# west. The offsets are those of the slice floorplan, from the slice origin.
set descriptor_x 75.492
set coordinates_right 34.33
set sram_y 4.32
set slice2_x [expr {[[[lindex $slices 2] getBBox] xMin] / double($dbu)}]
set slice3_x [expr {[[[lindex $slices 3] getBBox] xMin] / double($dbu)}]
set sram_width [expr {[[$bank0 getMaster] getWidth] / double($dbu)}]
set bank0_x [expr {$slice2_x + $descriptor_x}]
set bank1_x [expr {$slice3_x + $coordinates_right - $sram_width}]
place_macro -macro_name [$bank0 getName] -location [list $bank0_x $sram_y] -orientation MY -exact
place_macro -macro_name [$bank1 getName] -location [list $bank1_x $sram_y] -orientation R0 -exact

# Keep the SRAMs out from under every slice's south pin window.
foreach bank [list $bank0 $bank1] {
  set left [expr {[[$bank getBBox] xMin] / double($dbu)}]
  set right [expr {[[$bank getBBox] xMax] / double($dbu)}]
  foreach slice $slices {
    set slice_x [expr {[[$slice getBBox] xMin] / double($dbu)}]
    if {$right > $slice_x + $window_left && $left < $slice_x + $window_right} {
      error "[$bank getName] lies under the south pin window of [$slice getName]"
    }
  }
}

# Cut rows under the macros and their halos, then add taps.
set halo_x 1.728
set halo_y 1.08
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

# Keep the top's own wiring on M6 and M7 over the slices. The blockages stop
# short of the north and south edges, where the slice pins are.
set pin_clearance 1.08
foreach slice $slices {
  set box [$slice getBBox]
  foreach layer_name {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
      [$box xMin] [expr {[$box yMin] + [um $pin_clearance]}] \
      [$box xMax] [expr {[$box yMax] - [um $pin_clearance]}]
  }
}

# Place each slice's register stage in a region under its pin window: the
# flops that face the slice's south pins, and the few gates between them.
# High-fanout nets (enables, resets) are not followed, and a cell that two
# slices reach stays free.
set stage_depth 2
set stage_fanout 24
set index 0
set reached {}
foreach slice $slices {
  set frontier {}
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND CLOCK} || $net eq "NULL" || [[$mterm getBBox] yMin] >= [um 1.0]} {
      continue
    }
    lappend frontier $net
  }
  set members {}
  for {set depth 0} {$depth <= $stage_depth && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {[$net getITermCount] > $stage_fanout} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst isBlock] || [dict exists $members $inst]} {
          continue
        }
        dict set members $inst 1
        if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]] || $depth == $stage_depth} {
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getNet] ne "NULL" && [$other getNet] ne $net} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set frontier $next
  }
  foreach inst [dict keys $members] {
    dict lappend reached $inst $index
  }
  incr index
}

set index 0
foreach slice $slices {
  set slice_x [expr {[[$slice getBBox] xMin] / double($dbu)}]
  set region [odb::dbRegion_create $block "stage$index"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region \
    [um [expr {$slice_x + $window_left}]] [um 19.44] \
    [um [expr {$slice_x + $window_right}]] [um [expr {$strip_height - $halo_y}]]
  set group [odb::dbGroup_create $region "stage$index"]
  set members 0
  dict for {inst slices_reached} $reached {
    if {$slices_reached eq $index} {
      $group addInst $inst
      incr members
    }
  }
  puts "Region stage$index under [$slice getName]: $members cells"
  if {$members == 0} {
    error "no register stage cells found for [$slice getName]"
  }
  incr index
}

# Clock and core reset at the southwest corner, on M5 tracks.
set m5_offset 0.012
set m5_pitch 0.048
place_pin -pin_name clk -layer M5 -pin_size {0.024 0.192} \
  -location [list [expr {$m5_offset + 36 * $m5_pitch}] 0.096]
place_pin -pin_name rst_n -layer M5 -pin_size {0.024 0.192} \
  -location [list [expr {$m5_offset + 60 * $m5_pitch}] 0.096]

# Texture pipe ports in the middle of the south edge, L1 east of them
set_io_pin_constraint -pin_names [get_ports {ret_* rsq_*}] -region bottom:100.0-275.0
set_io_pin_constraint -pin_names [get_ports {l1_*}] -region bottom:296.0-340.0

# Register port and test ports on the west edge, the register port beside the strip
set_io_pin_constraint -pin_names [get_ports {cfg_*}] -region left:2.0-50.0
set_io_pin_constraint -pin_names [get_ports {scan_* test_mode}] -region left:54.0-196.0

# Sub-core ports on the north edge, above their slice
set index 0
foreach slice $slices {
  set box [$slice getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu)}]
  set_io_pin_constraint -pin_names [get_ports "rf${index}_* iss${index}_*"] -region top:$left-$right
  incr index
}

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0

report_stage 2_floorplan
write_checkpoint 2_floorplan
