name,figure,value
tru_slice,bench_cycles,9188
tru_slice,bench_fallback_latency_cycles,8
tru_slice,bench_reissue_quads_per_kcycle,1000
tru_slice,bench_return_quads_per_kcycle,1000
tru_slice,cell_area_um2,5847.45
tru_slice,core_area_um2,17076.1
tru_slice,die_area_um2,17303.8
tru_slice,excepted_endpoints,0
tru_slice,exceptions,1
tru_slice,hold_slack_ns,-0.016209
tru_slice,period_ns,0.943
tru_slice,power_mw,27.9305
tru_slice,setup_slack_ns,-0.04523
tru_slice,synth_cells,30338
tru_slice,timed_endpoints,39794
tru_slice,wire_length_um,394176
