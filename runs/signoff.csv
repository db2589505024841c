name,figure,value
tru,bench_cycles,9188
tru,bench_fallback_latency_cycles,8
tru,bench_reissue_quads_per_kcycle,1000
tru,bench_return_quads_per_kcycle,1000
tru,cell_area_um2,4585.8
tru,core_area_um2,100684
tru,die_area_um2,100926
tru,excepted_endpoints,1126
tru,exceptions,9
tru,hold_slack_ns,-0.057507
tru,max_delays_ns,10.943
tru,period_ns,0.943
tru,power_mw,137.173
tru,setup_slack_ns,-0.059902
tru,synth_cells,15647
tru,timed_endpoints,34098
tru,wire_length_um,629392
tru_slice,bench_cycles,9188
tru_slice,bench_fallback_latency_cycles,8
tru_slice,bench_reissue_quads_per_kcycle,1000
tru_slice,bench_return_quads_per_kcycle,1000
tru_slice,cell_area_um2,6021.61
tru_slice,core_area_um2,17076.1
tru_slice,die_area_um2,17303.8
tru_slice,excepted_endpoints,0
tru_slice,exceptions,1
tru_slice,hold_slack_ns,-0.015096
tru_slice,period_ns,0.943
tru_slice,power_mw,28.4019
tru_slice,setup_slack_ns,-0.122093
tru_slice,synth_cells,30200
tru_slice,timed_endpoints,39826
tru_slice,wire_length_um,403758
