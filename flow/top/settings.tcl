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

# both corners, for clock tree and repair
proc read_corner_views {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEF) {
    read_lef $lef
  }
  define_corners slow fast
  foreach corner {slow fast} {
    set upper [string toupper $corner]
    read_liberty -corner $corner $::env(LIB_$upper)
    foreach lib $::env(MACRO_LIB_$upper) {
      read_liberty -corner $corner $lib
    }
  }
}

# floorplan
# outline frozen at RTL freeze; the top region takes what the lanes, channels and end strips leave of it
set die_width 5385.12
set die_height 1077.30
set aspect_ratio 5.0
set channel_width 23.52
set channel_min 20.0
set edge_width 3.84
set band_limit 40.0
set utilization 0.54
set utilization_min 0.51
set utilization_max 0.57
# allowance for the buffers that timing-driven global placement adds on the long lane wires, so that the region measures 54% once placed
set repair_allowance 0.03
set core_margin_x 3.84
set core_margin_y 3.78
set row_height 3.78
set site_width 0.48
set lane_master cid_lane
set lane_orient {R0 R0 MY MY}
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set macro_halo 10.0
set pin_margin 20.0
# cell-free corners of the south band at the channel mouths beside the top region
set mouth_width 40.0
# the footprint reference that the floorplan places the signal pins from
set pin_reference constraints/cid_top.pins
set decoder_width 200.0
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3
set signal_layers Metal2-TopMetal1
set clock_layers Metal2-TopMetal1

# power grid
# spare cells (specification, section Spare cells): the lane's mix, in twelve islands of the top region (nine beside
# the counter memory, three in the aligner's rows) and four in each band, over the lanes, fixed at the floorplan; the
# bands' stretch under the region carries its ports and reset trees, and islands there cost the recovery paths 2 ns
set spare_mix {dff sg13g2_sdfrbpq_1 2 nand2 sg13g2_nand2_1 1 nor2 sg13g2_nor2_1 1 and2 sg13g2_and2_1 1 or2 sg13g2_or2_1 1
  a21oi sg13g2_a21oi_1 1 o21ai sg13g2_o21ai_1 1 mux2 sg13g2_mux2_1 1 xor2 sg13g2_xor2_1 1 xnor2 sg13g2_xnor2_1 1
  inv sg13g2_inv_1 2 buf sg13g2_buf_4 1 diode sg13g2_antennanp 2}
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_tie_fanout 8
set spare_rows 2
set spare_centres {
  {594.0 20.79} {1799.0 20.79} {3586.0 20.79} {4791.0 20.79}
  {2640.0 200.0} {2790.0 200.0} {2940.0 200.0} {2640.0 450.0} {2790.0 450.0} {2940.0 450.0}
  {2640.0 700.0} {2790.0 700.0} {2940.0 700.0}
  {2520.0 945.0} {2730.0 945.0} {2940.0 945.0}
  {594.0 1056.51} {1799.0 1056.51} {3586.0 1056.51} {4791.0 1056.51}
}
set spare_bound 640.0
set spare_feed_margin 40.0
set spare_gray_margin 10.0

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
# sign-off extracts 12% more capacitance at the slow corner than the flow's estimates, and derates on top
set electrical_margin 20
set band_density 10
# the repairs aim above zero because sign-off's slow corner extracts 12% more capacitance than the flow's nominal
# rules, which took a 55-buffer reset chain from +0.08 ns in the flow to -0.21 ns at sign-off; at 0.3 ns the top
# beside release 3.0's lanes kept only +0.683 ns of flat cclk margin against release 2.1's +0.923 ns, and 1.0 ns
# gave +1.076 ns
set setup_margin 1.0
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl*}

# clock tree
set clock_root_cell sg13g2_buf_16
set clock_cells {sg13g2_buf_8 sg13g2_buf_16}
set clock_fanout 8
set clock_max_skew 0.15
set rclk_cell sg13g2_buf_8
set hold_margin 0.1

# routing
set antenna_cell sg13g2_antennanp
set lane_input_cell sg13g2_buf_4
set lane_input_reach 100.0
set layer_adjustments {Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.0 TopMetal1 0.0}
set region_adjustments {Metal2 0.4 Metal3 0.4}
set route_setup_limit 0.1
# length a reset tree net may take beyond 1.2 times its pins' box
set reset_route_slack 20.0
# layers of the rate_gray buses from the lanes to their synchronizers, and the length by which bits may differ
set gray_layers Metal4-Metal5
set gray_match_length 20.0
# spacing of the rate_gray nets, in multiples of each layer's own: at the least spacing each bit's coupling hung on its
# neighbours, and the far lanes' bits ranged from 0.23 to 0.45 pF
set gray_spacing 2
set route_hold_limit 0.05
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# top region utilization: cells and macros whose centre lies in the region, over the span of the rows between the bands
proc region_utilization {block} {
  set lane_box [[lindex [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $::lane_master ? $inst : [continue]} }] 0] getBBox]
  set y0 [$lane_box yMin]
  set y1 [$lane_box yMax]
  set x0 [[$block getDieArea] xMax]
  set x1 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] > $y0 && [$box yMax] < $y1} {
      set x0 [expr {min($x0, [$box xMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
    }
  }
  set used 0.0
  set cells 0
  set band_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $::lane_master || [$master getType] eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![$master isBlock]} {
      incr cells
    }
    if {$y < $y0 || $y > $y1} {
      incr band_cells
    } elseif {$x >= $x0 && $x <= $x1} {
      set used [expr {$used + [$box getDX] * double([$box getDY])}]
    }
  }
  set dbu [$block getDefUnits]
  return [format "top region %.2f x %.2f um, utilization %.1f%%, top cells %d, of them %d in the bands" \
    [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] \
    [expr {100.0 * $used / (($x1 - $x0) * double($y1 - $y0))}] $cells $band_cells]
}

# worst slack at one corner, setup (max) or hold (min)
proc corner_slack {corner side} {
  set path [lindex [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack] 0]
  return [sta::time_sta_ui [$path slack]]
}
