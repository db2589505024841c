name,figure,value
tru,bench_cycles,9188
tru,bench_fallback_latency_cycles,8
tru,bench_reissue_quads_per_kcycle,1000
tru,bench_return_quads_per_kcycle,1000
tru,cell_area_um2,4886.02
tru,core_area_um2,100684
tru,die_area_um2,100926
tru,excepted_endpoints,1142
tru,exceptions,9
tru,hold_slack_ns,-0.032216
tru,max_delays_ns,10.943
tru,period_ns,0.943
tru,power_mw,24.0792
tru,setup_slack_ns,-0.117328
tru,synth_cells,15897
tru,timed_endpoints,34110
tru,wire_length_um,640637
tru_slice,bench_cycles,9188
tru_slice,bench_fallback_latency_cycles,8
tru_slice,bench_reissue_quads_per_kcycle,1000
tru_slice,bench_return_quads_per_kcycle,1000
tru_slice,cell_area_um2,6067.35
tru_slice,core_area_um2,17076.1
tru_slice,die_area_um2,17303.8
tru_slice,excepted_endpoints,0
tru_slice,exceptions,1
tru_slice,hold_slack_ns,0.004033
tru_slice,period_ns,0.943
tru_slice,power_mw,28.245
tru_slice,setup_slack_ns,-0.004781
tru_slice,synth_cells,29289
tru_slice,timed_endpoints,39898
tru_slice,wire_length_um,379652
tru_slice_eco,bench_cycles,9183
tru_slice_eco,bench_fallback_latency_cycles,8
tru_slice_eco,bench_reissue_quads_per_kcycle,1000
tru_slice_eco,bench_return_quads_per_kcycle,1000
tru_slice_eco,cell_area_um2,5973.73
tru_slice_eco,core_area_um2,17076.1
tru_slice_eco,die_area_um2,17303.8
tru_slice_eco,excepted_endpoints,0
tru_slice_eco,exceptions,1
tru_slice_eco,hold_slack_ns,-0.002928
tru_slice_eco,period_ns,0.943
tru_slice_eco,power_mw,28.2373
tru_slice_eco,setup_slack_ns,-0.056809
tru_slice_eco,synth_cells,29081
tru_slice_eco,timed_endpoints,39898
tru_slice_eco,wire_length_um,374802
