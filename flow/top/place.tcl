source flow/top/settings.tcl

read_views
read_db $build/5_global_place.odb
read_sdc constraints/cid_top_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement

# setup repair on ideal clocks
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
detailed_placement
check_placement
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/6_place.odb
write_def $build/6_place.def

# reports
estimate_parasitics -placement
file mkdir $build/reports
set report $build/reports/6_place.txt
set channel [open $report w]
puts $channel "slow corner, placement parasitics, ideal clocks, functional mode"
puts $channel [format "wns %.3f ns, tns %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
foreach clock {cclk rclk0 rclk1 rclk2 rclk3} {
  set worst [lindex [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 1 -sort_by_slack] 0]
  set early [lindex [find_timing_paths -path_delay min -to [get_clocks $clock] -group_path_count 1 -sort_by_slack] 0]
  puts $channel [format "%s: setup %.3f ns, hold %.3f ns" $clock [sta::time_sta_ui [$worst slack]] [sta::time_sta_ui [$early slack]]]
}
close $channel
with_output_to_variable paths {
  report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3
  report_checks -path_delay max -through [get_pins {u_lane3/aln_*}] -to [get_pins u_lane0/aln_advance] -digits 3
  report_checks -path_delay min -group_path_count 3 -digits 3
  report_tns -digits 3
  report_wns -digits 3
}
set channel [open $report a]
puts $channel $paths

# top region utilization and the top's own cells, the region being the span of the rows between the bands
set lanes [lsort [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $lane_master ? [$inst getName] : [continue]} }]]
set region_y0 [[[$block findInst [lindex $lanes 0]] getBBox] yMin]
set region_y1 [[[$block findInst [lindex $lanes 0]] getBBox] yMax]
set region_x0 [[$block getDieArea] xMax]
set region_x1 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] > $region_y0 && [$box yMax] < $region_y1} {
    set region_x0 [expr {min($region_x0, [$box xMin])}]
    set region_x1 [expr {max($region_x1, [$box xMax])}]
  }
}
set region_area 0.0
set used_area 0.0
set own_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $lane_master} continue
  if {![$master isBlock]} {
    incr own_cells
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x >= $region_x0 && $x <= $region_x1 && $y >= $region_y0 && $y <= $region_y1} {
    set used_area [expr {$used_area + [$box getDX] * double([$box getDY])}]
  }
}
set region_area [expr {($region_x1 - $region_x0) * double($region_y1 - $region_y0)}]
puts $channel [format "top region %.2f x %.2f um, utilization %.1f%%, top cells %d" \
  [expr {($region_x1 - $region_x0) / double($dbu)}] [expr {($region_y1 - $region_y0) / double($dbu)}] \
  [expr {100.0 * $used_area / $region_area}] $own_cells]
close $channel
puts [exec cat $report]
