name,figure,value
acq_slice,bench_bin_cycles,1322
acq_slice,bench_period_cycles,5291
acq_slice,cell_area_um2,411225
acq_slice,core_area_um2,1.39847e+06
acq_slice,die_area_um2,1.41124e+06
acq_slice,excepted_endpoints,0
acq_slice,exceptions,3
acq_slice,hold_slack_ns,0.056747
acq_slice,period_ns,7.692
acq_slice,power_mw,12.9933
acq_slice,setup_slack_ns,0.953269
acq_slice,synth_cells,21809
acq_slice,timed_endpoints,22095
acq_slice,wire_length_um,1.24625e+06
acq_slice_eco,bench_bin_cycles,1322
acq_slice_eco,bench_period_cycles,5291
acq_slice_eco,cell_area_um2,411225
acq_slice_eco,core_area_um2,1.39847e+06
acq_slice_eco,die_area_um2,1.41124e+06
acq_slice_eco,excepted_endpoints,0
acq_slice_eco,exceptions,3
acq_slice_eco,hold_slack_ns,0.052933
acq_slice_eco,period_ns,7.692
acq_slice_eco,power_mw,13.1005
acq_slice_eco,setup_slack_ns,0.935631
acq_slice_eco,synth_cells,21809
acq_slice_eco,timed_endpoints,22095
acq_slice_eco,wire_length_um,1.24625e+06
soapberry_acq,bench_bin_cycles,1322
soapberry_acq,bench_period_cycles,5291
soapberry_acq,cell_area_um2,350698
soapberry_acq,core_area_um2,977123
soapberry_acq,die_area_um2,6.87668e+06
soapberry_acq,excepted_endpoints,302
soapberry_acq,exceptions,11
soapberry_acq,hold_slack_ns,0.045275
soapberry_acq,max_delays_ns,7.692
soapberry_acq,multicycles,3
soapberry_acq,period_ns,7.692
soapberry_acq,power_mw,61.5465
soapberry_acq,setup_slack_ns,1.1529
soapberry_acq,synth_cells,9175
soapberry_acq,timed_endpoints,29526
soapberry_acq,wire_length_um,1.72638e+06
soapberry_acq_eco,bench_bin_cycles,1322
soapberry_acq_eco,bench_period_cycles,5291
soapberry_acq_eco,cell_area_um2,350698
soapberry_acq_eco,core_area_um2,977123
soapberry_acq_eco,die_area_um2,6.87668e+06
soapberry_acq_eco,eco_changed_percent,0
soapberry_acq_eco,excepted_endpoints,302
soapberry_acq_eco,exceptions,11
soapberry_acq_eco,hold_slack_ns,0.043099
soapberry_acq_eco,max_delays_ns,7.692
soapberry_acq_eco,multicycles,3
soapberry_acq_eco,period_ns,7.692
soapberry_acq_eco,power_mw,62.0929
soapberry_acq_eco,setup_slack_ns,1.02071
soapberry_acq_eco,synth_cells,9175
soapberry_acq_eco,timed_endpoints,29526
soapberry_acq_eco,wire_length_um,1.72638e+06
