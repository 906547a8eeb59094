set block_views [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEF)]
foreach lef $block_views {
  read_lef $lef
}
set libraries(slow) [concat $::env(LIB_SLOW) $::env(MACRO_LIB_SLOW)]
set libraries(fast) [concat $::env(LIB_FAST) $::env(MACRO_LIB_FAST)]
foreach library [concat $libraries(slow) $libraries(fast)] {
  read_liberty $library
}
set step $::env(ECO_STEP)

# the case that must fail works in a folder of its own and leaves the stage's results as they are
if {[info exists ::env(ECO_FOLDER)]} {
  set eco_folder $::env(ECO_FOLDER)
  set eco_output $eco_folder/eco.odb
  set eco_report $eco_folder/eco_changes.txt
}

read_db [expr {$step eq "repair" ? $eco_input : "$eco_folder/repaired.odb"}]
set block [ord::get_db_block]
set ::clock_tree_built 1

# one timing mode for each mode and corner, as sign-off times them, on the parasitics that sign-off's extraction
# gives; the port delays count from the mean clock arrival, which the constraints find only with the
# parasitics read and a single corner in the mode
proc eco_timing {stem} {
  foreach mode [dict keys $::eco_sdc] {
    foreach corner {slow fast} {
      set name ${mode}_$corner
      set_mode $name
      read_spef -name $name ${stem}_$corner.spef
      define_scene $name -mode $name -liberty $::libraries($corner) -spef $name
      read_sdc [dict get $::eco_sdc $mode]
      set_propagated_clock [all_clocks]
      read_spef -name $name ${stem}_$corner.spef
    }
  }
}

