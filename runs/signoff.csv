name,figure,value
dmu_stripe,bench_cycles,28560
dmu_stripe,bench_frame_gap_cycles,904
dmu_stripe,bench_mpixel_per_s,548
dmu_stripe,cell_area_um2,455609
dmu_stripe,core_area_um2,1.1622e+06
dmu_stripe,die_area_um2,1.18111e+06
dmu_stripe,excepted_endpoints,16128
dmu_stripe,exceptions,4
dmu_stripe,hold_slack_ns,0.066566
dmu_stripe,max_delays_ns,7.299
dmu_stripe,period_ns,7.299
dmu_stripe,power_mw,24.2452
dmu_stripe,setup_slack_ns,0.621401
dmu_stripe,synth_cells,21730
dmu_stripe,timed_endpoints,48490
dmu_stripe,wire_length_um,1.31132e+06
dmu_top,bench_cycles,28560
dmu_top,bench_frame_gap_cycles,904
dmu_top,bench_mpixel_per_s,548
dmu_top,cell_area_um2,206836
dmu_top,core_area_um2,6.55653e+06
dmu_top,die_area_um2,6.61373e+06
dmu_top,excepted_endpoints,3662
dmu_top,exceptions,15
dmu_top,hold_slack_ns,0.067414
dmu_top,max_delays_ns,7.299
dmu_top,period_ns,7.299
dmu_top,power_mw,101.829
dmu_top,setup_slack_ns,0.571553
dmu_top,synth_cells,7082
dmu_top,timed_endpoints,27800
dmu_top,wire_length_um,1.29384e+06
