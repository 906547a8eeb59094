source flow/lane/settings.tcl

read_views
read_db $build/4_global_place.odb
read_sdc constraints/cid_lane_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells

# scan_en is left free in the layout, so that it gets a buffer tree and the shift paths get hold repair
unset_case_analysis [get_ports scan_en]

# port buffers, so that the top sees one known cell behind every pin
buffer_ports

# electrical repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring

# setup repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
foreach clock {cclk rclk} {
  puts "place: $clock"
  report_checks -path_delay max -path_group $clock -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
}
report_checks -path_delay max -through [get_ports aln_advance] -digits 3 -fields {fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/5_place.odb
write_def $build/5_place.def
file copy -force $build/5_place.def $build/PLACED.def
