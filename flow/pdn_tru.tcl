# Top power grid

source $::env(FLOW_DIR)/common.tcl
load_checkpoint 2_floorplan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid, with the M9 straps as the block's power pins.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# A pair of M5 straps every 3.12 um, so that the 3.456 um of rows in each
# channel between slices hold a whole VDD and a whole VSS strap.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 1.44 -pitch 3.12 -offset 0.864

# The M8 pairs repeat down from the north band, which needs a pair of its
# own between the slices' top and the core's top. Offsets count from the
# core's lower edge to the first strap's centre line.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set slice_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tru_slice"} {
    set box [$inst getBBox]
    set slice_top [expr {max($slice_top, [$box yMax] / double($dbu))}]
    set slice_middle [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
}
set band_pair [expr {$slice_top + 1.0}]

# Sign-off's drop analysis feeds each slice at the middle of its M5 pins,
# and with the pairs 10.8 um apart that point lay 2.8 um of 0.12 um strap
# from the nearest VSS stack (1.71% drop). So one pair straddles the
# slices' middle, at the pitch nearest 5.4 um that allows it.
set m8_width 1.6
set m8_spacing 0.56
set pair_span [expr {$band_pair + ($m8_width + $m8_spacing) / 2 - $slice_middle}]
set m8_pitch [expr {round(100 * $pair_span / round($pair_span / 5.4)) / 100.0}]
set m8_offset [expr {fmod($band_pair - $core_bottom, $m8_pitch)}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 4.32

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Stack vias from M5 to M8, with the V6 cuts spread for the deck's spacing.
# At most 8 rows of cuts: a stack as tall as the 1.6 um M8 strap leaves M6
# pads over the deck's 0.64 um limit (M6.W.2) and V7 cuts at the pad ends
# with no M7 enclosure (V7.M7.EN.1).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8

# Spread the V8 cuts, else the GDS check of the wires fails.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Slices: via stacks from the M8 straps down to their M5 power straps
define_pdn_grid -name slices -macro -cells tru_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8

# Feedback SRAMs: their M4 pins to the M5 straps
define_pdn_grid -name srams -macro -cells fakeram_256x64 -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen
check_supplies

write_checkpoint 3_pdn
