# Partition settings with the utilization target raised to 60%

set core_margin {3.78 3.78 4.8 4.8}
set target_utilization 0.60
set placement_growth 0.15
set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist
set sram_halo 15.0
set tie_low_cell sg13g2_tielo
set signal_layers Metal2-Metal5
