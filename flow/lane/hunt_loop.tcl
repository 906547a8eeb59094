source flow/lane/settings.tcl

# the hunt, verify and lock update at the slow corner on sign-off's extraction: the worst path into the hunt's
# registers, which close the one-cycle loop from the compares to the offset select and the frame word counter
read_views
read_db $build/9_eco.odb
set ::clock_tree_built 1
read_sdc constraints/cid_lane_func.sdc
set_propagated_clock [all_clocks]
read_spef $build/cid_lane_slow.spef

set ends [get_pins -hierarchical {u_rx.u_hunt.*/D}]
set window [get_pins -hierarchical {u_rx.u_input.*/CLK}]
set limit [get_pins -hierarchical {u_rx.u_hunt.miss_limit*/CLK u_regs_copy.hunt_q*/CLK}]
foreach {label from} [list "any register" {} "the compared window" $window "the miss limit or HUNT in use" $limit] {
  set options [expr {$from eq "" ? {} : [list -from $from]}]
  set path [lindex [find_timing_paths {*}$options -to $ends -path_delay max -group_path_count 1 -sort_by_slack] 0]
  puts [format "hunt loop: from %s: setup slack %.3f ns, %s to %s" $label \
    [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}
report_checks -to $ends -path_delay max -group_path_count 1 -digits 3 -fields {fanout}
