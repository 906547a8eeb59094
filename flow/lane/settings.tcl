set design cid_lane
set build $::env(LANE_BUILD)
set_thread_count $::env(THREADS)

# kit views, slow corner for implementation
proc read_views {{corner SLOW}} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEF) {
    read_lef $lef
  }
  read_liberty $::env(LIB_$corner)
  foreach lib $::env(MACRO_LIB_$corner) {
    read_liberty $lib
  }
}

# slow and fast views together, for the clock tree and the repairs after it
proc read_corners {} {
  define_corners slow fast
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEF) {
    read_lef $lef
  }
  foreach corner {slow fast} {
    set name [string toupper $corner]
    read_liberty -corner $corner $::env(LIB_$name)
    foreach lib $::env(MACRO_LIB_$name) {
      read_liberty -corner $corner $lib
    }
  }
}

# floorplan
# outline frozen at RTL freeze; the floorplan stops if the synthesized area fills its core outside the range
set die_width 1181.28
set die_height 1000.0
set utilization 0.52
set utilization_min 0.49
set utilization_max 0.55
# the outline is frozen at release 1.2's footprint, and the fresh layouts of release 2.1's copy flop and of release
# 3.0's clock gates and enables place 53.0% to 53.8% of it at global placement, so a growth up to 54% stands as a note
set utilization_waiver {outline frozen at release 1.2's footprint; release 2.1's copy flop and release 3.0's clock gates and their enables added about 8,600 um2}
set utilization_waiver_max 0.54
set core_margin_x 7.68
set core_margin_y 7.56
set row_height 3.78
set site_width 0.48
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set pin_channel 80.0
# the footprint reference that the floorplan places the signal pins from
set pin_reference constraints/cid_lane.pins
set macro_halo 10.0
set north_corner_span 200.0
# Gray buses: rate_gray's pins stand in bit order at this pitch from the north corner's west end, two to a register
# column, each register in the rows under its pin and one fixed port cell under each pin; the pointer buses are laid
# out as three rows (source, first and second synchronizer stage), one column a bit
set gray_pin_pitch 8.64
set gray_port_cell sg13g2_buf_4
set near_edge_span 200.0
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

# spare cells (specification, section Spare cells): islands of this mix, each with its own tie cells, fixed at the
# floorplan round these centres (um): five in the used part of the south strip under the memory stack and five over it,
# two in the channel between the macros and twelve in the logic column beside the stack, clear of the macros' halos
# and of the feed strip along the stack's east side; the strips' west ends hold no logic
set spare_mix {dff sg13g2_sdfrbpq_1 2 nand2 sg13g2_nand2_1 1 nor2 sg13g2_nor2_1 1 and2 sg13g2_and2_1 1 or2 sg13g2_or2_1 1
  a21oi sg13g2_a21oi_1 1 o21ai sg13g2_o21ai_1 1 mux2 sg13g2_mux2_1 1 xor2 sg13g2_xor2_1 1 xnor2 sg13g2_xnor2_1 1
  inv sg13g2_inv_1 2 buf sg13g2_buf_4 1 diode sg13g2_antennanp 2}
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_tie_fanout 8
set spare_rows 2
set spare_centres {
  {430.0 117.6} {595.0 117.6} {760.0 117.6} {925.0 117.6} {1090.0 117.6}
  {230.0 497.4} {460.0 497.4}
  {800.0 290.0} {950.0 290.0} {1100.0 290.0} {800.0 430.0} {950.0 430.0} {1100.0 430.0}
  {800.0 570.0} {950.0 570.0} {1100.0 570.0} {800.0 710.0} {950.0 710.0} {1100.0 710.0}
  {430.0 880.0} {595.0 880.0} {760.0 880.0} {925.0 880.0} {1090.0 880.0}
}
# distance from any placed logic cell to the nearest island, and the feed strip beside the stack kept free of islands
set spare_bound 330.0
set spare_feed_margin 40.0
# the pointer buses' rows keep this far from an island
set spare_gray_margin 10.0

# power grid
set rail_width 0.44
set core_strap_layer TopMetal1
set core_strap_width 2.2
set core_strap_pitch 75.6
set macro_strap_layer Metal5
set macro_strap_width 2.0
set macro_strap_pitch 20.0

# scan
set scan_pairs {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set scan_chains {rclk {0 1 2 3 4 5} cclk {6 7}}
# a pointer bus source's scan successor further than this gets a buffer of this kind beside the source
set gray_scan_reach 20.0
set gray_scan_cell sg13g2_buf_1

# placement
set place_density 0.60
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl*}
set setup_margin 0.0
# the input port buffer's gate is what a top wire into the lane is judged against for antennas, and buf_1's
# 0.18 um2 let two 200 um register bus runs on Metal4 at the top reach ratios of 218 and 229 against 200
set input_port_cell sg13g2_buf_4
# the aligner flags leave through one fixed cell each, since they run across the strip into the top's one-cycle
# aligner loop: repair left them on buf_1, which took 1.87 ns into the 0.149 pF of lane 0's aln_above_low at the top
set aligner_port_cell sg13g2_buf_4

# clock tree
# IHP's Liberty limits every net, clocks too, to a fanout of 8
set clock_cluster_size 8
# 0.25 ns let the tree of rclk spread round the spare islands to 0.29 ns a lane in flat timing; 0.2 brought it to 0.24
set clock_max_skew 0.20
set hold_margin 0.1
set sram_hold_extra 0.1

# routing
# Metal2 and Metal3 carry most pin access, so the global router leaves them more room
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
# layers of the Gray buses' source nets
set gray_layers Metal2-Metal3
set antenna_cell sg13g2_antennanp
set antenna_margin 30
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
