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

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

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

# The slice must lie on the 1.728 x 2.16 um grid.
set slice_master [[lindex $slices 0] getMaster]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]
set steps_x [expr {$slice_width / 1.728}]
set steps_y [expr {$slice_height / 2.16}]
if {abs($steps_x - round($steps_x)) > 1e-6 || abs($steps_y - round($steps_y)) > 1e-6} {
  error "tru_slice is $slice_width x $slice_height um, off the 1.728 x 2.16 um grid"
}

# The outline follows the slice: four slices with 6.912 um channels, a
# 4.32 um band to the north, and a strip to the south that makes the block
# twice as wide as it is tall. The west and east edges take the smallest
# multiple of 1.728 um that puts the strip on the 2.16 um grid.
set slice_channel 6.912
set band_height 4.32
set edge_channel 0.0
for {set steps 1} {$steps <= 5} {incr steps} {
  set edge_channel [expr {1.728 * $steps}]
  set die_width [expr {2 * $edge_channel + 4 * $slice_width + 3 * $slice_channel}]
  set die_height [expr {$die_width / 2}]
  set strip_height [expr {$die_height - $slice_height - $band_height}]
  set steps_y [expr {$strip_height / 2.16}]
  if {abs($steps_y - round($steps_y)) < 1e-6} {
    break
  }
}
if {$strip_height < 51.84 || abs($steps_y - round($steps_y)) > 1e-6} {
  error "a 2:1 outline leaves a $strip_height um strip, under 51.84 um or off the 2.16 um grid"
}
puts [format "Outline %.3f x %.3f um, strip %.2f um, from a %.3f x %.3f um slice" \
  $die_width $die_height $strip_height $slice_width $slice_height]

# Leave one row at the south and north edges, whose rails would lie half
# outside the die and lose their vias to the grid.
set row_height 0.27
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]
source $platform/openRoad/make_tracks.tcl

# Top signals route on M2 to M7, and only M6 and M7 cross the slices.
set_routing_layers -signal M2-M7

# place the slices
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
    set window_left [expr {min($window_left, [microns [$box xMin]])}]
    set window_right [expr {max($window_right, [microns [$box xMax]])}]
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

# The feedback writer gathers records from all four slices, so it sits at
# the middle of the strip. Each 42 um bank leaves only 14 um of the strip's
# height to M2 and M4, so the banks stand at the strip's ends, where no
# slice's wires pass: bank 0 under slice 0's west SRAM column, mirrored so
# that its pins face east, and bank 1 under slice 3's descriptor SRAM, with
# its pins facing west, both towards the writer. With both banks beside
# the writer, where the wires of two slices from each side meet, a global
# route left 37,667 gcells of overflow (run T7); with them under slice 1's
# west column and slice 2's descriptor SRAM, where one slice's wires pass,
# 363 (run T9), in columns at each bank. The slice floorplan keeps its core
# 1.08 um in from its edges and puts its SRAMs against the core.
set slice_inset 1.08
set site 0.054
set sram_y 4.32
set slice0_x [microns [[[lindex $slices 0] getBBox] xMin]]
set slice3_x [microns [[[lindex $slices 3] getBBox] xMin]]
set sram_width [microns [[$bank0 getMaster] getWidth]]
set bank0_x [expr {$slice0_x + $slice_inset}]
set bank1_x [expr {$slice3_x + floor(($slice_width - $slice_inset - $sram_width) / $site) * $site}]
place_macro -macro_name [$bank0 getName] -location [list $bank0_x $sram_y] -orientation MY -exact
place_macro -macro_name [$bank1 getName] -location [list $bank1_x $sram_y] -orientation R0 -exact

# Keep the SRAMs out from under every slice's south pin window.
foreach bank [list $bank0 $bank1] {
  set left [microns [[$bank getBBox] xMin]]
  set right [microns [[$bank getBBox] xMax]]
  foreach slice $slices {
    set slice_x [microns [[$slice getBBox] xMin]]
    if {$right > $slice_x + $window_left && $left < $slice_x + $window_right} {
      error "[$bank getName] lies under the south pin window of [$slice getName]"
    }
  }
}

# Cut rows under the macros and their halos, then add taps. Rows narrower
# than a channel's 3.456 um, such as those beside the slices at the west and
# east edges, go too: the M5 straps can't reach both rails there.
set halo_x 1.728
set halo_y 1.08
# Use the slice's tap master. Sign-off's well check counts only the taps of
# masters that the top itself places, so with TAPCELL_ASAP7_75t_R here the
# slices' TAPCELL_ASAP7_75t_L taps went unseen and 300 n-wells a slice failed.
cut_rows -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 3.4
# Give tapcell the same halos: with its own default it cut the north
# band's rows above every slice down from 11 to 7 (run T20).
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x -halo_width_y $halo_y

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

