name,figure,value
twite_ldc,bench_cycles,61518
twite_ldc,bench_output_samples_per_kcycle,998
twite_ldc,cell_area_um2,10222.4
twite_ldc,core_area_um2,68981.8
twite_ldc,die_area_um2,71279.2
twite_ldc,excepted_endpoints,7276
twite_ldc,exceptions,15
twite_ldc,hold_slack_ns,0.005298
twite_ldc,max_delays_ns,1
twite_ldc,period_ns,1
twite_ldc,power_mw,95.6402
twite_ldc,setup_slack_ns,0.01041
twite_ldc,synth_cells,47852
twite_ldc,timed_endpoints,57131
twite_ldc,wire_length_um,515441
