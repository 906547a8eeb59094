source flow/lane/settings.tcl

read_corners
read_db $build/5_place.odb
read_sdc constraints/cid_lane_func.sdc
unset_case_analysis [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells

# clock trees for rclk and cclk
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
detailed_placement

# the port delays count from the mean clock arrival, which exists only now
set ::clock_tree_built 1
read_sdc constraints/cid_lane_func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# the memory write pins lose about 0.1 ns of hold once routed and extracted, so the repairs give them that much more
set_clock_uncertainty -hold [expr {0.05 + $sram_hold_extra}] [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"] -filter "name =~ *_CLK"]
estimate_parasitics -placement

puts "cts: after the tree"
report_clock_latency -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# repairs at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# shift mode times the crossings' data pins as paths between two scan clocks of one tester clock, so their hold
# is repaired under the shift constraints as well
read_sdc constraints/cid_lane_shift.sdc
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# functional constraints again for the reports
read_sdc constraints/cid_lane_func.sdc
set_propagated_clock [all_clocks]

# reports
estimate_parasitics -placement
report_design_area
foreach corner {slow fast} {
  puts "cts: corner $corner"
  report_clock_latency -scenes $corner -digits 3
}
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
foreach clock {cclk rclk} {
  puts "cts: $clock"
  report_checks -path_delay max -path_group $clock -scenes slow -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -path_group $clock -scenes fast -group_path_count 3 -endpoint_path_count 1 -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/6_cts.odb
