# Development views for flat timing

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set database $::env(DATABASE)
set netlist $::env(NETLIST_OUT)

# Read the slow corner
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
      OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$name
  }
}
foreach lib $::env(EXTRA_LIBS) {
  read_liberty $lib
}
puts "flat_timing_dev: reading $database"
read_db $database

# Write the netlist without fill
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $netlist
puts "flat_timing_dev: wrote $netlist"

# Estimate parasitics from placement. Figures timed on this SPEF are
# development figures only, since the wires are Steiner estimates.
if {[info exists ::env(SPEF_OUT)] && $::env(SPEF_OUT) ne ""} {
  read_sdc $::env(SDC_FILE)
  source $platform/setRC.tcl

  # Propagate the clocks, since ideal clock nets are left out of the estimate
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
  puts "flat_timing_dev: wrote $::env(SPEF_OUT) (placement estimate)"
}