proc eco_slack {scene side} {
  set path [lindex [find_timing_paths -path_delay $side -corner $scene -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    return 1e30
  }
  return [sta::time_sta_ui [$path slack]]
}

# worst setup and hold of every mode at both corners, and the slew, capacitance and fanout violators
proc eco_figures {} {
  set figures {}
  foreach mode [dict keys $::eco_sdc] {
    foreach corner {slow fast} {
      dict set figures $mode setup_$corner [eco_slack ${mode}_$corner max]
      dict set figures $mode hold_$corner [eco_slack ${mode}_$corner min]
    }
  }
  dict set figures all slew [sta::max_slew_violation_count]
  dict set figures all capacitance [sta::max_capacitance_violation_count]
  dict set figures all fanout [sta::max_fanout_violation_count]
  return $figures
}

# the worst setup path at the slow corner and hold path at the fast corner of every mode
proc eco_paths {file} {
  with_output_to_variable paths {
    foreach mode [dict keys $::eco_sdc] {
      report_checks -path_delay max -corner ${mode}_slow -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
      report_checks -path_delay min -corner ${mode}_fast -group_path_count 3 -endpoint_path_count 1 -digits 3
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  set channel [open $file w]
  puts $channel $paths
  close $channel
}

proc eco_format {figures} {
  set lines {}
  foreach mode [dict keys $::eco_sdc] {
    dict with figures $mode {
      lappend lines [format "%-6s setup slow %+.4f fast %+.4f, hold slow %+.4f fast %+.4f ns" \
        $mode $setup_slow $setup_fast $hold_slow $hold_fast]
    }
  }
  dict with figures all {
    lappend lines "violators: slew $slew, capacitance $capacitance, fanout $fanout"
  }
  return [join $lines "\n"]
}

# instances and the pins of every net, to find what the repairs touched
proc eco_snapshot {} {
  set instances {}
  foreach inst [$::block getInsts] {
    dict set instances [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$::block getNets] {
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  }
  return [list $instances $nets]
}

# cells added, removed, resized and moved since a snapshot, fill left out, and the nets whose pins changed
proc eco_changes {snapshot} {
  lassign $snapshot instances_before nets_before
  lassign [eco_snapshot] instances_after nets_after
  set changes {}
  dict for {name place} $instances_after {
    lassign $place master location orient
    if {![dict exists $instances_before $name]} {
      lappend changes "added $name $master at [join $location { }]"
      continue
    }
    lassign [dict get $instances_before $name] old_master old_location old_orient
    if {$master ne $old_master} {
      lappend changes "resized $name $old_master to $master"
    } elseif {$location ne $old_location || $orient ne $old_orient} {
      lappend changes "moved $name $master from [join $old_location { }] to [join $location { }]"
    }
  }
  dict for {name place} $instances_before {
    if {![dict exists $instances_after $name]} {
      lappend changes "removed $name [lindex $place 0]"
    }
  }
  set changes [lsearch -all -inline -not -regexp $changes {^\S+ \S+ sg13g2_fill_}]
  set nets {}
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      lappend nets $name
    }
  }
  return [list $changes $nets]
}

# the wires of every signal net whose pins changed or moved since a snapshot are taken off for the router
proc eco_unroute {snapshot} {
  lassign [eco_changes $snapshot] changes nets
  foreach line $changes {
    set inst [$::block findInst [lindex $line 1]]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
  }
  set signals {}
  foreach name [lsort -unique $nets] {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    lappend signals $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return $signals
}

proc eco_antennas {} {
  with_output_to_variable report {
    check_antennas
  }
  if {![regexp {Found (\d+) net violations} $report all nets]} {
    error "eco: no antenna count in the router's report"
  }
  return $nets
}

proc eco_violations {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return [regexp -all -line {violation type} $text]
}

proc eco_hold_options {} {
  expr {[info exists ::env(REPAIR_HOLD_OPTIONS)] ? $::env(REPAIR_HOLD_OPTIONS) : ""}
}

if {$step eq "repair"} {
  eco_timing $eco_folder/before
  set before [eco_figures]
  eco_paths $eco_folder/before_paths.txt
  puts "eco: before\n[eco_format $before]"
  set electrical [expr {[dict get $before all slew] + [dict get $before all capacitance] + [dict get $before all fanout] > 0}]
  set setup 0
  set hold 0
  foreach mode [dict keys $eco_sdc] {
    set setup [expr {$setup || [dict get $before $mode setup_slow] < $eco_setup_margin}]
    set hold [expr {$hold || [dict get $before $mode hold_fast] < $eco_hold_margin}]
  }
  set needed [expr {$electrical || $setup || $hold}]
  set changes {}
  set rerouted {}
  set violations 0
  set antennas 0

  if {!$needed} {
    file copy -force $eco_input $eco_folder/repaired.odb
    file copy -force $eco_input_def $eco_folder/repaired.def
  } else {
    set original [eco_snapshot]

    # repairs on sign-off's parasitics, with the flow's wire values for the nets that they add
    remove_fillers
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layer adjustment} $eco_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $dont_use_cells
    # each repair runs only for what misses, because the router's repair also buffers nets that no limit asks for
    if {$electrical} {
      repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    }
    if {$setup} {
      repair_timing -setup -setup_margin $eco_setup_margin
    }
    if {$hold} {
      repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin {*}[eco_hold_options]
    }

    # only the new and resized cells are legalized
    set repaired [lindex [eco_snapshot] 0]
    set held {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[$inst getPlacementStatus] eq "PLACED" && [dict exists [lindex $original 0] $name] \
        && [dict get [lindex $original 0] $name] eq [dict get $repaired $name]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set rerouted [eco_unroute $original]
    puts "eco: [llength $rerouted] nets to route again"
    global_route -end_incremental
    detailed_route {*}$eco_route_args

    # antennas of the new wires, repaired as in the flow
    set antennas [eco_antennas]
    for {set round 1} {$antennas > 0 && $round <= 2} {incr round} {
      puts "eco: $antennas antenna violations, repair round $round"
      global_route -start_incremental
      set diodes [eco_snapshot]
      repair_antennas $antenna_cell -ratio_margin $eco_antenna_margin
      detailed_placement
      set rerouted [lsort -unique [concat $rerouted [eco_unroute $diodes]]]
      global_route -end_incremental
      detailed_route {*}$eco_route_args
      set antennas [eco_antennas]
    }
    set violations [eco_violations $eco_drc]

    filler_placement $fill_cells
    global_connect
    check_placement
    set changes [lindex [eco_changes $original] 0]
    write_db $eco_folder/repaired.odb
    write_def $eco_folder/repaired.def
  }

  set state [open $eco_folder/repair.tcl w]
  foreach name {before needed changes rerouted violations antennas} {
    puts $state [list set $name [set $name]]
  }
  close $state
  return
}

# timing again on the new wires
source $eco_folder/repair.tcl
eco_timing $eco_folder/after
set after [eco_figures]
eco_paths $eco_folder/after_paths.txt
puts "eco: after\n[eco_format $after]"

set channel [open $eco_report w]
if {!$needed} {
  puts $channel "no change: every mode meets the stage's margins on the routed database"
  puts $channel [eco_format $before]
} else {
  set count [dict create]
  foreach kind {added removed resized moved} {
    dict set count $kind [llength [lsearch -all $changes "$kind *"]]
  }
  puts $channel [format "%d cells added, %d removed, %d resized, %d moved; %d nets routed again, %d router violations, %d antenna violations" \
    {*}[dict values $count] [llength $rerouted] $violations $antennas]
  puts $channel "before\n[eco_format $before]\nafter\n[eco_format $after]"
  puts $channel [join $changes "\n"]
}
close $channel
puts [exec head -n 8 $eco_report]

# an ECO that leaves the router's violations or makes a figure worse is not passed on
set worse {}
foreach mode [dict keys $eco_sdc] {
  foreach {figure margin} [list setup_slow $eco_setup_margin setup_fast $eco_setup_margin hold_slow $eco_hold_margin hold_fast $eco_hold_margin] {
    set old [dict get $before $mode $figure]
    set new [dict get $after $mode $figure]
    if {$new < $old && $new < $margin} {
      lappend worse [format "%s %s %+.4f to %+.4f ns" $mode $figure $old $new]
    }
  }
}
foreach figure {slew capacitance fanout} {
  if {[dict get $after all $figure] > [dict get $before all $figure]} {
    lappend worse "$figure violators [dict get $before all $figure] to [dict get $after all $figure]"
  }
}
if {$violations > 0 || $antennas > 0 || [llength $worse]} {
  error "eco: $violations router violations, $antennas antenna violations, worse: [join $worse {, }]"
}

# a copy keeps its source's date, which make would take for an old result
file copy -force $eco_folder/repaired.odb $eco_output
file mtime $eco_output [clock seconds]
