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
repair_design -cap_margin $electrical_margin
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

puts $channel [region_utilization $block]
close $channel
puts [exec cat $report]
