set block [ord::get_db_block]
set dbu [$block getDefUnits]

# root clock port of a register, through clock gates and buffers, and whether an inverter lies on the way
proc clock_root {iterm} {
  set net [$iterm getNet]
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inverted]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match sg13g2_inv* [[$inst getMaster] getName]]} {
      set inverted [expr {!$inverted}]
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# scan flops by clock, with each synchronizer's two stages kept together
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
  if {[regexp {^(.*)\.stage2\$} $name -> prefix]} continue
  set members [list $inst]
  if {[regexp {^(.*)\.stage1\$} $name -> prefix] && [dict exists $second_stages $prefix]} {
    lappend members [dict get $second_stages $prefix]
  }
  lassign [clock_root [$inst findITerm CLK]] clock inverted
  if {![dict exists $scan_chains $clock]} {
    error "stitch: $name is clocked by '$clock', which has no scan chains"
  }
  lassign [$inst getLocation] x y
  dict lappend units $clock [list $x $y $members $inverted]
}

# chains by location: each clock's flops in vertical slices, up the west half and down the east half
# the order is also written out for the shift simulation
set chain_list [open $build/scan_chains.txt w]
set stitched 0
dict for {clock chains} $scan_chains {
  set falling [lsearch -all -inline -index 3 [dict get $units $clock] 1]
  set sorted [lsort -integer -index 0 [lsearch -all -inline -index 3 [dict get $units $clock] 0]]
  set count [llength $chains]
  set per_chain [expr {int(ceil([llength $sorted] / double($count)))}]
  foreach chain $chains {
    set slice [lrange $sorted 0 [expr {$per_chain - 1}]]
    set sorted [lrange $sorted $per_chain end]
    set half [expr {[llength $slice] / 2}]
    set order [concat \
      [lsort -integer -index 1 [lrange $slice 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 1 [lrange $slice $half end]]]

    # falling-edge flops go to the head of the clock's first chain, where they take scan_in half a cycle after
    # the rising flops have shifted, so the chain needs no lockup latch
    if {$chain == [lindex $chains 0]} {
      set order [concat $falling $order]
    }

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
        set previous [output_net $inst]
        incr length
        puts $chain_list "$chain $clock [$inst getName]"
      }
    }

    # the chain end replaces the tie that held the scan output low
    set output [$block findBTerm "scan_out\[$chain\]"]
    set old [$output getNet]
    if {$old ne "NULL"} {
      $output disconnect
      if {[llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0} {
        foreach iterm [$old getITerms] {
          if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$iterm getInst]
          }
        }
        odb::dbNet_destroy $old
      }
    }
    $output connect $previous
    puts "stitch: chain $chain on $clock holds $length flops"
    incr stitched $length
  }
}
puts "stitch: $stitched flops in [llength [concat {*}[dict values $scan_chains]]] chains"
close $chain_list

# a pointer bus source's far scan successor hangs on a buffer beside it, since a scan input 600 um away on the bus net
# made read pointer bit 0 reach its synchronizer 0.5 ns after the other bits
set isolated 0
set reach [expr {round($gray_scan_reach * $dbu)}]
foreach inst [$block getInsts] {
  if {![regexp {^u_(write\.wr|read\.rd)_gray_q} [$inst getName]]} continue
  set net [[$inst findITerm Q] getNet]
  lassign [$inst getLocation] x y
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] ne "SCD"} continue
    lassign [[$iterm getInst] getLocation] scan_x scan_y
    if {abs($scan_x - $x) + abs($scan_y - $y) <= $reach} continue
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $gray_scan_cell] "gray_scan_[incr isolated]"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set scan_net [odb::dbNet_create $block "gray_scan_${isolated}_net"]
    $iterm disconnect
    $iterm connect $scan_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $scan_net
  }
}
global_connect
puts "stitch: $isolated far scan inputs of the pointer buses' sources behind a buffer"