# Collect the cells within a few gates of some nets, stopping at flops and
# skipping high-fanout nets such as enables and resets. At the last step
# only flops join: a gate there belongs to the logic beyond, and in run
# T19 the feedback writer's queue-count gate two steps from slice 0's
# feedback pins was placed under slice 0, 135 um from its flop.
proc reach {frontier depth_limit fanout_limit} {
  set members {}
  for {set depth 0} {$depth <= $depth_limit && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {[$net getITermCount] > $fanout_limit} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set flop [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
        if {[$inst isBlock] || [dict exists $members $inst] || ($depth == $depth_limit && !$flop)} {
          continue
        }
        dict set members $inst 1
        if {$flop || $depth == $depth_limit} {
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
  return [dict keys $members]
}

# Place each slice's register stage in a region under its pin window: the
# flops that face the slice's south pins, and the gates between them. A cell
# that two slices reach stays free.
set reached {}
set index 0
foreach slice $slices {
  set south_nets {}
  foreach iterm [$slice getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND CLOCK} && [$iterm getNet] ne "NULL"
        && [[$mterm getBBox] yMin] < [um 1.0]} {
      lappend south_nets [$iterm getNet]
    }
  }
  foreach inst [reach $south_nets 2 24] {
    # The feedback writer's hold registers pick one record of four into
    # its input register. Held under their slices, the pick crossed the
    # strip twice: -159.1 ps at global route in run T24, and -26.0 ps with
    # the writer's cells left free in probe T24b.
    if {[string match u_feedback_writer* [$inst getName]]} {
      continue
    }
    dict lappend reached $inst $index
  }
  incr index
}

# The regions reach down to the SRAMs' row. From y = 19.44 um they held
# their cells at 41% of the rows, and under slice 1, where the texture
# ports' buses cross, a global route left 131 gcells over, all horizontal
# and all at x = 160 to 200 um, y = 20 to 60 um (run T16).
set region_bottom $sram_y
set index 0
foreach slice $slices {
  set slice_x [microns [[$slice getBBox] xMin]]
  set region [odb::dbRegion_create $block "stage$index"]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region \
    [um [expr {$slice_x + $window_left}]] [um $region_bottom] \
    [um [expr {$slice_x + $window_right}]] [um [expr {$strip_height - $halo_y}]]
  set group [odb::dbGroup_create $region "stage$index"]
  set members 0
  dict for {inst slices_reached} $reached {
    if {$slices_reached eq $index} {
      $group addInst $inst
      incr members
    }
  }
  # The slice's reset copy joins its stage. Through the port enables every
  # slice reached all four copies, which the placer then left free: the
  # copy for slice 3 stood under slice 2, 100 um from its pin (run T20).
  foreach inst [$block getInsts] {
    if {[regexp "^u_slice_reset$index\[./\]" [$inst getName]] && [$inst getGroup] eq "NULL"} {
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

# The core reset synchronizer at the middle of the strip. Its output
# resets every unit of the strip, and released from the southwest corner,
# beside the reset pin, it reached the feedback writer 800 ps later; its
# clock leaf there also spanned 200 um, with a 134 ps slew and the flops
# clocked 130 ps after the writer's (run T10). The reset pin is
# asynchronous and bound only to a core clock period.
set sync_region [odb::dbRegion_create $block "core_reset_sync"]
$sync_region setRegionType INCLUSIVE
odb::dbBox_create $sync_region \
  [um [expr {$die_width / 2 - 6.0}]] [um 24.0] [um [expr {$die_width / 2 + 6.0}]] [um 34.0]
set sync_group [odb::dbGroup_create $sync_region "core_reset_sync"]
set members 0
foreach inst [$block getInsts] {
  if {[string match "u_core_reset_sync.*" [$inst getName]]} {
    $sync_group addInst $inst
    incr members
  }
}
# Add the test-mode gate behind the second stage, which drives the core
# reset. Left free, it was pulled 90 um west towards the test_mode pin and
# the reset to l1_valid missed setup by 35.3 ps (run T20).
foreach inst [$block getInsts] {
  if {![string match "u_core_reset_sync.second_stage*" [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$iterm getNet] getITerms] {
      set gate [$sink getInst]
      if {[$sink isInputSignal] && ![regexp {^(DFF|SDF)} [[$gate getMaster] getName]] && [$gate getGroup] eq "NULL"} {
        $sync_group addInst $gate
        incr members
      }
    }
  }
}
puts "Region core_reset_sync at the strip's middle: $members cells"
if {$members == 0} {
  error "no cells of the core reset synchronizer found"
}

# Clock and core reset at the southwest corner, on M5 tracks.
set m5_offset 0.012
set m5_pitch 0.048
place_pin -pin_name clk -layer M5 -pin_size {0.024 0.192} \
  -location [list [expr {$m5_offset + 36 * $m5_pitch}] 0.096]
place_pin -pin_name rst_n -layer M5 -pin_size {0.024 0.192} \
  -location [list [expr {$m5_offset + 60 * $m5_pitch}] 0.096]

# Texture pipe ports in the middle of the south edge, west of its centre,
# and the L1 ports east of them under the feedback writer.
set texture_left [format %.3f [expr {$die_width / 2 - 90.0}]]
set texture_right [format %.3f [expr {$die_width / 2}]]
set feedback_left [format %.3f [expr {$texture_right + 4.0}]]
set feedback_right [format %.3f [expr {$die_width / 2 + 90.0}]]
set_io_pin_constraint -pin_names [get_ports {ret_* rsq_*}] -region bottom:$texture_left-$texture_right
set_io_pin_constraint -pin_names [get_ports {l1_*}] -region bottom:$feedback_left-$feedback_right

# Register port and test ports on the west edge, where their logic is:
# north of feedback bank 0, from the strip up to 24 um beside slice 0,
# whose west channel carries the wires down to the strip. Pins further
# north would need buffers over the slices, far from any row.
set_io_pin_constraint -pin_names [get_ports {cfg_* scan_* test_mode}] \
  -region left:[expr {$sram_y + [microns [[$bank0 getMaster] getHeight]] + 2.0}]-[expr {$strip_height + 24.0}]

# Sub-core ports on the north edge, each straight above the slice pin that
# it meets, on the slice pin's layer (M3 or M5) and width, so that each
# crosses the 4.32 um band as one straight segment. Spread over the slice's width by the pin
# placer, a global route of the top left 17,414 gcells of M6 overflow in
# the band, where some 650 wires a slice ran sideways.
proc slice_iterm_x {net slice} {
  set north [expr {[[$slice getBBox] yMax] - [um 1.0]}]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $slice && [[$iterm getBBox] yMin] > $north} {
      set mpin [lindex [[$iterm getMTerm] getMPins] 0]
      set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
      return [list [$iterm getBBox] $layer]
    }
  }
  return {}
}
proc slice_pin_box {bterm slice} {
  set net [$bterm getNet]
  set box [slice_iterm_x $net $slice]
  if {$box ne {}} {
    return $box
  }
  # through the one gate or buffer between the port and the slice
  foreach iterm [$net getITerms] {
    foreach other [[$iterm getInst] getITerms] {
      set other_net [$other getNet]
      if {$other_net ne "NULL" && $other_net ne $net && [$other_net getSigType] ni {POWER GROUND}} {
        set box [slice_iterm_x $other_net $slice]
        if {$box ne {}} {
          return $box
        }
      }
    }
  }
  return {}
}
set north_pins 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(rf|iss)([0-3])_} [$bterm getName] all kind index]} {
    continue
  }
  set found [slice_pin_box $bterm [lindex $slices $index]]
  if {$found eq {}} {
    error "no slice pin found for port [$bterm getName]"
  }
  lassign $found box layer
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  place_pin -pin_name [$bterm getName] -layer $layer -force_to_die_boundary \
    -location [list [microns $x] [expr {$die_height - [microns $height] / 2}]] \
    -pin_size [list [microns $width] [microns $height]]
  incr north_pins
}
puts "Sub-core ports placed above their slice pins: $north_pins"

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0

