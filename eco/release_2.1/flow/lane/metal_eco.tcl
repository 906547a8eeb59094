source flow/lane/settings.tcl
source [expr {[info exists ::env(METAL_ECO_PLAN)] ? $::env(METAL_ECO_PLAN) : "flow/lane/metal_eco_plan.tcl"}]

read_corners
read_db $::env(METAL_ECO_INPUT)
set block [ord::get_db_block]
set ::clock_tree_built 1
set folder $build/metal
file mkdir $folder

proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "metal eco: no instance $name"
  }
  return $inst
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_net {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "metal eco: [$inst getName]/$pin_name is not connected"
  }
  return [$iterm getNet]
}

# back through buffers and inverters to a port or another cell: the port or cell, its net and the inversions
proc source_of {net} {
  set inversions 0
  set cells {}
  while 1 {
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      return [list port [$net getName] $inversions $cells]
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    lappend cells $master
    if {[string match sg13g2_buf_* $master]} {
      set net [input_net $inst A]
    } elseif {[string match sg13g2_inv_* $master]} {
      incr inversions
      set net [input_net $inst A]
    } elseif {$master in $::metal_eco_gates} {
      return [list gate [$inst getName] $inversions $cells]
    } elseif {[string match sg13g2_mux2_* $master]} {
      return [list mux [$inst getName] $inversions $cells]
    } else {
      return [list cell [$inst getName] $inversions $cells]
    }
  }
}

# each joined net is what the plan says it is
foreach {net_name role} $metal_eco_roles {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "metal eco: no net $net_name"
  }
  lassign $role kind name domain
  lassign [source_of $net] found source inversions cells
  switch $kind {
    clock {
      if {$found ne "port" || $source ne $name} {
        error "metal eco: $net_name is not an ungated leaf of $name (its source is $found $source)"
      }
      if {$inversions % 2} {
        error "metal eco: $net_name is a falling-edge leaf of $name ($inversions inversions)"
      }
    }
    reset {
      # the bypass mux's functional input must come from the domain's own synchronizer
      set select [expr {$found eq "mux" ? [input_net [instance $source] S] : "NULL"}]
      if {$select eq "NULL" || [$select getName] ne $name || $inversions % 2} {
        error "metal eco: $net_name is not a reset after the $name bypass (its source is $found $source)"
      }
      set synchronizer [[driver [input_net [instance $source] A0]] getInst]
      if {![string match $domain [$synchronizer getName]]} {
        error "metal eco: $net_name is the reset of [$synchronizer getName], not of $domain"
      }
    }
    enable {
      if {$found ne "port" || $source ne $name || $inversions % 2} {
        error "metal eco: $net_name is not $name of true polarity ($found $source, $inversions inversions)"
      }
    }
  }
  puts "metal eco: $net_name is $kind $name, [loads $net] loads, through [llength $cells] cells"
}

# every instance, and the pins of every net, before the change
proc snapshot {} {
  set instances {}
  foreach inst [$::block getInsts] {
    dict set instances [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  set nets {}
  foreach net [$::block getNets] {
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  }
  return [list $instances $nets]
}
set before [snapshot]

# the used spares' pins leave their island's ties
foreach spare $metal_eco_spares {
  set island [lindex [split $spare _] 1]
  foreach iterm [[instance $spare] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal] || [$iterm getSigType] ni {SIGNAL CLOCK}} continue
    if {![string match spare_${island}_lo_* [$net getName]]} {
      error "metal eco: [$iterm getName] is on [$net getName], not on a tie of island $island"
    }
  }
}

# routing as in the flow, opened for the edits
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

foreach name $metal_eco_new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "metal eco: net $name exists already"
  }
  odb::dbNet_create $block $name
}
foreach {inst_name pin_name net_name} [concat $metal_eco_connections $metal_eco_diodes] {
  set iterm [[instance $inst_name] findITerm $pin_name]
  set net [$block findNet $net_name]
  if {$iterm eq "NULL" || $net eq "NULL"} {
    error "metal eco: no pin $inst_name/$pin_name or net $net_name"
  }
  # a tie net is kept from repair, and stays so with its other pins
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

# the nets whose pins changed lose their wires, and nothing else does
lassign $before instances_before nets_before
lassign [snapshot] instances_after nets_after
if {$instances_after ne $instances_before} {
  error "metal eco: an instance was added, removed, resized or moved"
}
set touched {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    lappend touched $name
  }
}
foreach name $touched {
  set net [$block findNet $name]
  if {[loads $net] > $metal_eco_fanout} {
    error "metal eco: $name has [loads $net] loads, over the fanout limit"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "metal eco: [llength $touched] nets to route again: [join $touched {, }]"

global_route -end_incremental
detailed_route -output_drc $folder/drc.rpt -verbose 1

with_output_to_variable antenna_report {
  check_antennas
}
if {![regexp {Found (\d+) net violations} $antenna_report all antennas]} {
  error "metal eco: no antenna count in the router's report"
}
set channel [open $folder/drc.rpt]
set violations [regexp -all -line {violation type} [read $channel]]
close $channel

# the change report
set channel [open $build/metal_changes.txt w]
puts $channel "0 cells added, 0 removed, 0 resized, 0 moved; [llength $touched] nets routed again, $violations router violations, $antennas antenna violations"
puts $channel "spares used: [join $metal_eco_spares {, }]"
foreach {inst_name pin_name net_name} [concat $metal_eco_connections $metal_eco_diodes] {
  puts $channel "connected $inst_name/$pin_name to $net_name"
}
foreach name $touched {
  puts $channel "rerouted $name"
}
close $channel
puts [exec head -n 2 $build/metal_changes.txt]
if {$violations > 0 || $antennas > 0} {
  error "metal eco: $violations router violations, $antennas antenna violations"
}

# the scan chain list with the spare flop in its place
set chains_in [open $::env(METAL_ECO_CHAINS)]
set chains_out [open $build/scan_chains.txt w]
set placed 0
foreach line [split [string trimright [read $chains_in] "\n"] "\n"] {
  puts $chains_out $line
  lassign $line chain clock flop
  if {$flop eq $metal_eco_chain_after} {
    puts $chains_out "$chain $clock [lindex $metal_eco_spares 0]"
    incr placed
  }
}
close $chains_in
close $chains_out
if {$placed != 1} {
  error "metal eco: chain flop $metal_eco_chain_after found $placed times"
}

write_db $build/9_eco.odb
write_def $build/metal/changed.def
