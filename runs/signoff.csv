name,figure,value
dmu_stripe,bench_cycles,28560
dmu_stripe,bench_frame_gap_cycles,904
dmu_stripe,bench_mpixel_per_s,548
dmu_stripe,cell_area_um2,466999
dmu_stripe,core_area_um2,1.19545e+06
dmu_stripe,die_area_um2,1.21463e+06
dmu_stripe,excepted_endpoints,16512
dmu_stripe,exceptions,4
dmu_stripe,hold_slack_ns,0.033067
dmu_stripe,max_delays_ns,7.299
dmu_stripe,period_ns,7.299
dmu_stripe,power_mw,33.4204
dmu_stripe,setup_slack_ns,0.629845
dmu_stripe,synth_cells,21051
dmu_stripe,timed_endpoints,49962
dmu_stripe,wire_length_um,1.2244e+06
