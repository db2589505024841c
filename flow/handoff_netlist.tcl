# Hand-off netlists

source $::env(FLOW_DIR)/common.tcl
load_checkpoint 8_final
set view_dir $::env(VIEW_DIR)

# Write every instance, fill and taps included
write_verilog $view_dir/$level.v
puts "Netlist: $view_dir/$level.v"

# Find the physical-only masters that the layout places
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} && [$master getName] ni $physical} {
    lappend physical [$master getName]
  }
}
puts "Physical-only masters: [lsort $physical]"

# Write the logic alone
write_verilog -remove_cells $physical $view_dir/${level}_logic.v
puts "Netlist: $view_dir/${level}_logic.v"
