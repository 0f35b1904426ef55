# dmu_stripe settings

# Size
set core_aspect 2.0
set target_utilization 0.52
set placement_growth 0.08
set core_margin {3.78 3.78 4.8 4.8}

# SRAM row
set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist
set sram_halo 15.0
set sram_gap 80.0

# Pins
set signal_pin_layer Metal4
set pin_pitch 2.4
set pixel_pin_pitch 1.44

# Scan
set off_chain_clock_ports {}
set scan_enable_port scan_en
set tie_low_cell sg13g2_tielo
set tie_low_pin L_LO

# Power grid
set rail_width 0.44
set topmetal1_width 6.0
set topmetal1_pitch 60.0
set topmetal1_offset 20.0
set sram_strap_width 2.0
set sram_strap_pitch 15.0

# Placement and routing
set signal_layers Metal2-Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set placement_density 0.62

# Clock tree and repair. Setup is repaired 0.05 ns beyond the period, for
# the metal fill, which sign-off's timing doesn't see
set hold_margin 0.1
set setup_margin 0.05
# Banks clocked early: tree levels above their leaf, and their own buffer
set sram_clock_levels 3
set sram_clock_buffer sg13g2_buf_8

# Inputs that case analysis holds constant, buffered and repaired as signals
set constant_inputs {scan_en}
