set out $::env(TOP_BUILD)/flat
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set_thread_count $::env(THREADS)

# cells and memories of one corner
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# the top's netlist with each lane's netlist under its instance
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_LANE_NETLIST)
link_design -hier cid_top

# parasitics: each level's extracted file where it exists, else its placement estimates
read_spef $::env(FLAT_TOP_SPEF)
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  read_spef -path $lane $::env(FLAT_LANE_SPEF)
}

# constraints, with port budgets from the built trees once they exist
if {$::env(FLAT_PROPAGATED)} {
  set ::clock_tree_built 1
}
# a copy of the constraints may stand in, for the case that must fail
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/cid_top_$mode.sdc"}]
read_sdc $sdc
if {$::env(FLAT_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

set report $out/timing_${mode}_$corner.txt
set channel [open $report w]
puts $channel "flat timing, mode $mode, corner $corner, parasitics $::env(FLAT_TOP_SPEF) and $::env(FLAT_LANE_SPEF)"
puts $channel [format "setup wns %.3f ns, tns %.3f ns; hold wns %.3f ns, tns %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set late [lindex [find_timing_paths -path_delay max -to $clock -group_path_count 1 -sort_by_slack] 0]
  set early [lindex [find_timing_paths -path_delay min -to $clock -group_path_count 1 -sort_by_slack] 0]
  puts $channel [format "%-11s setup %.3f ns, hold %.3f ns" $name [sta::time_sta_ui [$late slack]] [sta::time_sta_ui [$early slack]]]
}
close $channel

# aligner loop: lane 3's flag registers to lane 0's buffer read address in one core cycle
set read_address {}
foreach cell [get_cells -hierarchical * -filter "ref_name == RM_IHPSG13_2P_512x32_c2_bm_bist"] {
  if {[string match u_lane0/* [get_full_name $cell]]} {
    lappend read_address {*}[get_pins -of_objects $cell -filter "direction == input"]
  }
}
set read_address [lmap pin $read_address { expr {[string match B_ADDR* [get_property $pin lib_pin_name]] ? $pin : [continue]} }]
with_output_to_variable paths {
  report_checks -path_delay max -through [get_pins u_lane3/aln_*] -to $read_address -digits 3
  report_checks -path_delay max -through [get_pins u_lane3/aln_*] -through [get_pins u_lane0/aln_advance] -digits 3
  report_checks -path_delay max -group_path_count 3 -sort_by_slack -digits 3
  report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 3
}
set channel [open $report a]
puts $channel $paths

# clock latency at every register and memory clock pin, clock gates aside, by lane and for the top's own
proc rise_arrival {pin clock} {
  with_output_to_variable text {
    report_arrival $pin
  }
  if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}
set memory_clocks {}
foreach cell [get_cells -hierarchical * -filter "ref_name =~ RM_IHPSG13_*"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[string match *_CLK [get_property $pin lib_pin_name]]} {
      lappend memory_clocks $pin
    }
  }
}
# the functional trees are judged at the slow corner, cclk over the whole strip and each rclk within its lane
set misses {}
set judged [expr {$mode eq "func" && $corner eq "slow"}]
set clock_limits [dict create cclk,all {4.6 0.7}]
foreach lane {0 1 2 3} {
  dict set clock_limits rclk$lane,u_lane$lane {2.7 0.5}
}
puts $channel "\nclock latency ($mode, $corner): rising edge at register and memory clock pins, early and late with derates"
puts $channel [string trimright [format "%-10s %-8s %7s %9s %9s %9s  %s" clock part sinks "min ns" "max ns" "skew ns" [expr {$judged ? "result" : ""}]]]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set parts {}
  set seen {}
  foreach pin [concat [all_registers -clock_pins -clock $clock] $memory_clocks] {
    if {[dict exists $seen [get_full_name $pin]]} continue
    dict set seen [get_full_name $pin] 1
    set cell [get_cells -of_objects $pin]
    if {[string match *slgcp* [get_property $cell ref_name]] || [get_property $cell ref_name] eq "cid_lane"} continue
    set times [rise_arrival $pin $name]
    if {![llength $times]} continue
    set part [expr {[regexp {^(u_lane[0-3])/} [get_full_name $pin] -> lane] ? $lane : "top"}]
    dict lappend parts $part $times
    dict lappend parts all $times
  }
  dict for {part times} $parts {
    set early [tcl::mathfunc::min {*}[lmap pair $times { lindex $pair 0 }]]
    set late [tcl::mathfunc::max {*}[lmap pair $times { lindex $pair 1 }]]
    set spread [expr {$late - [tcl::mathfunc::min {*}[lmap pair $times { lindex $pair 1 }]]}]
    set result ""
    if {$judged && [dict exists $clock_limits $name,$part]} {
      lassign [dict get $clock_limits $name,$part] insertion_limit skew_limit
      set result [expr {$late <= $insertion_limit && $spread <= $skew_limit ? "met" : "MISSED"}]
      if {$result eq "MISSED"} {
        lappend misses "$name over $part: insertion $late ns, skew $spread ns"
      }
      dict unset clock_limits $name,$part
    }
    puts $channel [string trimright [format "%-10s %-8s %7d %9.3f %9.3f %9.3f  %s" $name $part [llength $times] $early $late $spread $result]]
  }
}
if {$judged} {
  foreach key [dict keys $clock_limits] {
    lappend misses "no clock sink timed for $key"
  }
}

# gray buses: every synchronized bus, each bit's delay against the crossing bound and the skew across the bits
# a bit's delay is read as the 5.0 ns bound less its slack, so it counts clock to output, wire and the first stage's setup
# the skew is judged against the layout limit, the 1.0 ns target less the margin that the specification derives
# (section Gray buses); each bit's cells, from its source register to its first stage, must repeat those of the others
set bound 5.0
set skew_target 1.0
set skew_margin 0.25
set skew_limit [expr {$skew_target - $skew_margin}]
proc bit_path {pin bound} {
  set path_end [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0]
  if {$path_end eq "" || ![$path_end is_path_delay]} {
    return ""
  }
  # one entry a cell from the source register's clock pin on: a cell's input and output pins follow each other
  # the path's pins run from its end back through the source register to the clock's root
  set points [[$path_end path] pins]
  if {[get_full_name [lindex $points 0]] ne [get_full_name $pin]} {
    error "flat timing: the path to [get_full_name $pin] does not list its end first"
  }
  set last [llength $points]
  foreach point $points {
    if {[get_property $point lib_pin_name] eq "CLK"} {
      set last [lsearch -exact $points $point]
      break
    }
  }
  set masters {}
  set previous ""
  foreach point [lreverse [lrange $points 0 $last]] {
    set cell [get_full_name [get_cells -of_objects $point]]
    if {$cell ne $previous} {
      lappend masters [get_property [get_cells -of_objects $point] ref_name]
      set previous $cell
    }
  }
  return [list [expr {$bound - [sta::time_sta_ui [$path_end slack]]}] [join $masters " > "]]
}
set buses {}
set chains {}
foreach cell [get_cells -hierarchical *stage1*] {
  set name [get_full_name $cell]
  if {![regexp {^(.*)\[([0-9]+)\]\.u_sync\.stage1} $name -> bus bit]} continue
  set d [get_pins -of_objects $cell -filter "lib_pin_name == D"]
  set found [bit_path $d $bound]
  dict set buses $bus $bit [lindex $found 0]
  dict set chains $bus $bit [lindex $found 1]
}
set gray [open $out/gray_${mode}_$corner.txt w]
foreach file [list $channel $gray] {
  puts $file "\ngray buses ($mode, $corner): delay limit $bound ns, skew limit [format %.3f $skew_limit] ns (target [format %.3f $skew_target] ns less a margin of [format %.3f $skew_margin] ns)"
  puts $file [format "%-44s %5s %9s %9s %9s  %-6s %s" bus bits "min ns" "max ns" "skew ns" result "cells from source to first stage"]
}
# two pointer buses in each lane and each lane's rate_gray
if {[dict size $buses] != 12} {
  lappend misses "[dict size $buses] Gray buses found, not 12"
}
dict for {bus bits} $buses {
  set delays [lmap value [dict values $bits] { expr {$value eq "" ? [continue] : $value} }]
  set untimed [expr {[dict size $bits] - [llength $delays]}]
  if {$untimed} {
    lappend misses "$bus: $untimed bits not timed against the crossing bound"
    foreach file [list $channel $gray] {
      puts $file [format "%-44s %5d %9s %9s %9s  %s" $bus [dict size $bits] -- -- -- "UNTIMED ($untimed bits)"]
    }
    continue
  }
  set low [tcl::mathfunc::min {*}$delays]
  set high [tcl::mathfunc::max {*}$delays]
  set skew [expr {$high - $low}]
  set kinds [lsort -unique [dict values [dict get $chains $bus]]]
  set result [expr {$high < $bound && $skew <= $skew_limit && [llength $kinds] == 1 ? "met" : "MISSED"}]
  if {$high >= $bound || $skew > $skew_limit} {
    lappend misses "$bus: longest bit $high ns, skew $skew ns"
  }
  if {[llength $kinds] != 1} {
    lappend misses "$bus: its bits run through [llength $kinds] different cell sequences"
  }
  foreach file [list $channel $gray] {
    puts $file [format "%-44s %5d %9.3f %9.3f %9.3f  %-6s %s" $bus [dict size $bits] $low $high $skew $result [join $kinds " | "]]
  }
}
dict for {bus bits} $buses {
  puts $channel "$bus: [lmap {bit delay} [lsort -stride 2 -integer -index 0 $bits] { expr {$delay eq "" ? "$bit=untimed" : [format {%s=%.3f} $bit $delay]} }]"
}
close $gray
close $channel
puts "flat timing: $report"
if {[llength $misses]} {
  puts "flat timing: FAIL [join $misses {; }]"
  exit 1
}
puts "flat timing: PASS"
