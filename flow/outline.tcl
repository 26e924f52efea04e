# DIE AND CORE
# The core side is a whole number of 30.24 um steps (63 site widths, 8 rows), so rows and sites fill it
# exactly, and its corner sits on both the 0.48 um and the 0.42 um track grids.
set core_size 2630.88
set core_margin 362.88         ;# die edge to core edge, on each side
set die_size [expr {$core_size + 2 * $core_margin}]
set target_utilization 52.0    ;# percent, cells and macros over the core
set utilization_window 4.0     ;# percent either side
set placement_growth 1.20      ;# cell area from global placement to the final database, 1.849 to 2.226 mm2 in the run of 9d97832

# KEEP-OUT
set keepout_size 300.0         ;# square at the north-east core corner

# MACROS
set macro_master RM_IHPSG13_1P_512x64_c2_bm_bist
set macro_halo 10.0
set west_column {u_ring0 u_ring1 u_ring2 u_corr0 u_corr1}
set east_column {u_dint0 u_dint1 u_coef0 u_coef1}

# PADS
# South and north run west to east, west and east run south to north. The core supply pads stand at about a
# quarter and three quarters of each side, so that no point of the grid is far from a feed.
set pads_west {
  u_pad_smp_data_0 u_pad_smp_data_1 u_pad_smp_data_2
  u_pad_vdd_west0 u_pad_vss_west0
  u_pad_smp_data_3 u_pad_iovss_west0 u_pad_clk_link u_pad_smp_valid u_pad_smp_frame u_pad_smp_data_4
  u_pad_vss_west1 u_pad_vdd_west1
  u_pad_smp_data_5 u_pad_smp_data_6 u_pad_smp_data_7
}
set pads_east {
  u_pad_sd_data_0 u_pad_sd_data_1 u_pad_iovdd_east0
  u_pad_vdd_east0 u_pad_vss_east0
  u_pad_sd_data_2 u_pad_sd_data_3 u_pad_iovdd_east1 u_pad_iovss_east0 u_pad_sd_data_4 u_pad_sd_data_5
  u_pad_vss_east1 u_pad_vdd_east1
  u_pad_sd_data_6 u_pad_sd_data_7 u_pad_sd_valid
}
set pads_north {
  u_pad_test_mode u_pad_scan_en u_pad_bist_start
  u_pad_vdd_north0 u_pad_vss_north0
  u_pad_bist_done u_pad_bist_fail u_pad_iovdd_north0 u_pad_iovss_north0 u_pad_spi_sck u_pad_spi_cs_n
  u_pad_vss_north1 u_pad_vdd_north1
  u_pad_spi_mosi u_pad_spi_miso u_pad_irq
}
set pads_south {
  u_pad_iovdd_south0 u_pad_iovss_south0 u_pad_iovdd_south1
  u_pad_vdd_south0 u_pad_vss_south0
  u_pad_iovss_south1 u_pad_iovdd_south2 u_pad_clk_core u_pad_rst_n u_pad_iovss_south2 u_pad_iovdd_south3
  u_pad_vss_south1 u_pad_vdd_south1
  u_pad_iovss_south3 u_pad_iovdd_south4 u_pad_iovss_south4
}
set clock_pads {u_pad_clk_core u_pad_clk_link}

# ROUTING
set signal_layers {Metal1 Metal5}
set keepout_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
