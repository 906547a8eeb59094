source flow/lane/settings.tcl

read_corners
read_db $build/9_eco.odb
set ::clock_tree_built 1
read_sdc constraints/cid_lane_func.sdc
set_propagated_clock [all_clocks]

# hand-off netlist and layout, written ahead of the extraction, which drops the router's patches
write_verilog -remove_cells [get_lib_cells {sg13g2_fill_*}] $build/cid_lane.v
write_def $build/cid_lane.def

# the flow's own parasitics, for this stage's reports alone; the timing views, the hand-off and flat timing read
# sign-off's extraction of the DEF written above, one file a corner
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/cid_lane.spef
read_spef $build/cid_lane.spef

# reports, functional mode
report_design_area
foreach corner {slow fast} {
  puts "final: corner $corner"
  report_clock_latency -scenes $corner -digits 3
}
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
foreach clock {cclk rclk} {
  puts "final: $clock"
  report_checks -path_delay max -path_group $clock -scenes slow -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
  report_checks -path_delay min -path_group $clock -scenes fast -group_path_count 3 -endpoint_path_count 1 -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
