# dmu_stripe timing constraints

# Pick the mode
set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set sdc_mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set sdc_mode $::SIGNOFF_MODE }
if {$sdc_mode ni {func shift capture mbist}} {
    error "dmu_stripe.sdc: SIGNOFF_MODE is '$sdc_mode', expected func, shift, capture or mbist"
}

# Pick the at-speed period of clk: 6.061 ns (165 MHz) unless CLK_PERIOD,
# as a Tcl or environment variable, names another speed grade (7.299 ns for
# 137 MHz)
set at_speed_period 6.061
if {[info exists ::env(CLK_PERIOD)]} { set at_speed_period $::env(CLK_PERIOD) }
if {[info exists ::CLK_PERIOD]} { set at_speed_period $::CLK_PERIOD }
if {![string is double -strict $at_speed_period] || $at_speed_period <= 0} {
    error "[info script]: CLK_PERIOD is '$at_speed_period', expected a period in ns"
}

# Define the main clock
if {$sdc_mode eq "shift"} {
    set clk_period 40.0
} else {
    set clk_period $at_speed_period
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Set the test controls
switch $sdc_mode {
    shift   { set test_mode_value 1; set scan_en_value 1 }
    capture { set test_mode_value 1; set scan_en_value 0 }
    default { set test_mode_value 0; set scan_en_value 0 }
}
# Hold test_mode at the mode's value, since it selects the reset bypass.
set_case_analysis $test_mode_value [get_ports test_mode]
# Hold scan_en at the mode's value, since it selects the scan path and opens the clock gates.
set_case_analysis $scan_en_value [get_ports scan_en]

# The mbist mode sets nothing on the SRAMs' A_BIST_EN pins. Their Liberty has
# no arc from A_BIST_EN and no condition on it, and both SRAM ports are
# clocked by clk, so the functional and BIST pins are timed alike in every mode.

# Set drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set pixel_out [get_ports pix_out_*]
set_load 0.020 $pixel_out

source /opt/signoff/sdc.tcl
set clk_at [at_mean_arrival clk]

# Budget the pixel input, the block's plus the top's wire
set pixel_in [get_ports {pix_in_valid pix_in_data* pix_in_sof}]
set pixel_in_budget [expr {2.9 + 0.7}]
set_input_delay {*}$clk_at -max $pixel_in_budget $pixel_in
set_input_delay {*}$clk_at -min 0.0 $pixel_in
set_output_delay {*}$clk_at -max $pixel_in_budget [get_ports pix_in_ready]
set_output_delay {*}$clk_at -min 0.0 [get_ports pix_in_ready]

# Budget the pixel output, the block's plus the top's wire
set_output_delay {*}$clk_at -max [expr {3.65 + 0.35}] $pixel_out
set_output_delay {*}$clk_at -min 0.0 $pixel_out

# Give the top 60% on the load, configuration, sequencing and BIST ports
set top_share [expr {0.6 * $clk_period}]
set top_in [get_ports {ld_valid ld_row* ld_addr* ld_data* ld_clear cfg_* seq_frame_start seq_frame_end seq_line_limit* bist_start}]
set top_out [get_ports {ld_ready seq_in_frame seq_sof_wait seq_idle seq_ready seq_line_count* seq_early_sof seq_discard bist_busy bist_done bist_fail*}]
set_input_delay {*}$clk_at -max $top_share $top_in
set_input_delay {*}$clk_at -min 0.0 $top_in
set_output_delay {*}$clk_at -max $top_share $top_out
set_output_delay {*}$clk_at -min 0.0 $top_out

# Budget scan at half the shift period, and at speed like the other top ports.
# At speed a scan output leaves the top at half the period on the west edge,
# up to 1.7 ns of repeated wire away from partition 3, so the top's share of
# it is that much more than half the period.
if {$sdc_mode eq "shift"} {
    set scan_budget [expr {0.5 * $clk_period}]
    set scan_out_budget $scan_budget
} else {
    set scan_budget $top_share
    set scan_out_budget [expr {0.5 * $clk_period + 1.7}]
}
set scan_in [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$clk_at -max $scan_budget $scan_in
set_input_delay {*}$clk_at -min 0.0 $scan_in
set_output_delay {*}$clk_at -max $scan_out_budget [get_ports scan_out*]
set_output_delay {*}$clk_at -min 0.0 [get_ports scan_out*]

# Bound the reset
set_input_delay {*}$clk_at 0.0 [get_ports rst_n]
# rst_n is asynchronous and reaches the reset synchronizer, or every register
# through the bypass in test mode. Bound it to one at-speed clk period without
# clock latency, so that its net is buffered as a timed net.
set_max_delay $at_speed_period -ignore_clock_latency -from [get_ports rst_n]
# Cut the removal check of rst_n. Its release is asynchronous to clk and is
# taken by the synchronizer, and in test mode the tester moves it with the
# clock stopped.
set_false_path -hold -from [get_ports rst_n]
