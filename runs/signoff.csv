name,figure,value
dmu_stripe,bench_cycles,29145
dmu_stripe,bench_frame_gap_cycles,1085
dmu_stripe,bench_mpixel_per_s,660
dmu_stripe,bench_pixels_per_cycle,4
dmu_stripe,cell_area_um2,458588
dmu_stripe,core_area_um2,1.16257e+06
dmu_stripe,die_area_um2,1.18148e+06
dmu_stripe,excepted_endpoints,16128
dmu_stripe,exceptions,4
dmu_stripe,hold_slack_ns,0.126185
dmu_stripe,max_delays_ns,6.061
dmu_stripe,period_ns,6.061
dmu_stripe,power_mw,28.3253
dmu_stripe,setup_slack_ns,0.183119
dmu_stripe,synth_cells,21744
dmu_stripe,timed_endpoints,48490
dmu_stripe,wire_length_um,1.29952e+06
dmu_top,bench_cycles,29145
dmu_top,bench_frame_gap_cycles,1085
dmu_top,bench_mpixel_per_s,660
dmu_top,bench_pixels_per_cycle,4
dmu_top,cell_area_um2,214618
dmu_top,core_area_um2,6.55856e+06
dmu_top,die_area_um2,6.61577e+06
dmu_top,excepted_endpoints,3662
dmu_top,exceptions,15
dmu_top,hold_slack_ns,0.108937
dmu_top,max_delays_ns,6.061
dmu_top,period_ns,6.061
dmu_top,power_mw,118.888
dmu_top,setup_slack_ns,0.490125
dmu_top,synth_cells,7048
dmu_top,timed_endpoints,27800
dmu_top,wire_length_um,1.29798e+06
