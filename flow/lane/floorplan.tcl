source flow/lane/settings.tcl

read_views
read_verilog $build/synth.v
link_design $design
read_sdc constraints/cid_lane_func.sdc

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# cell area, counted with the scan flops that replace the plain ones
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $scan_pairs [$master getName]]} {
    set twin [[ord::get_db] findMaster [dict get $scan_pairs [$master getName]]]
    set scan_area [expr {$scan_area + ([$twin getWidth] * [$twin getHeight]) / double($dbu * $dbu) - $area}]
  }
}

# outline: the frozen one, on the row and site grid
set core_height [expr {floor(($die_height - 2 * $core_margin_y) / $row_height) * $row_height}]
set core_width [expr {round(($die_width - 2 * $core_margin_x) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_top $die_height
set core_utilization [expr {($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, scan swap %.0f um2, macros %.0f um2" $cell_area $scan_area $macro_area]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" \
  $die_width $die_top $core_width $core_height [expr {100.0 * $core_utilization}]]
if {$core_utilization < $utilization_min || $core_utilization > $utilization_max} {
  error [format "floorplan: utilization %.1f%% in the frozen outline is outside %.0f%% to %.0f%%" \
    [expr {100.0 * $core_utilization}] [expr {100.0 * $utilization_min}] [expr {100.0 * $utilization_max}]]
}

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_top] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# routing tracks on the cell grid
make_tracks Metal1 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
set_routing_layers -signal $signal_layers -clock $clock_layers

# buffer memory against the far (west) edge
# the lower macro is mirrored so that both pin rows face the channel between them
foreach inst $macros {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  if {[string match *u_low* [$inst getName]]} {
    set lower $inst
  } elseif {[string match *u_high* [$inst getName]]} {
    set upper $inst
  }
}
if {![info exists lower] || ![info exists upper]} {
  error "floorplan: the two halves of the buffer memory ($sram_master) were not found"
}
set sram_height [expr {[[$lower getMaster] getHeight] / double($dbu)}]
set sram_width [expr {[[$lower getMaster] getWidth] / double($dbu)}]
set core_middle [expr {$core_margin_y + $core_height / 2.0}]
set channel_bottom [expr {$core_margin_y + round(($core_middle - $pin_channel / 2.0 - $core_margin_y) / $row_height) * $row_height}]
set lower_y [expr {$channel_bottom - $sram_height}]
set upper_y [expr {$channel_bottom + $pin_channel}]
place_macro -macro_name [$lower getName] -location [list $core_margin_x $lower_y] -orientation MX -exact
place_macro -macro_name [$upper getName] -location [list $core_margin_x $upper_y] -orientation R0 -exact
foreach inst [list $lower $upper] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %s %s at %.2f %.2f %.2f %.2f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# keep-out around the macros
# rows are cut under the halo, and a hard blockage keeps global placement out of it too
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [list $lower $upper] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# pins
# the near corner is east, and the logic column runs beside the stack with its ports above and below it
set column_left [expr {$core_margin_x + $sram_width + $macro_halo}]
set north_corner [expr {$die_width - $north_corner_span}]
set edge_end [expr {$die_width - 10.0}]
set_io_pin_constraint -region top:$column_left-[expr {$north_corner - 10.0}] \
  -pin_names [get_ports {map_*}]
# rate_gray in bit order at a fixed pitch from the corner's west end, each pin on a vertical track, so that the
# registers and port cells under it repeat one pattern for every bit
set gray_width [llength [get_ports rate_gray*]]
set gray_x0 [expr {ceil($north_corner / $site_width - 1e-6) * $site_width}]
for {set bit 0} {$bit < $gray_width} {incr bit} {
  set x [expr {$gray_x0 + ($bit + 0.5) * $gray_pin_pitch}]
  place_pin -pin_name "rate_gray\[$bit\]" -layer $pin_layer_vertical -location [list $x [expr {$die_top - 0.36}]] \
    -pin_size {0.2 0.72}
}
set gray_end [expr {$gray_x0 + $gray_width * $gray_pin_pitch}]
set_io_pin_constraint -region top:[expr {$gray_end + 2.0}]-$edge_end \
  -pin_names [get_ports {cclk cclk_rst_n aln_*}]
set_io_pin_constraint -region bottom:$column_left-$edge_end \
  -pin_names [get_ports {rclk rclk_rst_n sd_data* sd_rate* scan_*}]

# register bus and events on the near edge at its south end, straight across the channel from the top region
set_io_pin_constraint -region right:10.0-[expr {10.0 + $near_edge_span}] \
  -pin_names [get_ports {csr_* evt_*}]
place_pins -ver_layers $pin_layer_vertical -hor_layers $pin_layer_horizontal -min_distance 2 -min_distance_in_tracks

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
