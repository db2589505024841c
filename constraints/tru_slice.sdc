# Texture residency unit slice constraints

# The sign-off mode files set tru_mode to func or shift before they source
# this file. The flow reads it alone and leaves scan_en free, so that shift
# paths get hold repair. Timing views are written with port_drivers 0.
if {![info exists tru_mode]} {
  set tru_mode flow
}
if {![info exists port_drivers]} {
  set port_drivers 1
}

# clock
if {$tru_mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 943
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test control
if {$tru_mode eq "func"} {
  # Hold scan_en low in func, where the chain flops capture functional data.
  # Shift leaves it free, so that it is timed at 10 ns to every scan enable
  # and clock gate test enable, together with the capture paths.
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
if {$port_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAMs have a typical view only, so they take 10%.
set sram_cells [get_lib_cells -quiet {*/fakeram7_64x256 */fakeram7_128x64}]
if {[llength $sram_cells]} {
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late -cell_delay 1.10 $sram_cells
}

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

proc budget {reference patterns max min} {
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  if {[llength $inputs]} {
    set_input_delay {*}$reference -max [lindex $max 0] $inputs
    set_input_delay {*}$reference -min [lindex $min 0] $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max [lindex $max end] $outputs
    set_output_delay {*}$reference -min [lindex $min end] $outputs
  }
}

# South ports face the top's register stage under the slice, a flop and one
# buffer a short wire away. Measured at SS on LVT cells: clock to QN 49 ps,
# BUFx4 with a short wire 33 ps, setup 17 ps. At FF: clock to QN 24 ps,
# buffer 8 ps, hold 9 ps. The top clocks every register that times to or
# from a south port within 20 ps of the slices' mean arrival at SS and FF.
# make flat-clock reads that bound from stage_offset and fails on a stage
# register beyond it. A wider bound costs the slice a hold buffer or more on
# every south port (5,303 hold buffers and a south edge that no longer
# routes at 50 ps).
#   input max  49 + 33 + 20 = 102, with 5% derate and wire margin: 150
#   input min  (24 + 8) x 0.95 - 20 = 10.4: 10
#   output max 33 + 17 + 20 = 70, with derate and wire margin: 120
#   output min -(9 + 20) = -29: -30
set stage_offset 20
set south_ports {ret_* rsq_* fbr_* evt_* ctl_* rst_n}

# North ports pass the top without a register to its sub-core pins, whose
# budget is 330 ps in and out with a minimum of 0 from the top's mean
# arrival. The top's port band adds a gate and a buffer (35 ps at SS, 15 ps
# at FF), and the top's mean lies within 10 ps of the slices' mean.
#   input and output max 330 + 35 + 10 = 375: 400
#   input min 0 + 15 x 0.95 - 10 = 4: 0
#   output min -(0 - 15 x 0.95 + 10) = 4: 0
set north_ports {iss_* rf_*}

set scan_ports {scan_in* scan_out*}

# Functional ports. In shift the top's stage shifts on the same clock, so
# the minimums stay and the maximums take shift's 3 ns.
if {$tru_mode eq "shift"} {
  budget $core $south_ports 3000 {10 -30}
  budget $core $north_ports 3000 0
} else {
  budget $core $south_ports {150 120} {10 -30}
  budget $core $north_ports 400 0
}

# Scan ports face the top's chain wiring on the south edge and take the
# south budget. So does scan_en in shift, where it switches.
if {$tru_mode eq "shift"} {
  budget $core [concat $scan_ports scan_en] 3000 {10 -30}
} else {
  budget $core $scan_ports {150 120} {10 -30}
}

# In the flow scan_en stays free, so that shift paths get hold repair.
if {$tru_mode eq "flow"} {
  # Drop the setup of scan_en in the flow rather than buffer the clock gates'
  # test enables for a 943 ps cycle. It switches only in shift, which times
  # it at 10 ns.
  budget $core scan_en 150 10
  set_false_path -setup -from [get_ports scan_en]
}
