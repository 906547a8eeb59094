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

# pins: the footprint of release 1.2, from its reference (specification, section Pins): every signal pin where that
# release had it, so that the block does not move for its neighbours; the rate_gray pins stand in bit order at a
# fixed pitch from the north corner's west end, which the Gray rows below them follow
source flow/pins.tcl
place_reference_pins $block $pin_reference
set north_corner [expr {$die_width - $north_corner_span}]
set gray_width [llength [get_ports rate_gray*]]
set gray_x0 [expr {ceil($north_corner / $site_width - 1e-6) * $site_width}]
set gray_end [expr {$gray_x0 + $gray_width * $gray_pin_pitch}]
for {set bit 0} {$bit < $gray_width} {incr bit} {
  set bterm [$block findBTerm "rate_gray\[$bit\]"]
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set want [expr {round(($gray_x0 + ($bit + 0.5) * $gray_pin_pitch) * $dbu)}]
  if {$pin_x != $want} {
    error "floorplan: rate_gray\[$bit\] stands at [expr {$pin_x / double($dbu)}] um, not at the Gray pitch's [expr {$want / double($dbu)}] um"
  }
}

# spare-cell islands, fixed before global placement; no island touches a macro's halo, the feed strip along the
# stack's east side, or the rows under the rate_gray pins
source flow/spares.tcl
set spare_keepouts {}
foreach inst [list $lower $upper] {
  set box [$inst getBBox]
  lappend spare_keepouts [list [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
    [expr {[$box xMax] / double($dbu) + $macro_halo + $spare_feed_margin}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
}
lappend spare_keepouts [list [expr {$gray_x0 - $spare_gray_margin}] [expr {$die_top - $core_margin_y - 4 * $row_height}] \
  [expr {$gray_end + $spare_gray_margin}] $die_top]
set spare_area [spare_islands $block $spare_centres $spare_mix $spare_tie_low $spare_tie_high $spare_tie_fanout $spare_rows $spare_keepouts]
puts [format "floorplan: utilization %.1f%% with the spare islands, which the target leaves out" \
  [expr {100.0 * ($cell_area + $scan_area + $macro_area + $spare_area) / ($core_width * $core_height)}]]

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
