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
dmu_stripe-guard,bench_cycles,29145
dmu_stripe-guard,bench_frame_gap_cycles,1085
dmu_stripe-guard,bench_frame_start_copy_cycles,118
dmu_stripe-guard,bench_guard_frame_gap_cycles,1085
dmu_stripe-guard,bench_mpixel_per_s,660
dmu_stripe-guard,bench_pixels_per_cycle,4
dmu_stripe-guard,cell_area_um2,462385
dmu_stripe-guard,core_area_um2,1.16257e+06
dmu_stripe-guard,die_area_um2,1.18148e+06
dmu_stripe-guard,excepted_endpoints,16268
dmu_stripe-guard,exceptions,4
dmu_stripe-guard,hold_slack_ns,0.12141
dmu_stripe-guard,max_delays_ns,6.061
dmu_stripe-guard,period_ns,6.061
dmu_stripe-guard,power_mw,28.8162
dmu_stripe-guard,setup_slack_ns,0.189786
dmu_stripe-guard,synth_cells,21858
dmu_stripe-guard,timed_endpoints,48902
dmu_stripe-guard,wire_length_um,1.32468e+06
dmu_stripe-repair,bench_cycles,29145
dmu_stripe-repair,bench_frame_gap_cycles,1085
dmu_stripe-repair,bench_frame_start_copy_cycles,118
dmu_stripe-repair,bench_guard_frame_gap_cycles,1085
dmu_stripe-repair,bench_mpixel_per_s,660
dmu_stripe-repair,bench_pixels_per_cycle,4
dmu_stripe-repair,cell_area_um2,462516
dmu_stripe-repair,core_area_um2,1.16257e+06
dmu_stripe-repair,die_area_um2,1.18148e+06
dmu_stripe-repair,excepted_endpoints,16268
dmu_stripe-repair,exceptions,4
dmu_stripe-repair,hold_slack_ns,0.12141
dmu_stripe-repair,max_delays_ns,6.061
dmu_stripe-repair,period_ns,6.061
dmu_stripe-repair,power_mw,28.8165
dmu_stripe-repair,setup_slack_ns,0.189087
dmu_stripe-repair,synth_cells,21848
dmu_stripe-repair,timed_endpoints,48902
dmu_stripe-repair,wire_length_um,1.32557e+06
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
dmu_top-guard,bench_cycles,29145
dmu_top-guard,bench_frame_gap_cycles,1085
dmu_top-guard,bench_frame_start_copy_cycles,118
dmu_top-guard,bench_guard_frame_gap_cycles,1085
dmu_top-guard,bench_mpixel_per_s,660
dmu_top-guard,bench_pixels_per_cycle,4
dmu_top-guard,cell_area_um2,215803
dmu_top-guard,core_area_um2,6.55856e+06
dmu_top-guard,die_area_um2,6.61577e+06
dmu_top-guard,excepted_endpoints,3662
dmu_top-guard,exceptions,15
dmu_top-guard,hold_slack_ns,0.10894
dmu_top-guard,max_delays_ns,6.061
dmu_top-guard,period_ns,6.061
dmu_top-guard,power_mw,120.858
dmu_top-guard,setup_slack_ns,0.415511
dmu_top-guard,synth_cells,7119
dmu_top-guard,timed_endpoints,27930
dmu_top-guard,wire_length_um,1.31534e+06
dmu_top-repair,bench_cycles,29145
dmu_top-repair,bench_frame_gap_cycles,1085
dmu_top-repair,bench_frame_start_copy_cycles,118
dmu_top-repair,bench_guard_frame_gap_cycles,1085
dmu_top-repair,bench_mpixel_per_s,660
dmu_top-repair,bench_pixels_per_cycle,4
dmu_top-repair,cell_area_um2,215928
dmu_top-repair,core_area_um2,6.55856e+06
dmu_top-repair,die_area_um2,6.61577e+06
dmu_top-repair,excepted_endpoints,3662
dmu_top-repair,exceptions,15
dmu_top-repair,hold_slack_ns,0.10894
dmu_top-repair,max_delays_ns,6.061
dmu_top-repair,period_ns,6.061
dmu_top-repair,power_mw,120.858
dmu_top-repair,setup_slack_ns,0.416967
dmu_top-repair,synth_cells,7131
dmu_top-repair,timed_endpoints,27588
dmu_top-repair,wire_length_um,1.31817e+06
