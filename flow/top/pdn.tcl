source flow/top/settings.tcl

read_views
read_db $build/2_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# supply straps of a lane on one layer that run its full height, as {type centre width} in die coordinates
proc lane_straps {inst layer dbu} {
  set box [$inst getBBox]
  set mirrored [expr {[$inst getOrient] in {MY R180}}]
  set straps {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne $layer} continue
        set centre [expr {([$shape xMin] + [$shape xMax]) / 2.0}]
        if {$mirrored} {
          set x [expr {[$box xMax] - $centre}]
        } else {
          set x [expr {[$box xMin] + $centre}]
        }
        if {[$shape yMax] - [$shape yMin] < [[$inst getMaster] getHeight]} continue
        lappend straps [list [$mterm getSigType] [expr {$x / $dbu}] [expr {([$shape xMax] - [$shape xMin]) / double($dbu)}]]
      }
    }
  }
  return [lsort -unique -real -index 1 $straps]
}

# lanes and the counter memory
set lanes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $lane_master} {
    lappend lanes $inst
  } elseif {$master eq $sram_master} {
    set sram $inst
  }
}
set lanes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $lanes]
set sram_box [$sram getBBox]
set lane_y0 [expr {[[[lindex $lanes 0] getBBox] yMin] / double($dbu)}]
set lane_y1 [expr {[[[lindex $lanes 0] getBBox] yMax] / double($dbu)}]

# top region: the span of the rows between the bands, which exist there alone
set region_x0 [expr {[$sram_box xMin] / double($dbu)}]
set region_x1 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] / double($dbu) > $lane_y0 && [$box yMax] / double($dbu) < $lane_y1} {
    set region_x1 [expr {max($region_x1, [$box xMax] / double($dbu))}]
  }
}

# core grid: rails, every lane strap continued through both bands, and the top region's straps
# a routing obstruction over each lane cuts the continued straps at its edges, and jumpers join them to the lane's pins after the grid is built
set tech_layer [[ord::get_db_tech] findLayer $strap_layer]
set covers {}
foreach inst $lanes {
  set box [$inst getBBox]
  lappend covers [odb::dbObstruction_create $block $tech_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
define_pdn_grid -name core -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
foreach inst $lanes {
  set straps [lane_straps $inst $strap_layer $dbu]
  lassign [lindex $straps 0] first_type first_x strap_width
  set same [lmap strap $straps { expr {[lindex $strap 0] eq $first_type ? [lindex $strap 1] : [continue]} }]
  set other [lmap strap $straps { expr {[lindex $strap 0] ne $first_type ? [lindex $strap 1] : [continue]} }]
  set strap_pitch [expr {[lindex $same 1] - [lindex $same 0]}]
  puts [format "pdn: %s has %d straps from %.2f um, pitch %.2f, width %.2f, first %s" \
    [$inst getName] [llength $straps] $first_x $strap_pitch $strap_width $first_type]
  add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch \
    -spacing [expr {[lindex $other 0] - $first_x - $strap_width}] \
    -offset [expr {$first_x - $core_x0}] -number_of_straps [llength $other] \
    -starts_with $first_type -extend_to_boundary
  if {[llength $same] > [llength $other]} {
    add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -nets [expr {$first_type eq "POWER" ? "VDD" : "VSS"}] \
      -offset [expr {[lindex $same end] - $core_x0}] -number_of_straps 1 -extend_to_boundary
  }
}

# top region: the lanes' pitch and width, set so that VDD crosses the rotated memory's VDDARRAY! and VDD! pins and VSS its VSS! pins
set strap_width [lindex $straps 0 2]
set strap_pitch [expr {[lindex $straps 2 1] - [lindex $straps 0 1]}]
set region_first [expr {$region_x0 + 19.4}]
set region_count [expr {int(floor(($region_x1 - $region_first - $strap_pitch / 2.0) / $strap_pitch)) + 1}]
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -spacing [expr {$strap_pitch / 2.0 - $strap_width}] \
  -offset [expr {$region_first - $core_x0}] -number_of_straps $region_count \
  -starts_with POWER -extend_to_boundary

add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# counter memory: stacked vias from the region's straps down to its Metal4 supply pins
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary
add_pdn_connect -grid sram -layers [list Metal4 $strap_layer]

pdngen

# jumpers from the continued straps across the cut into each lane's pins
foreach cover $covers {
  odb::dbObstruction_destroy $cover
}
foreach inst $lanes {
  foreach strap [lane_straps $inst $strap_layer $dbu] {
    lassign $strap type centre width
    set wire [lindex [[$block findNet [expr {$type eq "POWER" ? "VDD" : "VSS"}]] getSWires] 0]
    set x0 [expr {round(($centre - $width / 2.0) * $dbu)}]
    set x1 [expr {round(($centre + $width / 2.0) * $dbu)}]
    foreach edge [list $lane_y0 $lane_y1] {
      odb::dbSBox_create $wire $tech_layer $x0 [expr {round(($edge - $jumper_length) * $dbu)}] \
        $x1 [expr {round(($edge + $jumper_length) * $dbu)}] STRIPE
    }
  }
}

# band straps that join every lane and region strap
# they lie between the rails, in whole rows at the middle of each band, and a second pass adds their vias to the straps above
set band_layer [[ord::get_db_tech] findLayer $band_strap_layer]
foreach band [list [list $core_y0 $lane_y0] [list $lane_y1 $core_y1]] {
  lassign $band low high
  set first_row [expr {int(ceil($low / $row_height))}]
  set last_row [expr {int(floor($high / $row_height))}]
  set row [expr {$first_row + ($last_row - $first_row - 2 * $band_strap_sets) / 2}]
  for {set index 0} {$index < 2 * $band_strap_sets} {incr index} {
    set wire [lindex [[$block findNet [expr {$index % 2 ? "VSS" : "VDD"}]] getSWires] 0]
    set middle [expr {($row + $index + 0.5) * $row_height}]
    odb::dbSBox_create $wire $band_layer [$core xMin] [expr {round(($middle - $band_strap_width / 2.0) * $dbu)}] \
      [$core xMax] [expr {round(($middle + $band_strap_width / 2.0) * $dbu)}] STRIPE
  }
}
pdngen -reset
define_pdn_grid -existing
add_pdn_connect -layers [list $band_strap_layer $strap_layer]
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_pdn.odb
write_def $build/3_pdn.def
