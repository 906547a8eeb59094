source flow/top/settings.tcl

read_corner_views
read_db $build/7_cts.odb
set ::clock_tree_built 1
read_sdc constraints/cid_top_func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set lanes [lmap name [lsort [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $lane_master ? [$inst getName] : [continue]} }]] { $block findInst $name }]

# a buffer beside every lane input that a long or shared wire reaches, so that the lane's gate sees only a short wire
# the router's antenna check let a shared register bus wire on Metal4 stand at a lane pin, which sign-off counted at 255 against 200
set input_master [$db findMaster $lane_input_cell]
set isolated 0
foreach lane $lanes {
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$iterm getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] found x y
    set far 0
    foreach other [$net getITerms] {
      if {$other eq $iterm} continue
      lassign [$other getAvgXY] found other_x other_y
      if {![$other isOutputSignal] || abs($other_x - $x) + abs($other_y - $y) > $lane_input_reach * $dbu} {
        set far 1
      }
    }
    if {!$far} continue
    set buffer [odb::dbInst_create $block $input_master "lane_input_[incr isolated]"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set pin_net [odb::dbNet_create $block "lane_input_${isolated}_pin"]
    $iterm disconnect
    $iterm connect $pin_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $pin_net
    set_dont_touch [get_cells "lane_input_$isolated"]
  }
}
puts "global_route: $isolated lane inputs buffered at the pin"

# antenna diodes beside every lane input and every gate that a lane drives
# the lane abstract carries no antenna figures, so the router can't see a long wire into a lane pin or out of one
set diode_master [$db findMaster $antenna_cell]
set diodes 0
proc add_diode {block master net x y} {
  set diode [odb::dbInst_create $block $master "antenna_[incr ::diodes]"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}
# the rate_gray nets got theirs with their synchronizers at global placement, and are kept out of changes
foreach lane $lanes {
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ni {SIGNAL CLOCK} || [$net isDoNotTouch]} continue
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_diode $block $diode_master $net $x $y
      continue
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || [[$inst getMaster] isBlock]} continue
      lassign [$inst getLocation] x y
      add_diode $block $diode_master $net $x $y
    }
  }
}
puts "global_route: $diodes antenna diodes at the lanes' pins and loads"
global_connect
detailed_placement
check_placement

set south_top [[[lindex $lanes 0] getBBox] yMin]
set north_bottom [[[lindex $lanes 0] getBBox] yMax]

# routing layers, with capacity kept for pin access where the rows are full
# channels and bands carry long wires between few pins, so only the top region's rows get the larger cuts
set_routing_layers -signal $signal_layers -clock $clock_layers

source $::env(ROUTE_HOOKS)

# the reset ports' nets and the core reset's tree route first and gives way last, each net held near its pins' box: detoured at global
# route, its nets took chains of slew buffers from repair, up to 5 ns of recovery delay to the rate meters
set reset_nets {}
set queue [list [[[$block findInst {u_reset_sync.stage2$_DFF_PN0_}] findITerm Q] getNet]]
foreach bterm [$block getBTerms] {
  if {[string match *_rst_n [$bterm getName]]} {
    lappend queue [$bterm getNet]
  }
}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {$net eq "NULL" || [dict exists $reset_nets [$net getName]]} continue
  dict set reset_nets [$net getName] $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match {sg13g2_buf*} [[$inst getMaster] getName]] && ![string match {sg13g2_mux2*} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        lappend queue [$output getNet]
      }
    }
  }
}
dict for {name net} $reset_nets {
  set box [$net getTermBBox]
  set length [expr {1.2 * ([$box dx] + [$box dy]) / double($dbu) + $reset_route_slack}]
  route_net_first [get_nets $name] $length
}
puts "global_route: [dict size $reset_nets] nets of the reset trees routed first"

