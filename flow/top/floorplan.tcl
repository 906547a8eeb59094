source flow/top/settings.tcl

read_views
read_verilog $build/synth.v
link_design $design
read_sdc constraints/cid_top_func.sdc

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# the top's own cells, counted with the scan flops that replace the plain ones
set cell_area 0.0
set scan_area 0.0
set lanes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] eq $lane_master} {
    lappend lanes [$inst getName]
    continue
  }
  if {[$master getName] eq $sram_master} {
    set sram $inst
    set sram_area $area
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $scan_pairs [$master getName]]} {
    set twin [[ord::get_db] findMaster [dict get $scan_pairs [$master getName]]]
    set scan_area [expr {$scan_area + ([$twin getWidth] * [$twin getHeight]) / double($dbu * $dbu) - $area}]
  }
}
set lanes [lsort -dictionary $lanes]
if {[llength $lanes] != 4 || ![info exists sram]} {
  error "floorplan: expected four $lane_master and one $sram_master, found [llength $lanes] lanes"
}
set lane_master_db [[$block findInst [lindex $lanes 0]] getMaster]
set lane_width [expr {[$lane_master_db getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master_db getHeight] / double($dbu)}]
set sram_width [expr {[[$sram getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[$sram getMaster] getHeight] / double($dbu)}]

# strip: the frozen outline on the row and site grid, with bands of whole rows above and below the lanes
set die_height [expr {round($die_height / $row_height) * $row_height}]
set die_width [expr {round($die_width / $site_width) * $site_width}]
set south_band [expr {floor($band_limit / $row_height) * $row_height}]
set north_band [expr {$die_height - $south_band - $lane_height}]
if {$north_band < $row_height || $north_band > $band_limit} {
  error [format "floorplan: a lane %.2f um tall leaves a north band of %.2f um in the frozen outline" $lane_height $north_band]
}
set channel_width [expr {round($channel_width / $site_width) * $site_width}]
set edge [expr {round($edge_width / $site_width) * $site_width}]

# top region: what the outline leaves between lanes 1 and 2
set region_width [expr {round(($die_width - 2 * $edge - 4 * $lane_width - 4 * $channel_width) / $site_width) * $site_width}]
if {$region_width < $sram_height + 2 * $macro_halo} {
  error [format "floorplan: a top region %.2f um wide cannot hold the counter memory" $region_width]
}
set region_utilization [expr {($cell_area * (1.0 + $repair_allowance) + $scan_area + $sram_area) / ($region_width * $lane_height)}]

# west to east: lane 0, lane 1, top region, lane 2, lane 3, with plain channels between them
set lane_x {}
set x $edge
foreach index {0 1} {
  lappend lane_x $x
  set x [expr {floor(($x + $lane_width + $channel_width) / $site_width) * $site_width}]
}
set region_x0 $x
set region_x1 [expr {$region_x0 + $region_width}]
set x [expr {floor(($region_x1 + $channel_width) / $site_width) * $site_width}]
foreach index {2 3} {
  lappend lane_x $x
  set x [expr {floor(($x + $lane_width + $channel_width) / $site_width) * $site_width}]
}
set east_end [expr {ceil(([lindex $lane_x 3] + $lane_width + $edge) / $site_width) * $site_width}]
if {abs($east_end - $die_width) > 0.001} {
  error [format "floorplan: lanes, region, channels and end strips reach %.2f um, not the frozen %.2f um" $east_end $die_width]
}

puts [format "floorplan: top cells %.0f um2, repair allowance %.0f um2, scan swap %.0f um2, counter memory %.0f um2" \
  $cell_area [expr {$cell_area * $repair_allowance}] $scan_area $sram_area]
puts [format "floorplan: lane %.2f x %.2f um, top region %.2f x %.2f um, utilization %.1f%%" \
  $lane_width $lane_height $region_width $lane_height [expr {100.0 * $region_utilization}]]
puts [format "floorplan: die %.2f x %.2f um (%.3f to 1), bands %.2f south and %.2f north, channels %.2f, edges %.2f" \
  $die_width $die_height [expr {$die_width / $die_height}] $south_band $north_band $channel_width $edge]
if {$region_utilization < $utilization_min || $region_utilization > $utilization_max} {
  error [format "floorplan: top region utilization %.1f%% in the frozen outline is outside %.0f%% to %.0f%%" \
    [expr {100.0 * $region_utilization}] [expr {100.0 * $utilization_min}] [expr {100.0 * $utilization_max}]]
}

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

# routing tracks on the cell grid
make_tracks Metal1 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
set_routing_layers -signal $signal_layers -clock $clock_layers

# lanes
# lanes 2 and 3 are mirrored so that the near side of every lane faces the top region
foreach name $lanes x $lane_x orient $lane_orient {
  place_macro -macro_name $name -location [list $x $south_band] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# counter memory along the west side of the top region, pins facing east
place_macro -macro_name [$sram getName] -location [list $region_x0 $south_band] -orientation R90 -exact
$sram setPlacementStatus FIRM
foreach name [concat $lanes [list [$sram getName]]] {
  set box [[$block findInst $name] getBBox]
  puts [format "floorplan: %s %s at %.2f %.2f %.2f %.2f" $name [[$block findInst $name] getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# rows in both bands and in the top region only, so that channels and edge strips stay plain
set lane_top [expr {$south_band + $lane_height}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= round($south_band * $dbu) || [$box yMin] >= round($lane_top * $dbu)} continue
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [expr {round($region_x0 * $dbu)}] $y $orient HORIZONTAL \
    [expr {int(round($region_width / $site_width))}] [$site getWidth]
}

# keep-out around the counter memory
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins: the footprint of release 1.2, from its reference (specification, section Pins), so that the block does not
# move for its neighbours
source flow/pins.tcl
place_reference_pins $block $pin_reference

set core [$block getCoreArea]
# spare-cell islands in the top region and both bands, fixed before global placement, clear of the counter memory's
# halo and of the feed strip beside it
source flow/spares.tcl
set box [$sram getBBox]
set spare_keepouts [list [list [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
  [expr {[$box xMax] / double($dbu) + $macro_halo + $spare_feed_margin}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]]
foreach name $lanes {
  set box [[$block findInst $name] getBBox]
  lappend spare_keepouts [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
# the south band's corners at the channel mouths beside the top region stay free of cells, since every register
# bus wire of lanes 0 and 3 turns north there and the cells' pins took the last tracks (one gcell over by a track)
foreach name [lrange $lanes 1 2] side {east west} {
  set box [[$block findInst $name] getBBox]
  set x0 [expr {$side eq "east" ? [$box xMax] - round($mouth_width * $dbu) : [$box xMin]}]
  odb::dbBlockage_create $block $x0 [$core yMin] [expr {$x0 + round($mouth_width * $dbu)}] [$box yMin]
}
spare_islands $block $spare_centres $spare_mix $spare_tie_low $spare_tie_high $spare_tie_fanout $spare_rows $spare_keepouts

write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
