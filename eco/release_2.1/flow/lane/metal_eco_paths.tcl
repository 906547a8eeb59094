source flow/lane/settings.tcl
source flow/lane/metal_eco_plan.tcl

# the paths into and out of the used spares at one corner, on sign-off's extraction of the changed lane
set corner $::env(CORNER)
read_views [string toupper $corner]
read_db $build/9_eco.odb
set ::clock_tree_built 1
read_sdc constraints/cid_lane_func.sdc
set_propagated_clock [all_clocks]
read_spef $build/cid_lane_$corner.spef

# release 2.0's lane has the spares unused, so only its copy flops' arrivals are reported
set changed [expr {![info exists ::env(METAL_ECO_BEFORE)]}]
set side [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
foreach spare [expr {$changed ? $metal_eco_spares : {}}] {
  foreach {label options} [list into [list -to [get_pins $spare/D]] "scan into" [list -to [get_pins $spare/SCD]] \
    "reset into" [list -to [get_pins $spare/RESET_B]] "out of" [list -from [get_pins $spare/CLK]]] {
    set path [lindex [find_timing_paths {*}$options -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    puts [format "spare path: release 2.1 %s %s %s: %s slack %.3f ns, %s to %s" $corner $label $spare $check \
      [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  }
}

# late clock arrival at every sink of the clock nets that the change joins
set release [expr {$changed ? "release 2.1" : "release 2.0"}]
foreach {net_name role} $metal_eco_roles {
  if {[lindex $role 0] ne "clock"} continue
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    puts [format "spare path: %s %s clock arrival at %s on %s %.3f ns" $release $corner [get_full_name $pin] $net_name \
      [get_property $pin arrival_max_rise]]
  }
}
foreach name $metal_eco_neighbours {
  puts [format "spare path: %s %s clock arrival at %s/CLK %.3f ns" $release $corner $name [get_property [get_pins $name/CLK] arrival_max_rise]]
}