# each lane's rate_gray bus on one pair of layers, its bits matched in length, so that every bit sees the same
# wire from the lane's port cell to its first stage
set gray_buses {}
foreach inst [$block getInsts] {
  if {[regexp {^g_rate\\?\[([0-3])\\?\]\.u_rate_meter\.g_sync\\?\[[0-9]+\\?\]\.u_sync\.stage1} [$inst getName] -> lane]} {
    dict lappend gray_buses $lane [[[$inst findITerm D] getNet] getName]
  }
}
dict for {lane nets} $gray_buses {
  route_nets_on_layers [get_nets $nets] $gray_layers $gray_match_length
}
# at twice the layers' spacing, so that each bit's coupling does not hang on its neighbours
create_ndr -name gray_spacing -spacing *$gray_spacing
foreach {lane nets} $gray_buses {
  foreach net $nets {
    assign_ndr -ndr gray_spacing -net $net
  }
}
puts "global_route: rate_gray of [dict size $gray_buses] lanes held to $gray_layers, lengths matched within $gray_match_length um"
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set region_rows [lmap row [$block getRows] { expr {[[$row getBBox] yMin] > $south_top && [[$row getBBox] yMax] < $north_bottom ? [$row getBBox] : [continue]} }]
set region_box [list [expr {[tcl::mathfunc::min {*}[lmap box $region_rows { $box xMin }]] / double($dbu)}] [expr {$south_top / double($dbu)}] \
  [expr {[tcl::mathfunc::max {*}[lmap box $region_rows { $box xMax }]] / double($dbu)}] [expr {$north_bottom / double($dbu)}]]
foreach {layer adjustment} $region_adjustments {
  set_global_routing_region_adjustment $region_box -layer $layer -adjustment $adjustment
}

file mkdir $build/reports
set congestion $build/reports/8_congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -congestion_iterations 100 -allow_congestion

# timing on the global routes, repaired at both corners, then every net routed again around the new cells
estimate_parasitics -global_routing
repair_design -cap_margin $electrical_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
file delete $congestion
global_route -congestion_report_file $congestion -congestion_iterations 100 -allow_congestion

write_db $build/8_global_route.odb

# reports
estimate_parasitics -global_routing
set report $build/reports/8_global_route.txt
set channel [open $report w]
puts $channel "global route, global-route parasitics, functional mode"
foreach corner {slow fast} {
  puts $channel [format "%s: setup wns %.3f ns, hold wns %.3f ns" $corner [corner_slack $corner max] [corner_slack $corner min]]
}
with_output_to_variable summary {
  report_tns -max -digits 3
  report_tns -min -digits 3
}
puts $channel $summary

# overflow, and the signals and overflow of each band section
set overflow {}
if {[file exists $congestion]} {
  set text [read [set file [open $congestion]]]
  close $file
  foreach {all x0 y0 x1 y1} [regexp -all -inline {\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $text] {
    lappend overflow [list $x0 $y0 $x1 $y1]
  }
}
puts $channel "overflow: [llength $overflow] gcell areas in the congestion report"
set die [$block getDieArea]
set sections {}
foreach lane [lrange $lanes 1 2] side {east west} {
  set box [$lane getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set corner [expr {$side eq "east" ? [$box xMax] + round(5 * $dbu) : [$box xMin] - round(5 * $dbu)}]
  lappend sections [list "over [$lane getName]" $middle] [list "past [$lane getName]'s near corner" $corner]
}
puts $channel [format "%-6s %-30s %7s %9s" band section signals overflow]
foreach band [list [list south [$die yMin] $south_top] [list north $north_bottom [$die yMax]]] {
  lassign $band name low high
  foreach section $sections {
    lassign $section label x
    set signals 0
    foreach net [$block getNets] {
      if {[$net getSigType] ni {SIGNAL CLOCK}} continue
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[$box xMin] < $x && [$box xMax] > $x && [$box yMin] >= $low && [$box yMax] <= $high} {
          incr signals
          break
        }
      }
    }
    set crowded 0
    foreach area $overflow {
      lassign [lmap value $area { expr {round($value * $dbu)} }] x0 y0 x1 y1
      if {$x0 <= $x && $x1 >= $x && $y1 > $low && $y0 < $high} {
        incr crowded
      }
    }
    puts $channel [format "%-6s %-30s %7d %9d" $name $label $signals $crowded]
  }
}
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3
  report_checks -path_delay min -group_path_count 3 -corner fast -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
puts $channel $paths
puts $channel [region_utilization $block]
close $channel
puts [exec head -n 20 $report]

# detailed routing only from a clean global route with timing nearly met
if {[llength $overflow]} {
  error "global_route: [llength $overflow] overflowing areas, see $congestion"
}
if {[corner_slack slow max] < -$route_setup_limit || [corner_slack fast min] < -$route_hold_limit} {
  error "global_route: timing too far from closure for detailed routing"
}
