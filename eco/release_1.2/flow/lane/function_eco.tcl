source flow/lane/settings.tcl

# a router violation, an antenna violation or a moved start cell fails the stage
proc function_verdict {drc changes} {
  set channel [open $drc]
  set violations [regexp -all -line {violation type} [read $channel]]
  close $channel
  set channel [open $changes]
  set summary [gets $channel]
  close $channel
  if {![regexp {(\d+) moved; .* (\d+) antenna violations} $summary all moved antennas]} {
    error "function eco: no summary in $changes"
  }
  if {$violations > 0 || $antennas > 0 || $moved > 0} {
    error "function eco: $violations router violations, $antennas antenna violations, $moved start cells moved"
  }
}

# the case that must fail judges a given report alone
if {[info exists ::env(FUNCTION_ECO_DRC)]} {
  function_verdict $::env(FUNCTION_ECO_DRC) $build/function_changes.txt
  return
}

read_views
read_db $build/start.odb
set block [ord::get_db_block]
set db [ord::get_db]

# cells, nets and pins as they stand, to find what the plan touches
set start_insts {}
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set touched {}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "function eco: no instance $name"
  }
  return $inst
}

# port nets keep plain brackets in their names
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {"\\\[" "\[" "\\\]" "\]"} $name]]
  }
  if {$net eq "NULL"} {
    error "function eco: no net $name"
  }
  return $net
}

# the plan's commands
proc eco_remove {name} {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend ::touched [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
}

proc eco_net {name} {
  odb::dbNet_create $::block $name
}

proc eco_cell {name master x y} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "function eco: no master $master"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  $inst setLocation [expr {$x - [$cell getWidth] / 2}] [expr {$y - [$cell getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc eco_pin {name pin net_name} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "function eco: $name has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    lappend ::touched [[$iterm getNet] getName]
    $iterm disconnect
  }
  set net [find_net $net_name]
  $iterm connect $net
  lappend ::touched [$net getName]
}

remove_fillers
source $build/function/plan.tcl
global_connect

# nets left without pins go
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
  }
}

# only the new cells are placed, into free sites; every start cell is locked meanwhile
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]]} {
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach item $held {
  lassign $item inst status
  $inst setPlacementStatus $status
}
check_placement -verbose

# every net with a new, moved or removed pin is routed again from scratch
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend touched [[$iterm getNet] getName]
      }
    }
  }
}
set rerouted {}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
  lappend rerouted $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "function eco: [llength $rerouted] nets to route again"

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
global_route -end_incremental
set route_drc $build/8_function_drc.rpt
detailed_route -output_drc $route_drc -verbose 1

# antennas of the new wires, repaired as in the flow
proc antenna_count {} {
  with_output_to_variable report {
    check_antennas
  }
  if {![regexp {Found (\d+) net violations} $report all nets]} {
    error "function eco: no antenna count in the router's report"
  }
  return $nets
}

set antennas [antenna_count]
for {set round 1} {$antennas > 0 && $round <= 3} {incr round} {
  puts "function eco: $antennas antenna violations, repair round $round"
  set before [lmap inst [$block getInsts] { $inst getName }]
  global_route -start_incremental
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  foreach inst [$block getInsts] {
    if {[$inst getName] ni $before} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          lappend rerouted [$net getName]
          if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
          }
        }
      }
    }
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $route_drc -verbose 1
  set antennas [antenna_count]
}

set channel [open $route_drc]
set violations [regexp -all -line {violation type} [read $channel]]
close $channel

filler_placement $fill_cells
global_connect
check_placement

# what changed, fill left out
set added {}
set removed {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill_* $master]} continue
  if {![dict exists $start_insts $name]} {
    lappend added "$name $master"
    continue
  }
  lassign [dict get $start_insts $name] old_master location
  if {$old_master ne $master} {
    lappend resized "$name $old_master $master"
  } elseif {$location ne [$inst getLocation]} {
    lappend moved "$name $master"
  }
}
dict for {name place} $start_insts {
  if {[string match sg13g2_fill_* [lindex $place 0]]} continue
  if {[$block findInst $name] eq "NULL"} {
    lappend removed "$name [lindex $place 0]"
  }
}
set rerouted [lsort -unique $rerouted]
set channel [open $build/function_changes.txt w]
puts $channel [format "%d cells added, %d removed, %d resized, %d moved; %d nets routed again, %d router violations, %d antenna violations" \
  [llength $added] [llength $removed] [llength $resized] [llength $moved] [llength $rerouted] $violations $antennas]
foreach kind {added removed resized moved} {
  foreach line [set $kind] {
    puts $channel "$kind $line"
  }
}
close $channel
puts [exec head -n 1 $build/function_changes.txt]

function_verdict $route_drc $build/function_changes.txt

# the routed database of the release, under the base flow's name, so that its timing ECO, final and abstract
# stages run on it as they stand
write_db $build/8_route.odb
write_def $build/8_route.def
