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
twite_ldc_eco,bench_cycles,61518
twite_ldc_eco,bench_output_samples_per_kcycle,998
twite_ldc_eco,cell_area_um2,10228.5
twite_ldc_eco,core_area_um2,68981.8
twite_ldc_eco,die_area_um2,71279.2
twite_ldc_eco,excepted_endpoints,7276
twite_ldc_eco,exceptions,15
twite_ldc_eco,hold_slack_ns,0.005494
twite_ldc_eco,max_delays_ns,1
twite_ldc_eco,period_ns,1
twite_ldc_eco,power_mw,95.6566
twite_ldc_eco,setup_slack_ns,0.002335
twite_ldc_eco,synth_cells,48266
twite_ldc_eco,timed_endpoints,57131
twite_ldc_eco,wire_length_um,530376
