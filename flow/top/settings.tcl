set design cid_top
set build $::env(TOP_BUILD)
set_thread_count $::env(THREADS)

# kit views and the lane's abstract, slow corner for implementation
proc read_views {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEF) {
    read_lef $lef
  }
  read_liberty $::env(LIB_SLOW)
  foreach lib $::env(MACRO_LIB_SLOW) {
    read_liberty $lib
  }
}

# floorplan
set utilization 0.54
set aspect_ratio 5.0
set channel_width 40.0
set channel_min 20.0
set edge_min 10.0
set band_limit 40.0
set core_margin_x 3.84
set core_margin_y 3.78
set row_height 3.78
set site_width 0.48
set lane_master cid_lane
set lane_orient {R0 R0 MY MY}
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set macro_halo 10.0
set pin_margin 20.0
set decoder_width 200.0
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3
set signal_layers Metal2-TopMetal1
set clock_layers Metal2-TopMetal1

# power grid
set rail_width 0.44
set strap_layer TopMetal1
set jumper_length 6.0
set band_strap_layer Metal5
set band_strap_width 2.0
set band_strap_sets 2

# scan
set scan_pairs {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set scan_chains {cclk {32 33 34 35}}

# placement
set place_density 0.60
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl*}
