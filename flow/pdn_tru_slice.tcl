# Slice power grid

source $::env(FLOW_DIR)/common.tcl
load_checkpoint 2_floorplan

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails on M1 and M2, straps on M5 that are also the block's pins.
# The straps stop at the core edge, clear of the signal pins at the die edge.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM supply stripes on M4 join the straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeram7_128x64} \
  -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Check every supply pin and both nets
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/reports/grid_$net.rpt
}

write_checkpoint 3_pdn
