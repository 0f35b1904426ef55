# dmu_top timing constraints

# Pick the mode
set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set sdc_mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set sdc_mode $::SIGNOFF_MODE }
if {$sdc_mode ni {func shift capture mbist jtag}} {
    error "dmu_top.sdc: SIGNOFF_MODE is '$sdc_mode', expected func, shift, capture, mbist or jtag"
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

# Define the clocks
if {$sdc_mode eq "shift"} {
    set clk_period 40.0
    set coef_period 40.0
} else {
    set clk_period $at_speed_period
    set coef_period 10.0
}
set tck_period 50.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name coef_clk -period $coef_period [get_ports coef_clk]
create_clock -name jtag_tck -period $tck_period [get_ports jtag_tck]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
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
# Hold test_mode at the mode's value, since it selects the reset bypasses.
set_case_analysis $test_mode_value [get_ports test_mode]
# Hold scan_en at the mode's value, since it selects the scan path and opens the clock gates.
set_case_analysis $scan_en_value [get_ports scan_en]

# Hold the resets released in shift and capture
if {$sdc_mode in {shift capture}} {
    # The tester keeps every reset released while it pulses the clocks, and
    # asserts or releases one only with the clocks stopped. The bypasses take
    # each reset straight to its registers in test_mode, so no reset edge is
    # timed against a shift or capture edge.
    set_case_analysis 1 [get_ports {rst_n coef_rst_n jtag_trst_n}]
}

# Set drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set pixel_out [get_ports pix_out_*]
set_load 0.020 $pixel_out

source /opt/signoff/sdc.tcl
set clk_at [at_mean_arrival clk]
set coef_at [at_mean_arrival coef_clk]
set tck_at [at_mean_arrival jtag_tck]

# Budget the pixel input
set pixel_in [get_ports {pix_in_valid* pix_in_data* pix_in_sof*}]
set_input_delay {*}$clk_at -max 2.9 $pixel_in
set_input_delay {*}$clk_at -min 0.0 $pixel_in
set_output_delay {*}$clk_at -max 2.9 [get_ports pix_in_ready*]
set_output_delay {*}$clk_at -min 0.0 [get_ports pix_in_ready*]

# Budget the pixel output to the line latch
set_output_delay {*}$clk_at -max 3.65 $pixel_out
set_output_delay {*}$clk_at -min 0.0 $pixel_out

# Budget scan at half the clk period
set half_clk [expr {0.5 * $clk_period}]
set scan_in [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$clk_at -max $half_clk $scan_in
set_input_delay {*}$clk_at -min 0.0 $scan_in
set_output_delay {*}$clk_at -max $half_clk [get_ports scan_out*]
set_output_delay {*}$clk_at -min 0.0 [get_ports scan_out*]

# Budget the coefficient stream
set coef_in [get_ports {coef_in_valid coef_in_data*}]
set_input_delay {*}$coef_at -max 4.5 $coef_in
set_input_delay {*}$coef_at -min 0.0 $coef_in
set_output_delay {*}$coef_at -max 4.5 [get_ports coef_in_ready]
set_output_delay {*}$coef_at -min 0.0 [get_ports coef_in_ready]

# Budget TMS and TDI at half the TCK period
set jtag_in [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$tck_at -max [expr {0.5 * $tck_period}] $jtag_in
set_input_delay {*}$tck_at -min 0.0 $jtag_in

# TDO leaves on the falling edge of TCK and is sampled on the next rising
# edge, so its budget counts from the rising edge and is half of that window.
set_output_delay {*}$tck_at -max 12.5 [get_ports jtag_tdo]
set_output_delay {*}$tck_at -min 0.0 [get_ports jtag_tdo]

# Bound the resets
set resets [get_ports {rst_n coef_rst_n jtag_trst_n}]
set_input_delay {*}$clk_at 0.0 [get_ports rst_n]
set_input_delay {*}$coef_at 0.0 [get_ports coef_rst_n]
set_input_delay {*}$tck_at 0.0 [get_ports jtag_trst_n]
# The resets are asynchronous and reach the reset synchronizer of their own
# domain in every mode that leaves them free. Bound them to one at-speed clk
# period without clock latency, so that their nets are buffered as timed nets.
set_max_delay $at_speed_period -ignore_clock_latency -from $resets
# Cut the removal checks of the resets. A release is asynchronous to every
# clock and is taken by a synchronizer.
set_false_path -hold -from $resets

# Bound the crossings
# clk, coef_clk and jtag_tck are asynchronous. Every path between them ends in
# a two-flop synchronizer or carries a word that is held until a synchronized
# qualifier selects it. Each bound is one at-speed clk period without clock
# latency, so that the bits of a Gray pointer or of a held word arrive within
# one cycle of each other. Hold has no meaning between these clocks.
set crossing_bound $at_speed_period

# In shift the tester drives clk and coef_clk from one source, so the chains
# that pass between them are timed as synchronous paths through their lockup
# latches.
if {$sdc_mode ne "shift"} {
    # Bound the FIFO write pointer and the FIFO words into clk, and the coef_clk reset state.
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks coef_clk] -to [get_clocks clk]
    # Cut hold from coef_clk to clk, which are asynchronous.
    set_false_path -hold -from [get_clocks coef_clk] -to [get_clocks clk]
    # Bound the FIFO read pointer and the clk reset state into coef_clk.
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks coef_clk]
    # Cut hold from clk to coef_clk, which are asynchronous.
    set_false_path -hold -from [get_clocks clk] -to [get_clocks coef_clk]
} else {
    # Find the functional data pins of a clock's scan flip-flops
    proc scan_data_pins {clock} {
        set flops [get_cells [all_registers -clock $clock -edge_triggered] -filter "ref_name =~ sg13g2_sdf*"]
        return [get_pins -of_objects $flops -filter "lib_pin_name == D"]
    }

    # Cut hold from coef_clk into the D pins of clk. scan_en = 1 selects the
    # scan input of every flip-flop, so no functional crossing is captured in
    # shift. Its hold would be timed against the clk tree, which is balanced
    # to the partitions' insertion delay and lags the coef_clk tree by more
    # than a clock-to-output delay. The scan paths through the lockup latches
    # end on scan inputs and partition pins, so they keep their hold checks.
    set_false_path -hold -from [get_clocks coef_clk] -to [scan_data_pins clk]
    # Cut hold from clk into the D pins of coef_clk, which scan_en = 1
    # deselects in the same way.
    set_false_path -hold -from [get_clocks clk] -to [scan_data_pins coef_clk]
}

# Bound the TAP's BIST and STATUS requests into clk.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks clk]
# Cut hold from jtag_tck to clk, which are asynchronous.
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks clk]
# Bound the acknowledges, BIST flags, BIST results and STATUS snapshot into jtag_tck.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks jtag_tck]
# Cut hold from clk to jtag_tck, which are asynchronous.
set_false_path -hold -from [get_clocks clk] -to [get_clocks jtag_tck]
