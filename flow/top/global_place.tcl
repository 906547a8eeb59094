source flow/top/settings.tcl

read_views
read_db $build/4_scan.odb
with_output_to_variable sdc_report {
  read_sdc constraints/cid_top_func.sdc
}
puts $sdc_report
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# a unit's registers and every gate whose loads all lie in the unit, found back from the registers
proc unit_cells {block pattern} {
  set members {}
  set queue {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      dict set members [$inst getName] $inst
      lappend queue $inst
    }
  }
  while {[llength $queue]} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getSigType] ni {SIGNAL CLOCK} || [$iterm getNet] eq "NULL"} continue
      foreach source [[$iterm getNet] getITerms] {
        if {![$source isOutputSignal]} continue
        set driver [$source getInst]
        if {[dict exists $members [$driver getName]] || [[$driver getMaster] isBlock] || [$driver findITerm CLK] ne "NULL"} continue
        set inside 1
        foreach output [$driver getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
          if {[llength [[$output getNet] getBTerms]]} {
            set inside 0
          }
          foreach load [[$output getNet] getITerms] {
            if {![$load isOutputSignal] && ![dict exists $members [[$load getInst] getName]]} {
              set inside 0
            }
          }
        }
        if {$inside} {
          dict set members [$driver getName] $driver
          lappend queue $driver
        }
      }
    }
  }
  return [dict values $members]
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
  }
  return $area
}

# free row area of a box, in dbu squared, with the memory and its halo taken out
proc free_area {box keepout} {
  lassign $box x0 y0 x1 y1
  lassign $keepout kx0 ky0 kx1 ky1
  set overlap [expr {max(0, min($x1, $kx1) - max($x0, $kx0)) * double(max(0, min($y1, $ky1) - max($y0, $ky0)))}]
  return [expr {($x1 - $x0) * double($y1 - $y0) - $overlap}]
}

proc place_group {block name members boxes} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
}

# aligner at the north end where the flags arrive, configuration decoder at the north-edge centre beside its pins
# each group's boxes are sized for its cells at the top region's utilization
set lanes [lsort [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $lane_master ? [$inst getName] : [continue]} }]]
set lane_top [[[$block findInst [lindex $lanes 0]] getBBox] yMax]
set region_x0 [[$block getDieArea] xMax]
set region_x1 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < $lane_top && [$box yMin] > [[[$block findInst [lindex $lanes 0]] getBBox] yMin]} {
    set region_x0 [expr {min($region_x0, [$box xMin])}]
    set region_x1 [expr {max($region_x1, [$box xMax])}]
  }
}
set sram [lindex [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $sram_master ? $inst : [continue]} }] 0]
set halo [expr {round($macro_halo * $dbu)}]
set sram_box [$sram getBBox]
set keepout [list [expr {[$sram_box xMin] - $halo}] [expr {[$sram_box yMin] - $halo}] [expr {[$sram_box xMax] + $halo}] [expr {[$sram_box yMax] + $halo}]]
set row_step [expr {round($row_height * $dbu)}]

set decoder [unit_cells $block u_decoder.*]
set aligner [unit_cells $block u_aligner.*]
set decoder_area [expr {[cell_area $decoder] / $utilization}]
set aligner_area [expr {[cell_area $aligner] / $utilization}]

set centre [expr {($region_x0 + $region_x1) / 2}]
set decoder_x0 [expr {$centre - round($decoder_width * $dbu / 2)}]
set decoder_x1 [expr {$centre + round($decoder_width * $dbu / 2)}]
set decoder_y0 $lane_top
while {[free_area [list $decoder_x0 $decoder_y0 $decoder_x1 $lane_top] $keepout] < $decoder_area} {
  incr decoder_y0 -$row_step
}
set aligner_y0 $decoder_y0
while {[free_area [list $region_x0 $aligner_y0 $region_x1 $lane_top] $keepout] - [free_area [list $decoder_x0 $decoder_y0 $decoder_x1 $lane_top] $keepout] < $aligner_area} {
  incr aligner_y0 -$row_step
}
# the aligner's box ends three rows above the counter memory's halo, where the rate_gray tier stands; a box that would
# reach lower takes its cells denser instead, up to the region's highest utilization
set tier_floor [expr {[$sram_box yMax] + $halo}]
set tier_floor [expr {[[$block getCoreArea] yMin] + (($tier_floor - [[$block getCoreArea] yMin] + $row_step - 1) / $row_step) * $row_step}]
set aligner_floor [expr {$tier_floor + 3 * $row_step}]
if {$aligner_y0 < $aligner_floor} {
  set aligner_y0 $aligner_floor
  set free [expr {[free_area [list $region_x0 $aligner_y0 $region_x1 $lane_top] $keepout] - [free_area [list $decoder_x0 $decoder_y0 $decoder_x1 $lane_top] $keepout]}]
  set density [expr {[cell_area $aligner] / $free}]
  puts [format "global_place: the aligner's box stops at the rate_gray tier, %.1f%% full" [expr {100.0 * $density}]]
  if {$density > $utilization_max} {
    error [format "global_place: the aligner's box above the rate_gray tier would be %.1f%% full" [expr {100.0 * $density}]]
  }
}
place_group $block decoder $decoder [list [list $decoder_x0 $decoder_y0 $decoder_x1 $lane_top]]
place_group $block aligner $aligner [list \
  [list $region_x0 $aligner_y0 $region_x1 $decoder_y0] \
  [list $region_x0 $decoder_y0 $decoder_x0 $lane_top] \
  [list $decoder_x1 $decoder_y0 $region_x1 $lane_top]]
puts [format "global_place: decoder %d cells in the top %.1f um, aligner %d cells in the top %.1f um" \
  [llength $decoder] [expr {($lane_top - $decoder_y0) / double($dbu)}] [llength $aligner] [expr {($lane_top - $aligner_y0) / double($dbu)}]]

# rate meters in one box below the aligner, so that every bit of a lane's rate_gray runs the same way to its synchronizer
# left free, the placer pulled some first stages into the north band beside the lane and left the others in the region
# the counter memory's output registers stand beside its pins, each opposite its own pin, because the outputs drive 64 fF at most
set strip_x0 [expr {[$sram_box xMax] + $halo}]
set memory_outputs {}
foreach iterm [$sram getITerms] {
  if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
  foreach load [[$iterm getNet] getITerms] {
    if {[[$load getMTerm] getName] ne "D"} continue
    lappend memory_outputs [list [$load getInst] [lindex [$iterm getAvgXY] 2]]
  }
}

# the legalizer keeps other cells out of a group's region, so the output registers get a strip of their own, two
# registers wide beside the memory, and the rate meters' box leaves it out
set strip_width [tcl::mathfunc::max {*}[lmap pair $memory_outputs { [[lindex $pair 0] getMaster] getWidth }]]
set strip_x1 [expr {$strip_x0 + 2 * $strip_width}]
set strip_y1 [expr {[$sram_box yMax] + $halo}]
# the rate_gray synchronizers' first stages stand outside the box, in a tier of three rows of the region's whole width
# between the aligner and the box (below)
set core [$block getCoreArea]
set gray_tier_rows 3
set tier_y1 [expr {[$core yMin] + (($aligner_y0 - [$core yMin]) / $row_step) * $row_step}]
set tier_y0 [expr {$tier_y1 - $gray_tier_rows * $row_step}]
if {$tier_y0 < $strip_y1} {
  error "global_place: the rate_gray tier reaches into the counter memory's halo"
}
set rate [lmap inst [unit_cells $block g_rate*] { expr {[string match *u_sync.stage1* [$inst getName]] ? [continue] : $inst} }]
set rate_area [expr {[cell_area $rate] / $utilization}]
set rate_y0 $tier_y0
while {1} {
  set split [expr {max($rate_y0, min($strip_y1, $tier_y0))}]
  set rate_boxes [list [list $region_x0 $split $region_x1 $tier_y0]]
  if {$split > $rate_y0} {
    lappend rate_boxes [list $strip_x1 $rate_y0 $region_x1 $split]
  }
  set free 0.0
  foreach box $rate_boxes {
    set free [expr {$free + [free_area $box $keepout]}]
  }
  if {$free >= $rate_area} break
  incr rate_y0 -$row_step
}
place_group $block rate $rate $rate_boxes
place_group $block memory_outputs [lmap pair $memory_outputs { lindex $pair 0 }] \
  [list [list $strip_x0 [$sram_box yMin] $strip_x1 [$sram_box yMax]]]
