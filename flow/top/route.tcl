source flow/top/settings.tcl

read_corner_views
read_db $build/8_global_route.odb
set ::clock_tree_built 1
read_sdc constraints/cid_top_func.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]

# detailed route, TopMetal2 left to the chip
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -bottom_routing_layer Metal2 -top_routing_layer [lindex [split $signal_layers -] 1] \
  -output_drc $build/reports/9_route_drc.rpt -droute_end_iter 64 -verbose 1

# filler cells, no decap, so that Metal1 spacing stays clean
filler_placement $fill_cells
global_connect
check_placement

write_db $build/9_route.odb
write_def $build/9_route.def

# antennas and the router's own check
with_output_to_variable antennas {
  check_antennas
}
puts $antennas

# extracted timing at both corners
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics
write_spef $build/9_route.spef
read_spef $build/9_route.spef
set report $build/reports/9_route.txt
set channel [open $report w]
puts $channel "detailed route, extracted parasitics, functional mode"
foreach corner {slow fast} {
  puts $channel [format "%s: setup wns %.3f ns, hold wns %.3f ns" $corner [corner_slack $corner max] [corner_slack $corner min]]
}
with_output_to_variable summary {
  report_tns -max -digits 3
  report_tns -min -digits 3
  foreach corner {slow fast} {
    report_clock_latency -include_internal_latency -corner $corner -digits 3
  }
  report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3
  report_checks -path_delay min -group_path_count 3 -corner fast -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
puts $channel $summary
puts $channel $antennas
puts $channel [region_utilization $block]
close $channel
puts [exec head -n 6 $report]
