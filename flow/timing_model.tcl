# Block timing view of one corner

source $::env(FLOW_DIR)/common.tcl
load_checkpoint 5_place

# Functional mode without port drivers: write_timing_model would count the
# clock port's driving cell into every arc.
set port_drivers 0
read_sdc [file rootname $sdc_file]_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set corner [lindex $corners 0]
write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib
