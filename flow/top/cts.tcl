source flow/top/settings.tcl

read_corner_views
read_db $build/6_place.odb
read_sdc constraints/cid_top_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set lanes [lsort [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $lane_master ? [$inst getName] : [continue]} }]]

# clock trees
# the lanes' cclk pins count with the insertion that their timing views give, so the top's registers are balanced against the lanes' own trees
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_cells \
  -sink_clustering_size $clock_fanout -max_skew $clock_max_skew

# recovered clocks, one lane pin each
# a net with one sink may be left with no tree, so it gets a driver in the south band below the lane's rclk pin
set south_edge [[[$block findInst [lindex $lanes 0]] getBBox] yMin]
foreach lane $lanes index {0 1 2 3} {
  set pin [[$block findInst $lane] findITerm rclk]
  if {[llength [[$pin getNet] getBTerms]] == 0} continue
  lassign [$pin getAvgXY] found x y
  insert_buffer -net rclk$index -buffer_cell $rclk_cell -buffer_name rclk${index}_root -net_name rclk${index}_lane \
    -location [list [expr {$x / double($dbu)}] [expr {($south_edge - 4 * round($row_height * $dbu)) / double($dbu)}]]
}
detailed_placement

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc constraints/cid_top_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup, then hold at both corners, with a margin for the counter memory's input hold
repair_design -cap_margin $electrical_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

write_db $build/7_cts.odb
write_def $build/7_cts.def

# reports
estimate_parasitics -placement
set report $build/reports/7_cts.txt
set channel [open $report w]
puts $channel "clock tree built, placement parasitics, functional mode, lanes by their timing views"
with_output_to_variable summary {
  report_tns -max -digits 3
  report_tns -min -digits 3
}
puts $channel $summary
foreach corner {slow fast} {
  puts $channel [format "%s: setup wns %.3f ns, hold wns %.3f ns" $corner [corner_slack $corner max] [corner_slack $corner min]]
}
close $channel
with_output_to_variable clocks {
  foreach corner {slow fast} {
    report_clock_latency -include_internal_latency -corner $corner -digits 3
    report_clock_skew -setup -include_internal_latency -corner $corner -digits 3
  }
  report_cts
  report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3
  report_checks -path_delay min -group_path_count 3 -corner fast -digits 3
  report_checks -path_delay min -group_path_count 3 -corner slow -digits 3
}
set channel [open $report a]
puts $channel $clocks
puts $channel [region_utilization $block]
close $channel
puts [exec head -n 12 $report]
