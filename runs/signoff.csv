name,figure,value
tru,bench_cycles,9188
tru,bench_fallback_latency_cycles,8
tru,bench_reissue_quads_per_kcycle,1000
tru,bench_return_quads_per_kcycle,1000
tru,cell_area_um2,4788.28
tru,core_area_um2,100684
tru,die_area_um2,100926
tru,excepted_endpoints,14288
tru,exceptions,9
tru,hold_slack_ns,0.000743
tru,max_delays_ns,10.943
tru,period_ns,0.943
tru,power_mw,137.742
tru,setup_slack_ns,0.004526
tru,synth_cells,15797
tru,timed_endpoints,40723
tru,wire_length_um,640534
tru_eco,bench_cycles,9183
tru_eco,bench_fallback_latency_cycles,8
tru_eco,bench_reissue_quads_per_kcycle,1000
tru_eco,bench_return_quads_per_kcycle,1000
tru_eco,cell_area_um2,4788.28
tru_eco,core_area_um2,100684
tru_eco,die_area_um2,100926
tru_eco,excepted_endpoints,14288
tru_eco,exceptions,9
tru_eco,hold_slack_ns,0.000743
tru_eco,max_delays_ns,10.943
tru_eco,period_ns,0.943
tru_eco,power_mw,137.774
tru_eco,setup_slack_ns,0.004526
tru_eco,synth_cells,15797
tru_eco,timed_endpoints,40723
tru_eco,wire_length_um,640534
tru_slice,bench_cycles,9188
tru_slice,bench_fallback_latency_cycles,8
tru_slice,bench_reissue_quads_per_kcycle,1000
tru_slice,bench_return_quads_per_kcycle,1000
tru_slice,cell_area_um2,6061.69
tru_slice,core_area_um2,17076.1
tru_slice,die_area_um2,17303.8
tru_slice,excepted_endpoints,0
tru_slice,exceptions,1
tru_slice,hold_slack_ns,0.002134
tru_slice,period_ns,0.943
tru_slice,power_mw,28.3769
tru_slice,setup_slack_ns,0.011967
tru_slice,synth_cells,31032
tru_slice,timed_endpoints,49432
tru_slice,wire_length_um,397998
tru_slice_eco,bench_cycles,9183
tru_slice_eco,bench_fallback_latency_cycles,8
tru_slice_eco,bench_reissue_quads_per_kcycle,1000
tru_slice_eco,bench_return_quads_per_kcycle,1000
tru_slice_eco,cell_area_um2,6061.21
tru_slice_eco,core_area_um2,17076.1
tru_slice_eco,die_area_um2,17303.8
tru_slice_eco,excepted_endpoints,0
tru_slice_eco,exceptions,1
tru_slice_eco,hold_slack_ns,0.003021
tru_slice_eco,period_ns,0.943
tru_slice_eco,power_mw,28.3873
tru_slice_eco,setup_slack_ns,0.011803
tru_slice_eco,synth_cells,31030
tru_slice_eco,timed_endpoints,49432
tru_slice_eco,wire_length_um,399029