puts [format "global_place: rate meters %d cells in %.1f um below the rate_gray tier, %d memory output registers beside the memory" \
  [llength $rate] [expr {($tier_y0 - $rate_y0) / double($dbu)}] [llength $memory_outputs]]

# bands: port buffers and repeaters only
# a partial blockage keeps the units' logic in the top region, which the floorplan sized for it at the region's utilization
set die [$block getDieArea]
set lane_bottom [[[$block findInst [lindex $lanes 0]] getBBox] yMin]
set band_blockages {}
foreach band [list [list [$die xMin] [$die yMin] [$die xMax] $lane_bottom] [list [$die xMin] $lane_top [$die xMax] [$die yMax]]] {
  lappend band_blockages [create_blockage -region [lmap value $band { expr {$value / double($dbu)} }] -max_density $band_density]
}

# each lane's rate_gray synchronizer: its first stages as a copy of the lane's pin row, moved sideways into the tier,
# so that every bit of a bus runs the same wire from the same port cell to the same register and diode
# two pins share a register column, as in the lane: one antenna diode a bit in the tier's top row, even bits' first
# stages in the next row and odd bits' in the lowest; lanes 1, 0, 3 and 2 stand from west to east, the near lanes at
# the ends that face them; the second stages go under their first stages, for the legalizer to settle
# the nets from the lanes, the first stages' outputs and the diodes are kept out of repair, which had given the bits of
# one bus different repeaters (lane 3, 1.028 ns of skew on sign-off's parasitics)
set stages {}
foreach inst [$block getInsts] {
  if {[regexp {^g_rate\\?\[([0-3])\\?\]\.u_rate_meter\.g_sync\\?\[([0-9]+)\\?\]\.u_sync\.stage([12])} [$inst getName] -> lane bit stage]} {
    dict set stages $lane $stage $bit $inst
  }
}
if {[dict size $stages] != 4} {
  error "global_place: rate_gray synchronizers found for [dict size $stages] lanes, not 4"
}
set gray_order {1 0 3 2}
set site [expr {round($site_width * $dbu)}]
set diode_master [[ord::get_db] findMaster $antenna_cell]
proc row_orient {block y} {
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return [$row getOrient]
    }
  }
  error "global_place: no row at [expr {$y / double([$block getDefUnits])}] um for the rate_gray synchronizers"
}
# pins of each lane, and the columns' west edges in its pin row, half a pin pitch west of the western pin of a pair
set gray_pins {}
set gray_columns {}
set gray_width 0
foreach lane $gray_order {
  set inst [$block findInst [lindex $lanes $lane]]
  set bits [lsort -integer [dict keys [dict get $stages $lane 1]]]
  if {[llength $bits] % 2} {
    error "global_place: lane $lane's rate_gray has an odd width"
  }
  foreach bit $bits {
    set iterm [$inst findITerm "rate_gray\[$bit\]"]
    if {$iterm eq "NULL"} {
      error "global_place: [$inst getName] has no pin rate_gray\[$bit\]"
    }
    dict set gray_pins $lane $bit [lindex [$iterm getAvgXY] 1]
  }
  set pin_pitch [expr {abs([dict get $gray_pins $lane 1] - [dict get $gray_pins $lane 0])}]
  foreach bit $bits {
    if {$bit % 2} continue
    dict set gray_columns $lane $bit [expr {min([dict get $gray_pins $lane $bit], [dict get $gray_pins $lane [expr {$bit + 1}]]) - $pin_pitch / 2}]
  }
  set xs [dict values [dict get $gray_columns $lane]]
  set gray_width [expr {$gray_width + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 2 * $pin_pitch}]
}
if {$gray_width > $region_x1 - $region_x0} {
  error "global_place: the rate_gray synchronizers need [expr {$gray_width / double($dbu)}] um, wider than the region"
}
set gray_x [expr {$region_x0 + (($region_x1 - $region_x0 - $gray_width) / 2 / $site) * $site}]
set gray_nets {}
foreach lane $gray_order {
  set pin_pitch [expr {abs([dict get $gray_pins $lane 1] - [dict get $gray_pins $lane 0])}]
  set xs [dict values [dict get $gray_columns $lane]]
  set shift [expr {$gray_x - [tcl::mathfunc::min {*}$xs]}]
  dict for {bit pin_x} [dict get $gray_pins $lane] {
    set column [expr {[dict get $gray_columns $lane [expr {$bit - $bit % 2}]] + $shift}]
    set first [dict get $stages $lane 1 $bit]
    set y [expr {$tier_y1 - (2 + $bit % 2) * $row_step}]
    $first setOrient [row_orient $block $y]
    $first setLocation $column $y
    $first setPlacementStatus FIRM
    set y [expr {$tier_y0 - (1 + $bit % 2) * $row_step}]
    set second [dict get $stages $lane 2 $bit]
    $second setOrient [row_orient $block $y]
    $second setLocation $column $y
    set y [expr {$tier_y1 - $row_step}]
    set diode [odb::dbInst_create $block $diode_master "rate_gray_antenna_${lane}_$bit"]
    $diode setOrient [row_orient $block $y]
    $diode setLocation [expr {$pin_x + $shift - $pin_pitch / 2 + (($pin_pitch - [$diode_master getWidth]) / 2 / $site) * $site}] $y
    $diode setPlacementStatus FIRM
    set net [[$first findITerm D] getNet]
    [$diode findITerm A] connect $net
    lappend gray_nets $net
  }
  set gray_x [expr {$gray_x + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 2 * $pin_pitch}]
}
# the tier, the second stages' rows below it and a margin stay clear of every spare island
set clear_y0 [expr {$tier_y0 - 2 * $row_step - round($spare_gray_margin * $dbu)}]
set clear_y1 [expr {$tier_y1 + round($spare_gray_margin * $dbu)}]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  if {[$box yMax] > $clear_y0 && [$box yMin] < $clear_y1 && [$box xMax] > $region_x0 && [$box xMin] < $region_x1} {
    error "global_place: spare [$inst getName] stands in the rate_gray tier's rows"
  }
}
global_connect
puts [format "global_place: rate_gray first stages of lanes %s in the tier from %.2f to %.2f um, %.2f um wide" \
  $gray_order [expr {$tier_y0 / double($dbu)}] [expr {$tier_y1 / double($dbu)}] [expr {$gray_width / double($dbu)}]]

