name,figure,value
acq_slice,bench_bin_cycles,1322
acq_slice,bench_period_cycles,5291
acq_slice,cell_area_um2,404475
acq_slice,core_area_um2,1.38059e+06
acq_slice,die_area_um2,1.39329e+06
acq_slice,excepted_endpoints,0
acq_slice,exceptions,3
acq_slice,hold_slack_ns,0.072974
acq_slice,period_ns,7.692
acq_slice,power_mw,12.8433
acq_slice,setup_slack_ns,0.84793
acq_slice,synth_cells,21809
acq_slice,timed_endpoints,22095
acq_slice,wire_length_um,1.22927e+06
acq_slice_eco,bench_bin_cycles,1322
acq_slice_eco,bench_period_cycles,5291
acq_slice_eco,cell_area_um2,404475
acq_slice_eco,core_area_um2,1.38059e+06
acq_slice_eco,die_area_um2,1.39329e+06
acq_slice_eco,excepted_endpoints,0
acq_slice_eco,exceptions,3
acq_slice_eco,hold_slack_ns,0.072587
acq_slice_eco,period_ns,7.692
acq_slice_eco,power_mw,12.9513
acq_slice_eco,setup_slack_ns,0.813647
acq_slice_eco,synth_cells,21809
acq_slice_eco,timed_endpoints,22095
acq_slice_eco,wire_length_um,1.22927e+06
soapberry_acq,bench_bin_cycles,1322
soapberry_acq,bench_period_cycles,5291
soapberry_acq,cell_area_um2,350266
soapberry_acq,core_area_um2,894285
soapberry_acq,die_area_um2,6.87668e+06
soapberry_acq,excepted_endpoints,326
soapberry_acq,exceptions,11
soapberry_acq,hold_slack_ns,0.055039
soapberry_acq,max_delays_ns,7.692
soapberry_acq,multicycles,3
soapberry_acq,period_ns,7.692
soapberry_acq,power_mw,60.8109
soapberry_acq,setup_slack_ns,0.975263
soapberry_acq,synth_cells,9179
soapberry_acq,timed_endpoints,29526
soapberry_acq,wire_length_um,1.78283e+06
soapberry_acq_eco,bench_bin_cycles,1322
soapberry_acq_eco,bench_period_cycles,5291
soapberry_acq_eco,cell_area_um2,350440
soapberry_acq_eco,core_area_um2,894285
soapberry_acq_eco,die_area_um2,6.87668e+06
soapberry_acq_eco,eco_changed_percent,0.157791
soapberry_acq_eco,excepted_endpoints,326
soapberry_acq_eco,exceptions,11
soapberry_acq_eco,hold_slack_ns,0.042716
soapberry_acq_eco,max_delays_ns,7.692
soapberry_acq_eco,multicycles,3
soapberry_acq_eco,period_ns,7.692
soapberry_acq_eco,power_mw,61.363
soapberry_acq_eco,setup_slack_ns,0.804452
soapberry_acq_eco,synth_cells,9179
soapberry_acq_eco,timed_endpoints,29526
soapberry_acq_eco,wire_length_um,1.78296e+06
