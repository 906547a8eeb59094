source flow/lane/settings.tcl

read_views
read_db $build/2_scan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid with the lane's supply pins
define_pdn_grid -name core -pins $core_strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $core_strap_layer -width $core_strap_width -pitch $core_strap_pitch -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $core_strap_layer]

# buffer memory: Metal5 straps across its Metal4 supply pins
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary
add_pdn_stripe -grid sram -layer $macro_strap_layer -width $macro_strap_width -pitch $macro_strap_pitch -offset 10.0
add_pdn_connect -grid sram -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid sram -layers [list $macro_strap_layer $core_strap_layer]

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_pdn.odb