# kept from the placer's buffering too, which had hung a first stage's output on a buffer at its free position
foreach net $gray_nets {
  $net setDoNotTouch 1
}
dict for {lane by_stage} $stages {
  dict for {bit flop} [dict get $by_stage 1] {
    [[$flop findITerm Q] getNet] setDoNotTouch 1
  }
}

# placement
global_placement -density $place_density -timing_driven

# memory output registers opposite their pins
foreach pair $memory_outputs {
  lassign $pair inst y
  $inst setLocation $strip_x0 [expr {$y - round($row_height * $dbu / 2)}]
}

# the blockages go once the units are placed, because legalization would keep port buffers out of the bands too
foreach blockage $band_blockages {
  odb::dbBlockage_destroy $blockage
}

# clock port that reaches a register, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# a net that no longer reaches anything loses the buffers and ties that drove it
proc drop_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "" || ![regexp {^sg13g2_(buf|tielo|tiehi)} [[$driver getMaster] getName]]} {
      return
    }
    set input [$driver findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# the stitcher connects scan inputs to the kept nets, which are kept again once the chains stand (below)
foreach net $gray_nets {
  $net setDoNotTouch 0
}
dict for {lane by_stage} $stages {
  dict for {bit flop} [dict get $by_stage 1] {
    [[$flop findITerm Q] getNet] setDoNotTouch 0
  }
}

# scan units: each flop alone, a synchronizer's two stages together so that no chain ends on a first stage
set second_stages {}
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  # spare flops stay out of the chains (specification, section Spare cells)
  if {[string match spare_* [$inst getName]]} continue
  if {[regexp {^(.*)\.stage2\$} [$inst getName] -> prefix]} {
    dict set second_stages $prefix $inst
  }
  lappend flops $inst
}
set units {}
foreach inst $flops {
  set name [$inst getName]
  if {[regexp {^(.*)\.stage2\$} $name]} continue
  set members [list $inst]
  if {[regexp {^(.*)\.stage1\$} $name -> prefix] && [dict exists $second_stages $prefix]} {
    lappend members [dict get $second_stages $prefix]
  }
  set clock [clock_root [$inst findITerm CLK]]
  if {![dict exists $scan_chains $clock]} {
    error "global_place: $name is clocked by '$clock', which has no scan chains"
  }
  lassign [$inst getLocation] x y
  dict lappend units $clock [list $x $y $members]
}

