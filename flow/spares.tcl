# Spare-cell islands, placed and fixed at the floorplan, before global placement
# Each island holds the level's mix (kind, cell, count) packed into whole rows round its centre, with its own tie
# cells: every spare input goes to one of the island's low ties, at most $fanout inputs a tie, and one high tie stands
# unloaded beside them as the island's constant one. Spare outputs stay unconnected. A spare is named
# spare_<island>_<kind>_<n>, a tie spare_<island>_tielo_<n> or spare_<island>_tiehi_<n>, and a tie net
# spare_<island>_lo_<n>. Gates, ties and tie nets are kept out of repair (dont_touch); the flops are not, since the
# tree builder stops on a kept flop, and nothing else reaches them, as their clock, data and reset are tied.

# input pins of a cell, in the LEF's order
proc spare_inputs {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

proc spare_row_at {block x0 x1 y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
      return $row
    }
  }
  return ""
}

# one island: NAME centred at (CX, CY) um; KEEPOUTS are boxes in um that no island may touch
proc spare_island {block name cx cy mix tie_low tie_high fanout rows keepouts} {
  set db [ord::get_db]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_step [$site getWidth]
  set row_step [$site getHeight]

  # the island's cells, spares first, then the ties that their inputs need
  set cells {}
  set inputs 0
  foreach {kind cell count} $mix {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "spares: no cell $cell for kind $kind"
    }
    for {set n 0} {$n < $count} {incr n} {
      lappend cells [list "spare_${name}_${kind}_$n" $master $kind]
      incr inputs [llength [spare_inputs $master]]
    }
  }
  set lows [expr {($inputs + $fanout - 1) / $fanout}]
  for {set n 0} {$n < $lows} {incr n} {
    lappend cells [list "spare_${name}_tielo_$n" [$db findMaster $tie_low] tielo]
  }
  lappend cells [list "spare_${name}_tiehi_0" [$db findMaster $tie_high] tiehi]

  # packed into ROWS rows of about equal width, from the island's south-west corner on the site and row grid
  set total 0
  foreach entry $cells {
    incr total [[lindex $entry 1] getWidth]
  }
  # the narrowest width, in whole sites, that takes the cells in order into ROWS rows
  set width [expr {(($total + $rows - 1) / $rows + $site_step - 1) / $site_step * $site_step}]
  while {1} {
    set used 1
    set x 0
    foreach entry $cells {
      set w [[lindex $entry 1] getWidth]
      if {$x + $w > $width && $x > 0} {
        incr used
        set x 0
      }
      incr x $w
    }
    if {$used <= $rows} break
    incr width $site_step
  }
  set x0 [expr {[$core xMin] + round(($cx * $dbu - $width / 2 - [$core xMin]) / double($site_step)) * $site_step}]
  set y0 [expr {[$core yMin] + round(($cy * $dbu - $rows * $row_step / 2 - [$core yMin]) / double($row_step)) * $row_step}]
  set places {}
  set x $x0
  set y $y0
  set x_max $x0
  foreach entry $cells {
    set w [[lindex $entry 1] getWidth]
    if {$x + $w > $x0 + $width && $x > $x0} {
      set x $x0
      incr y $row_step
    }
    lappend places [list {*}$entry $x $y]
    incr x $w
    set x_max [expr {max($x_max, $x)}]
  }
  set x1 $x_max
  set y1 [expr {$y + $row_step}]
  foreach box $keepouts {
    lassign [lmap value $box { expr {round($value * $dbu)} }] kx0 ky0 kx1 ky1
    if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1} {
      error [format "spares: island %s at %.2f %.2f touches the keep-out %s" $name $cx $cy $box]
    }
  }

  # cells, fixed, each in a row of the core, on no other cell
  set made {}
  foreach place $places {
    lassign $place inst_name master kind x y
    set row [spare_row_at $block $x [expr {$x + [$master getWidth]}] $y]
    if {$row eq ""} {
      error [format "spares: island %s at %.2f %.2f leaves the rows at %.2f %.2f" $name $cx $cy \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    set inst [odb::dbInst_create $block $master $inst_name]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict set made $inst_name [list $inst $kind]
  }

  # every spare input on a low tie, at most FANOUT a tie
  set tie_index 0
  set on_tie 0
  set net ""
  set tie_nets {}
  foreach place $places {
    lassign $place inst_name master kind
    if {$kind in {tielo tiehi}} continue
    set inst [lindex [dict get $made $inst_name] 0]
    foreach pin [spare_inputs $master] {
      if {$net eq "" || $on_tie == $fanout} {
        set net [odb::dbNet_create $block "spare_${name}_lo_$tie_index"]
        set tie [lindex [dict get $made "spare_${name}_tielo_$tie_index"] 0]
        [$tie findITerm L_LO] connect $net
        lappend tie_nets $net
        incr tie_index
        set on_tie 0
      }
      [$inst findITerm $pin] connect $net
      incr on_tie
    }
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  dict for {inst_name entry} $made {
    lassign $entry inst kind
    if {$kind ne "dff"} {
      $inst setDoNotTouch 1
    }
  }
  return [list [dict size $made] $x0 $y0 $x1 $y1]
}

# every island of a level, from the settings' centres; the lines it prints are the floorplan's record of them
proc spare_islands {block centres mix tie_low tie_high fanout rows keepouts} {
  set dbu [$block getDefUnits]
  set count 0
  set index 0
  foreach centre $centres {
    lassign $centre cx cy
    set name [format "i%02d" $index]
    lassign [spare_island $block $name $cx $cy $mix $tie_low $tie_high $fanout $rows $keepouts] cells x0 y0 x1 y1
    puts [format "spares: island %s, %d cells at %.2f %.2f to %.2f %.2f" $name $cells \
      [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    incr count $cells
    incr index
  }
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  puts [format "spares: %d islands, %d cells with their ties, %.0f um2" $index $count $area]
  return $area
}

# a check_setup -verbose report without the spare flops' clock pins, which are tied by design; a section that named
# only spares goes with them, every other line stays
proc setup_report_without_spares {report} {
  set kept {}
  set header ""
  set items {}
  foreach line [concat [split $report "\n"] [list "end"]] {
    if {[string match " *" $line] && $header ne ""} {
      if {![regexp {^\s+spare_i[0-9]+_dff_[0-9]+/CLK$} $line]} {
        lappend items $line
      }
      continue
    }
    if {$header ne "" && [llength $items]} {
      lappend kept $header {*}$items
    }
    set header ""
    set items {}
    if {[regexp {unclocked register/latch pins} $line]} {
      set header $line
    } elseif {[string trim $line] ne "" && $line ne "end"} {
      lappend kept $line
    }
  }
  return [join $kept "\n"]
}
