# dmu_top settings

# Outline around the partitions
set partition_master dmu_stripe
set south_margin 30.0
set channel_width 20.0
# Partition 3's 152 control wires all pass the corridor's west end under the
# notch, so it is one row pitch taller than the planned 40 um
set corridor_height 44.0
set notch_width_share 0.25
set notch_height_share 0.20
set partition_halo 5.0

# Antenna diodes at the partitions' inputs
set diode_cell sg13g2_antennanp
set diode_pin A
set diode_clearance 2.0
set core_margin {3.78 3.78 4.8 4.8}

# Pins
set signal_pin_layer Metal4
set west_pin_layer Metal3
set pin_pitch 2.4
set west_pin_pitch 2.1

# Scan
set off_chain_clock_ports {jtag_tck}
set scan_enable_port scan_en
set tie_low_cell sg13g2_tielo
set tie_low_pin L_LO

# Power grid
set rail_width 0.44
set topmetal1_width 3.0
set topmetal1_spacing 2.0
set topmetal1_straps_per_partition 20
set topmetal2_width 6.0
set topmetal2_pitch 60.0
set bus_width 15.0
set bus_spacing 5.0

# Supply taps at the south edge
set tap_rails {VDD VSS}
set tap_count 10
set tap_width 24.0
set tap_pin_height 10.0
set tap_step 0.48
# A cut end faces a tap over 15 um at most, so TopMetal2's 2 um spacing applies
# and not the 5 um of wide lines; 3 um keeps a margin on it
set tap_clearance 3.0
set tap_reach 60.0

# Placement and routing
set signal_layers Metal2-Metal5
# Metal3 and Metal5 are the corridor's only east-west layers, and detailed
# routing at this level is short, so Metal3 keeps less in reserve than in
# the partition
set layer_adjustments {Metal2 0.65 Metal3 0.3 Metal4 0.15 Metal5 0.15}
set placement_density 0.6

# Clock tree and repair. Setup is repaired 0.2 ns beyond the period, for the
# metal fill, which sign-off's timing doesn't see and which cost the top
# 0.18 ns at the slow corner, and for the partition views against flat timing
set hold_margin 0.1
set setup_margin 0.2

# Inputs that case analysis holds constant, buffered and repaired as signals
set constant_inputs {test_mode scan_en}