# chains by location: the region cut into slices from south to north, each walked up its west half and down its east half
# the order is also written out for the shift simulation
set chain_list [open $build/scan_chains.txt w]
set stitched 0
dict for {clock chains} $scan_chains {
  set sorted [lsort -integer -index 1 [dict get $units $clock]]
  set total [tcl::mathop::+ {*}[lmap unit $sorted { llength [lindex $unit 2] }]]
  set taken 0
  foreach chain $chains {
    set target [expr {$total * ([lsearch $chains $chain] + 1) / [llength $chains]}]
    set slice {}
    while {[llength $sorted] && $taken < $target} {
      lappend slice [lindex $sorted 0]
      incr taken [llength [lindex $sorted 0 2]]
      set sorted [lrange $sorted 1 end]
    }
    set slice [lsort -integer -index 0 $slice]
    set half [expr {[llength $slice] / 2}]
    set order [concat \
      [lsort -integer -index 1 [lrange $slice 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 1 [lrange $slice $half end]]]

    set input [$block findBTerm "scan_in\[$chain\]"]
    set previous [$input getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $input connect $previous
    }
    set length 0
    foreach unit $order {
      foreach inst [lindex $unit 2] {
        [$inst findITerm SCD] connect $previous
        set output [$inst findITerm Q]
        if {[$output getNet] eq "NULL"} {
          $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
        }
        set previous [$output getNet]
        incr length
        puts $chain_list "$chain $clock [$inst getName]"
      }
    }

    # the chain's last flop drives the scan output in place of the tie that held it low
    set output [$block findBTerm "scan_out\[$chain\]"]
    set old [$output getNet]
    $output disconnect
    $output connect $previous
    drop_dead_drivers $old
    puts "global_place: chain $chain on $clock holds $length flops"
    incr stitched $length
  }
}
close $chain_list

# the rate_gray nets from the lanes and between the stages, and their diodes, leave repair once the chains run through them
foreach net $gray_nets {
  $net setDoNotTouch 1
}
# the registers themselves stay open to repair, which must hang their reset, scan enable and clock on its trees
dict for {lane by_stage} $stages {
  dict for {bit flop} [dict get $by_stage 1] {
    [[$flop findITerm Q] getNet] setDoNotTouch 1
  }
}
foreach inst [$block getInsts] {
  if {[string match rate_gray_antenna_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "global_place: $stitched flops in [llength [concat {*}[dict values $scan_chains]]] chains"

# stage checks, each fatal in the flow
set failures {}

# every constraint matches something
foreach line [split $sdc_report "\n"] {
  if {[regexp {not found|does nothing} $line]} {
    lappend failures "constraint: $line"
  }
}

# every endpoint and clock constrained
with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
source flow/spares.tcl
set setup_report [setup_report_without_spares $setup_report]
if {[string trim $setup_report] ne ""} {
  puts $setup_report
  lappend failures "unconstrained or badly clocked timing points"
}

# macros inside the core, on the grid, apart and fixed
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  foreach {other other_box} $macro_boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend failures "macros $name and $other overlap"
    }
  }
  lappend macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# every supply pin on its net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "global_place: $failure"
  }
  error "global_place: [llength $failures] check failures"
}

puts "global_place: [region_utilization $block]"

write_db $build/5_global_place.odb
write_def $build/5_global_place.def