# A buffer at each input port. The specification's driver is a BUFx2
# behind a 380 ps budget: unbuffered, rsq_ready drove 25 fF of wire to the
# reissue arbiter 125 um off in 121 ps, and its clock-gate enables missed
# setup by up to 47.9 ps after a development clock tree (run T13), so the
# texture, reissue and L1 inputs get a BUFx6f. Clocks go to the tree, and
# scan ports to the scan stage. Ports that meet a slice pin straight cross
# the north band as single wires and stay unbuffered.
proc meets_slice {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isBlock]} {
      return 1
    }
  }
  return 0
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $name in {clk cfg_clk} || [string match scan_* $name]
      || $net eq "NULL" || [llength [$net getITerms]] == 0 || [meets_slice $net]} {
    continue
  }
  set master [expr {[regexp {^(ret|rsq|l1)_} $name] ? "BUFx6f_ASAP7_75t_SL" : "BUFx4f_ASAP7_75t_SL"}]
  buffer_port $bterm $master
  incr port_buffers
}
puts "Input ports buffered: $port_buffers"

# A buffer at each output port that a gate drives
set output_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || [string match scan_* [$bterm getName]] || $net eq "NULL" || [meets_slice $net]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getMaster]
    }
  }
  if {$driver eq "" || [regexp {^(BUF|INV)} [$driver getName]]} {
    continue
  }
  buffer_port $bterm BUFx4f_ASAP7_75t_SL
  incr output_buffers
}
puts "Output ports buffered: $output_buffers"

