source flow/lane/settings.tcl

read_views
read_db $build/4_global_place.odb
read_sdc constraints/cid_lane_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells

# scan_en is left free in the layout, so that it gets a buffer tree and the shift paths get hold repair
unset_case_analysis [get_ports scan_en]

# port buffers, so that the top sees one known cell behind every pin
buffer_ports -inputs -buffer_cell $input_port_cell
buffer_ports -outputs

# the input buffers keep their size, since repair would take them back down to the smallest buffer
foreach port [get_ports -filter "direction == input"] {
  foreach pin [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $input_port_cell} {
      set_dont_touch $cell
    }
  }
}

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
