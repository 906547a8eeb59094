source flow/lane/settings.tcl

read_corners
read_db $build/7_global_route.odb
set ::clock_tree_built 1
read_sdc constraints/cid_lane_func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells

# fill before detailed routing, so that the router sees it
filler_placement $fill_cells
global_connect
check_placement -verbose

# routing
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build/8_congestion.rpt
detailed_route -output_drc $build/8_route_drc.rpt -verbose 1
check_antennas

write_db $build/8_route.odb
write_def $build/8_route.def