# A BUFx2 for each sub-core port in the north band, at its pin's x, so that
# the port keeps its straight track and breaks only at its buffer's row.
# The band's rows take the buffers in turn by x, each in the nearest free
# sites of its row, and the buffers are fixed there.
set slice_top [um [expr {$strip_height + $slice_height}]]
set band_rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} \
  [lmap row [$block getRows] {expr {[[$row getBBox] yMin] >= $slice_top ? $row : [continue]}}]]
if {![llength $band_rows]} {
  error "no rows in the north band"
}
set band_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set site_width [[[lindex $band_rows 0] getSite] getWidth]
set buffer_sites [expr {[$band_master getWidth] / $site_width}]
set occupied {}
foreach row $band_rows {
  dict set occupied $row {}
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] eq "NONE" || [$box yMin] < $slice_top} {
    continue
  }
  foreach row $band_rows {
    set row_box [$row getBBox]
    if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
      for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
        dict set occupied $row [linsert [dict get $occupied $row] end [expr {($x - [$row_box xMin]) / $site_width}]]
      }
    }
  }
}
foreach row $band_rows {
  set taken [dict create]
  foreach site [dict get $occupied $row] {
    dict set taken $site 1
  }
  dict set occupied $row $taken
}
proc band_slot {row taken first width} {
  set limit [$row getSiteCount]
  for {set offset 0} {$offset < 400} {incr offset} {
    foreach start [list [expr {$first + $offset}] [expr {$first - $offset}]] {
      if {$start < 0 || $start + $width > $limit} {
        continue
      }
      set free 1
      for {set site $start} {$site < $start + $width} {incr site} {
        if {[dict exists $taken $site]} {
          set free 0
          break
        }
      }
      if {$free} {
        return $start
      }
    }
  }
  return -1
}
set band_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[regexp {^(rf|iss)[0-3]_} [$bterm getName]] && $net ne "NULL" && [meets_slice $net]} {
    set box [$bterm getBBox]
    lappend band_ports [list [expr {([$box xMin] + [$box xMax]) / 2}] $bterm]
  }
}
set rank 0
foreach entry [lsort -integer -index 0 $band_ports] {
  lassign $entry x bterm
  set placed 0
  for {set attempt 0} {$attempt < [llength $band_rows] && !$placed} {incr attempt} {
    set row [lindex $band_rows [expr {($rank + $attempt) % [llength $band_rows]}]]
    set row_box [$row getBBox]
    set first [expr {($x - [$row_box xMin]) / $site_width - $buffer_sites / 2}]
    set taken [dict get $occupied $row]
    set start [band_slot $row $taken $first $buffer_sites]
    if {$start < 0} {
      continue
    }
    for {set site $start} {$site < $start + $buffer_sites} {incr site} {
      dict set taken $site 1
    }
    dict set occupied $row $taken
    set name band_[regsub -all {\W} [$bterm getName] _]
    insert_buffer -buffer_cell [$band_master getName] -net [get_nets [[$bterm getNet] getName]] -buffer_name $name \
      -location [list [microns [expr {[$row_box xMin] + $start * $site_width}]] [microns [$row_box yMin]]]
    set inst ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[$iterm getInst] getMaster] eq $band_master} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq ""} {
      error "no band buffer found on the net of [$bterm getName]"
    }
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {[$row_box xMin] + $start * $site_width}] [$row_box yMin]
    $inst setPlacementStatus FIRM
    set placed 1
  }
  if {!$placed} {
    error "no room in the north band for the buffer of [$bterm getName]"
  }
  incr rank
}
puts "North band: [llength $band_ports] port buffers in [llength $band_rows] rows"

report_stage 2_floorplan
write_checkpoint 2_floorplan
