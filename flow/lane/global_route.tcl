source flow/lane/settings.tcl

read_corners
read_db $build/6_cts.odb
set ::clock_tree_built 1
read_sdc constraints/cid_lane_func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# the memory write pins lose about 0.1 ns of hold once routed and extracted, so the repairs give them that much more
set_clock_uncertainty -hold [expr {0.05 + $sram_hold_extra}] [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"] -filter "name =~ *_CLK"]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells

# routing resources
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
source $::env(ROUTE_HOOKS)

# the Gray buses' source nets and rate_gray's register nets on one pair of layers, so that the bits of a bus see the
# same wire; the nets that also reach other logic keep the same layers
set block [ord::get_db_block]
set gray_nets {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_write\.wr_gray_q|u_read\.rd_gray_q|u_write\.rate_gray_q)\\?\[[0-9]+\\?\]} [$inst getName] -> bus]} {
    dict lappend gray_nets $bus [[[$inst findITerm Q] getNet] getName]
  }
}
dict for {bus nets} $gray_nets {
  route_nets_on_layers [get_nets $nets] $gray_layers
  puts "global_route: $bus, [llength $nets] nets held to $gray_layers"
}
global_route -congestion_report_file $build/7_congestion.rpt -verbose

# timing on the global routes
estimate_parasitics -global_routing
puts "global_route: before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# hold of the crossings' data pins in shift mode, as after the tree
read_sdc constraints/cid_lane_shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
read_sdc constraints/cid_lane_func.sdc
set_propagated_clock [all_clocks]

# antennas, on the routes that the repairs left
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/7_congestion.rpt
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build/7_congestion.rpt
check_antennas

# reports
estimate_parasitics -global_routing
report_design_area
foreach corner {slow fast} {
  puts "global_route: corner $corner"
  report_clock_latency -scenes $corner -digits 3
}
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
foreach clock {cclk rclk} {
  puts "global_route: $clock"
  report_checks -path_delay max -path_group $clock -scenes slow -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -path_group $clock -scenes fast -group_path_count 3 -endpoint_path_count 1 -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/7_global_route.odb
