# Slice floorplan

source $::env(FLOW_DIR)/common.tcl

read_verilog $build/1_synth.v
link_design $level
read_constraints

# Outline on the top's 1.728 x 2.16 um grid. Rows run the full width, so
# that the abstract blocks M1 to M5 from edge to edge, and stop four row
# heights short of the pin edges.
set die_width 105.408
set die_height 164.16
set core_left 0.0
set core_bottom 1.08
set core_right $die_width
set core_top [expr {$die_height - 1.08}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# Signal routing on M2 to M5, below the top's M6 and M7 crossings
set_routing_layers -signal M2-M5 -clock M2-M5
[ord::get_db_block] setMinRoutingLayer 2
[ord::get_db_block] setMaxRoutingLayer 5

# Macro rows and positions snap to 2.16 um in y, which is on both the rows
# and the M4 tracks of the SRAM pins, and to the site in x.
set site 0.054
set macro_grid 2.16
set halo 2.16

proc snap {value grid} {
  return [expr {round(floor($value / $grid + 1e-6) * $grid * 1000) / 1000.0}]
}

proc snap_up {value grid} {
  return [expr {round(ceil($value / $grid - 1e-6) * $grid * 1000) / 1000.0}]
}

proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "Expected one $master instance matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc place_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Placed %-40s %-4s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] $orientation \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Default pin windows for a design without macros
set south_left [expr {$core_left + 33.25 + $halo}]
set north_left $south_left
set south_right [expr {$core_right - 16.72 - $halo}]
set lod_bottom [expr {$macro_grid + 21.6 + $halo}]

if {[llength $macros]} {
  # The three 64x256 SRAMs stand in one column along the west edge, pins
  # facing east: fallback coordinates at the southwest, then the two
  # staging banks. Side by side with their pins facing a 39 um central
  # channel, the banks' 1,044 pins and the read data that runs north and
  # south overflowed M3 in that channel.
  set coords [find_macro fakeram7_64x256 *u_fallback_coords*]
  set bank_south [find_macro fakeram7_64x256 *u_staging_bank1*]
  set bank_north [find_macro fakeram7_64x256 *u_staging_bank0*]
  set bank_height [ord::dbu_to_microns [[$coords getMaster] getHeight]]
  set y $macro_grid
  foreach inst [list $coords $bank_south $bank_north] {
    place_at $inst $core_left $y MY
    set y [snap_up [expr {$y + $bank_height + 2 * $halo}] $macro_grid]
  }
  if {$y - 2 * $halo > $core_top - $halo} {
    error "The SRAM column reaches [expr {$y - 2 * $halo}] um, above the core less its halo"
  }

  # Descriptors at the southeast, facing the fallback logic and the south pins
  set descriptors [find_macro fakeram7_128x64 *u_descriptors*]
  set descriptor_width [ord::dbu_to_microns [[$descriptors getMaster] getWidth]]
  set descriptor_height [ord::dbu_to_microns [[$descriptors getMaster] getHeight]]
  set descriptor_x [expr {$core_left + [snap [expr {$core_right - $descriptor_width - $core_left}] $site]}]
  place_at $descriptors $descriptor_x $macro_grid R0

  set south_left [expr {[ord::dbu_to_microns [[$coords getBBox] xMax]] + $halo}]

  # Start the north pins 13 um east of the SRAM column. Begun at its halo,
  # the register-write port's pins met staging bank 0's pins at the bank's
  # north-east corner, which held 269 of run 19's 303 router markers.
  set north_left [snap_up [expr {$south_left + 12.96}] $macro_grid]
  set south_right [expr {$descriptor_x - $halo}]
  set lod_bottom [expr {$macro_grid + $descriptor_height + $halo}]

  # Every macro must have been placed by name
  foreach inst $macros {
    if {[$inst getPlacementStatus] ne "FIRM"} {
      error "Macro [$inst getName] ([[$inst getMaster] getName]) has no place in the floorplan"
    }
  }
}

# Check the macros: inside the core, on the manufacturing grid, apart
set core [[ord::get_db_block] getCoreArea]
set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "Macro [$inst getName] lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    error "Macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
        && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      error "Macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# Halos: no rows within 2.16 um of a macro. Placement blockages there would
# also keep global placement out, but the placer then counts them against
# the LOD fence and finds no free area in it (GPL-0304).
cut_rows -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x $halo -halo_width_y $halo

# Cut the rows above staging bank 0 back to its east halo. Those rows
# reach the rest of the slice only past the bank's north-east corner,
# along whose pins M2 and M4 are already full, and all 10 gcells that run
# 20b's global route left over lay there.
if {[llength $macros]} {
  set block [ord::get_db_block]
  set bank_box [$bank_north getBBox]
  set row_start [expr {[$bank_box xMax] + [ord::microns_to_dbu $halo]}]
  set cut 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < [$bank_box yMax] || [$box xMin] >= $row_start} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set first [expr {($row_start - [$box xMin] + $site_width - 1) / $site_width}]
    set sites [expr {[$row getSiteCount] - $first}]
    lassign [$row getOrigin] origin_x origin_y
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site [expr {$origin_x + $first * $site_width}] $origin_y $orient $direction $sites $spacing
    incr cut
  }
  puts "Rows above staging bank 0 cut back: $cut"
}

# Taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L
report_utilization

# LOD decision in a fence north of the descriptor SRAM, with room for spares
set lod_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_lod_decision/* [$inst getName]]} {
    lappend lod_cells $inst
  }
}
if {[llength $lod_cells]} {
  set lod_area 0.0
  foreach inst $lod_cells {
    set master [$inst getMaster]
    set lod_area [expr {$lod_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  # Fill to 45%, which leaves room for repair buffers and spare cells
  set lod_width 21.6
  set lod_height [snap [expr {max(4.32, $lod_area / 0.45 / $lod_width)}] 0.27]
  set lod_left [expr {$core_right - $lod_width}]
  set lod_top [expr {$lod_bottom + $lod_height}]
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block lod_decision]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $lod_left] [ord::microns_to_dbu $lod_bottom] \
    [ord::microns_to_dbu $core_right] [ord::microns_to_dbu $lod_top]
  set group [odb::dbGroup_create $region lod_decision]
  foreach inst $lod_cells {
    $group addInst $inst
  }
  puts [format "LOD decision: %d cells, %.1f um2 in a %.2f x %.2f um fence" \
    [llength $lod_cells] $lod_area $lod_width $lod_height]
} else {
  puts "Note: no u_lod_decision cells, no fence"
}

# Pins: clock at the middle of the south edge, sub-core ports north east
# of the SRAM column, the rest south between the southwest and southeast
# SRAMs
set clk_x [expr {0.012 + round(($die_width / 2 - 0.012) / 0.048) * 0.048}]
place_pin -pin_name clk -layer M5 -location [list $clk_x 0.0] -pin_size {0.024 0.6} -force_to_die_boundary

set north_pins [get_ports {rf_* iss_*}]
set south_pins {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ne "clk" && ![string match rf_* $name] && ![string match iss_* $name]} {
    lappend south_pins $port
  }
}
set_io_pin_constraint -pin_names $north_pins -region top:$north_left-$core_right
set_io_pin_constraint -pin_names $south_pins -region bottom:$south_left-$south_right

# Pull each port towards its logic: a quick connectivity placement, then
# the pin placer, then the cells and port buffers go back to unplaced
global_placement -skip_io -skip_nesterov_place
set_pin_length -hor_length 0.6 -ver_length 0.6
place_pins -hor_layers M4 -ver_layers {M3 M5} -min_distance 2 -min_distance_in_tracks

# Buffer every functional input port. Sign-off wants a buffer at each port
# that switches, and a flop behind a port counts as logic: in run 18b, 40
# iss_desc ports fed their flops' D pins straight. Scan ports are left to
# the scan stage, which joins their nets.
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $name eq "clk" || [string match scan_* $name] || [$bterm getNet] eq "NULL"} {
    continue
  }
  buffer_port $bterm BUFx4f_ASAP7_75t_SL
  incr port_buffers
}
puts "Input ports buffered: $port_buffers"

foreach inst [[ord::get_db_block] getInsts] {
  set type [[$inst getMaster] getType]
  if {[string match CORE* $type] && $type ne "CORE_WELLTAP" && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}

report_design_area
write_checkpoint 2_floorplan
