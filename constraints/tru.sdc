# Texture residency unit top constraints

# The sign-off mode files set tru_mode to func or shift before they source
# this file. The flow reads it alone and leaves scan_en free, so that shift
# paths get hold repair.
if {![info exists tru_mode]} {
  set tru_mode flow
}

# clocks
if {$tru_mode eq "shift"} {
  set clk_period 10000
  set cfg_period 10000
} else {
  set clk_period 943
  set cfg_period 5000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
set test_value [expr {$tru_mode eq "shift"}]
if {$tru_mode eq "func"} {
  # Hold scan_en low in func, where the chain flops capture functional data. Shift leaves it free, so that it is timed at 10 ns to every scan enable and clock gate test enable, the slices' through their views, together with the capture paths.
  set_case_analysis 0 [get_ports scan_en]
}
# Hold test_mode low in func and in the flow, where the reset synchronizers drive the resets, and high in shift, where the reset pins pass through them.
set_case_analysis $test_value [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The feedback SRAMs have a typical view only, so they take 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# So do the slices' SRAMs where the slices are read as netlists, in flat
# timing.
set slice_srams [get_lib_cells -quiet {*/fakeram7_64x256 */fakeram7_128x64}]
if {[llength $slice_srams]} {
  set_timing_derate -early -cell_delay 0.90 $slice_srams
  set_timing_derate -late -cell_delay 1.10 $slice_srams
}

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival cfg_clk]

proc budget {reference patterns delay} {
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  if {[llength $inputs]} {
    set_input_delay {*}$reference -max $delay $inputs
    set_input_delay {*}$reference -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max $delay $outputs
    set_output_delay {*}$reference -min 0 $outputs
  }
}

set return_ports {ret_*}
set reissue_ports {rsq_*}
set feedback_ports {l1_*}
set subcore_ports {iss* rf*}
set config_ports {cfg_req cfg_write cfg_addr* cfg_wdata* cfg_ack cfg_rdata*}
set core_scan_ports [concat {*}[lmap chain {0 1 2 3 4 5 6 7} {list scan_in[$chain] scan_out[$chain]}]]
set config_scan_ports {scan_in[8] scan_out[8]}
set test_ports {scan_en test_mode}

# functional ports
if {$tru_mode eq "shift"} {
  budget $core [concat $return_ports $reissue_ports $feedback_ports $subcore_ports] 3000
  budget $register_port $config_ports 3000
} else {
  budget $core $return_ports 380
  budget $core $reissue_ports 380
  budget $core $feedback_ports 470
  budget $core $subcore_ports 330
  budget $register_port $config_ports 2000
}

# Scan ports carry no functional data. Outside shift they leave the tester
# 100 ps, so that the chain ends need no exception. Chain 8 is on cfg_clk.
if {$tru_mode eq "shift"} {
  budget $core [concat $core_scan_ports $test_ports] 3000
  budget $register_port $config_scan_ports 3000
  # scan_en also reaches the cfg_clk flops and clock gates, so it takes the same budget on cfg_clk.
  set_input_delay {*}$register_port -add_delay -max 3000 [get_ports scan_en]
  set_input_delay {*}$register_port -add_delay -min 0 [get_ports scan_en]
} else {
  budget $core $core_scan_ports 100
  budget $register_port $config_scan_ports 100
}
if {$tru_mode eq "flow"} {
  budget $core scan_en 0
  # scan_en switches only in shift, at 10 ns with 3.0 ns of input budget. Bound its paths in the flow to the 7 ns that shift leaves, so that its tree is timed without being built for the core clock.
  set_max_delay 7000 -from [get_ports scan_en]
}

# resets
set reset_ports [get_ports {rst_n cfg_rst_n}]

# Both resets are asserted asynchronously and released through two-flop synchronizers in each domain. Bound the pins to one core clock period, so that every synchronizer sees a release within a cycle of the others.
set_max_delay $clk_period -ignore_clock_latency -from $reset_ports
# Drop hold on the reset pins, because an asynchronous assertion has no hold relation to either clock.
set_false_path -hold -from $reset_ports

# clock domain crossings

# A register access enters clk as a request through a two-flop synchronizer, with address, write flag and write data held stable by the master. Bound every cfg_clk to clk path to one core clock period, so that the held fields settle before the synchronized request is seen.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# Drop hold from cfg_clk to clk, because the two clocks have no phase relation and the held fields do not change while they are sampled.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# The acknowledge crosses back into cfg_clk through a two-flop synchronizer, with the read data held stable while it is high. Bound every clk to cfg_clk path to one core clock period, well inside the cfg_clk period that the synchronizer waits.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# Drop hold from clk to cfg_clk, because the two clocks have no phase relation and the read data do not change while they are sampled.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# sub-core handshake gating

if {$tru_mode ne "shift"} {
  # The core reset synchronizer's output reaches rfN_valid and issN_ready only through port_enable = slice_rst_n & core_rst_n (rtl/tru.sv, the gating of the pass-through ports). Outside shift, scan_en is low and each slice_rst_n flop takes core_rst_n on every edge, with no other driver. So on the edge at which core_rst_n rises, slice_rst_n takes its old value, 0, and keeps the port closed for the whole cycle that the launched rise could reach it in; the port opens one edge later through slice_rst_n, whose paths stay timed. core_rst_n falls only through the synchronizer's asynchronous clear, which no clock edge launches. No clock-launched change of the synchronizer's output can therefore change these ports within a cycle: drop setup on these paths. Hold stays, as on every clocked port. In shift, slice_rst_n holds scan data, so the paths stay timed there.
  set_false_path -setup -from [get_cells {u_core_reset_sync.second_stage_reg}] -to [get_ports {rf*_valid iss*_ready}]
}
