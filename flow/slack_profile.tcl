# endpoint slack by clock at the slow corner on sign-off's extraction of a final layout: the least, the tenth
# percentile and the median, from which the spare islands' distance bound is derived
set level $::env(PROFILE_LEVEL)
source flow/$level/settings.tcl
if {$level eq "lane"} {
  read_views
  read_db $build/9_eco.odb
  set spef $build/cid_lane_slow.spef
  set sdc constraints/cid_lane_func.sdc
} else {
  read_views
  read_db $build/10_eco.odb
  set spef $build/final_slow.spef
  set sdc constraints/cid_top_func.sdc
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set slacks {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint \
      -path_group $clock] {
    lappend slacks [sta::time_sta_ui [$path slack]]
  }
  set slacks [lsort -real $slacks]
  set count [llength $slacks]
  if {$count == 0} continue
  puts [format "slack profile: %s %s, %d endpoints, least %.3f ns, tenth percentile %.3f ns, median %.3f ns" $design $clock \
    $count [lindex $slacks 0] [lindex $slacks [expr {$count / 10}]] [lindex $slacks [expr {$count / 2}]]]
}
