source flow/top/settings.tcl

read_views
read_db $build/5_global_place.odb
read_sdc constraints/cid_top_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# the core reset's tree is planned again from the placement
# synthesis builds it from the netlist alone, so its levels cross the region, and repair then strings slew buffers
# along those wires (55 in a row to one rate meter register, -0.21 ns of recovery at sign-off)
proc net_of_pin {inst pin} {
  return [[$inst findITerm $pin] getNet]
}
set stage2 [lindex [lmap inst [$block getInsts] { expr {[string match {u_reset_sync.stage2*} [$inst getName]] ? $inst : [continue]} }] 0]
set bypass {}
foreach iterm [[net_of_pin $stage2 Q] getITerms] {
  if {[string match sg13g2_mux2* [[[$iterm getInst] getMaster] getName]]} {
    set bypass [$iterm getInst]
  }
}
set reset_buffers {}
set pending [list [net_of_pin $bypass X]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    lappend reset_buffers [$inst getName]
    lappend pending [net_of_pin $inst X]
  }
}
puts "place: [llength $reset_buffers] buffers of the core reset's synthesized tree removed"
if {[llength $reset_buffers]} {
  remove_buffers {*}$reset_buffers
}

# port buffers and electrical repair
estimate_parasitics -placement
# the rate_gray synchronizers leave repair only once the ports are buffered, since buffering refuses a kept load
set kept [lmap inst [[ord::get_db_block] getInsts] { expr {[$inst isDoNotTouch] ? $inst : [continue]} }]
foreach inst $kept {
  $inst setDoNotTouch 0
}
buffer_ports -inputs -outputs
foreach inst $kept {
  $inst setDoNotTouch 1
}
repair_design -cap_margin $electrical_margin
detailed_placement

# setup repair on ideal clocks
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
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
