# Gray buses by construction, after global placement and before the scan chains are stitched
# Every bit of a bus gets the same cells, the same wire and the same load, whatever order repair later visits its
# nets in: the pointer buses stand as three rows (source register, first and second synchronizer stage), one column a
# bit, and rate_gray's registers stand in the rows under their pins, two to a column. The registers are fixed and kept
# out of repair, with the nets between them (place.tcl adds rate_gray's port cells and their nets).
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set row_step [expr {round($row_height * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]
set core [$block getCoreArea]

# registers of a bus by bit, found by the pattern of their names (optional escapes before the brackets)
proc bus_flops {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName] -> bit]} {
      dict set found $bit $inst
    }
  }
  return $found
}

# one master for every register of a row, the largest that timing-driven placement chose for any of them, since
# its resizing picks a drive strength bit by bit and a bus whose bits differ fails the flat Gray-bus check
proc same_master {insts} {
  set master [[lindex $insts 0] getMaster]
  foreach inst $insts {
    if {[[$inst getMaster] getWidth] > [$master getWidth]} {
      set master [$inst getMaster]
    }
  }
  foreach inst $insts {
    if {[$inst getMaster] ne $master} {
      puts "gray_buses: [$inst getName] from [[$inst getMaster] getName] to [$master getName]"
      $inst swapMaster $master
    }
  }
}

proc row_at {block y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y} {
      return $row
    }
  }
  error "gray_buses: no row starts at [expr {$y / double([$block getDefUnits])}] um"
}

proc put {block inst x y} {
  $inst setOrient [[row_at $block $y] getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

set bit {\\?\[([0-9]+)\\?\]}
set pointer_buses [list \
  write_pointer [list "^u_write\\.wr_gray_q$bit\\\$" "^u_read\\.u_wr_ptr_sync\\.g_bit$bit\\.u_sync\\.stage1\\\$" "^u_read\\.u_wr_ptr_sync\\.g_bit$bit\\.u_sync\\.stage2\\\$"] \
  read_pointer [list "^u_read\\.rd_gray_q$bit\\\$" "^u_write\\.u_rd_ptr_sync\\.g_bit$bit\\.u_sync\\.stage1\\\$" "^u_write\\.u_rd_ptr_sync\\.g_bit$bit\\.u_sync\\.stage2\\\$"]]

# logic column east of the memory and its halo
set column_x0 [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set column_x0 [expr {max($column_x0, [[$inst getBBox] xMax] + round($macro_halo * $dbu))}]
  }
}
set column_x0 [expr {$column_x0 + ($site_step - ($column_x0 - [$core xMin]) % $site_step) % $site_step}]

set gray_cells {}
# the spare islands, each with a margin, are taken before any bus
set taken {}
set margin [expr {round($spare_gray_margin * $dbu)}]
set islands {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(i[0-9]+)_} [$inst getName] -> island]} continue
  set box [$inst getBBox]
  if {[dict exists $islands $island]} {
    lassign [dict get $islands $island] ix0 iy0 ix1 iy1
    dict set islands $island [list [expr {min($ix0, [$box xMin])}] [expr {min($iy0, [$box yMin])}] \
      [expr {max($ix1, [$box xMax])}] [expr {max($iy1, [$box yMax])}]]
  } else {
    dict set islands $island [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
dict for {island box} $islands {
  lassign $box ix0 iy0 ix1 iy1
  lappend taken [list [expr {$ix0 - $margin}] [expr {$iy0 - $margin}] [expr {$ix1 + $margin}] [expr {$iy1 + $margin}]]
}
foreach {name patterns} $pointer_buses {
  set rows [lmap pattern $patterns { bus_flops $block $pattern }]
  set width [dict size [lindex $rows 0]]
  foreach row $rows {
    if {[dict size $row] != $width || $width == 0} {
      error "gray_buses: $name has rows of [lmap row $rows { dict size $row }] registers"
    }
  }
  foreach row $rows {
    same_master [dict values $row]
  }
  set pitch 0
  set sum_x 0.0
  set sum_y 0.0
  foreach row $rows {
    dict for {index inst} $row {
      set pitch [expr {max($pitch, [[$inst getMaster] getWidth])}]
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  # the rows stand where the placer had centred the bus's registers, inside the logic column
  set count [expr {3 * $width}]
  set span [expr {$width * $pitch}]
  set x0 [expr {round($sum_x / $count) - $span / 2}]
  set x0 [expr {max($column_x0, min($x0, [$core xMax] - $span))}]
  set x0 [expr {[$core xMin] + (($x0 - [$core xMin]) / $site_step) * $site_step}]
  set y0 [expr {round($sum_y / $count) - $row_step}]
  set y0 [expr {[$core yMin] + round(($y0 - [$core yMin]) / double($row_step)) * $row_step}]
  set y0 [expr {max([$core yMin], min($y0, [$core yMax] - 3 * $row_step))}]
  # clear of a bus placed before and of every spare island: moved north past each box it meets until none
  set moved 1
  while {$moved} {
    set moved 0
    foreach box $taken {
      lassign $box tx0 ty0 tx1 ty1
      if {$x0 < $tx1 && $tx0 < $x0 + $span && $y0 < $ty1 && $ty0 < $y0 + 3 * $row_step} {
        set y0 [expr {[$core yMin] + (($ty1 - [$core yMin] + $row_step - 1) / $row_step) * $row_step}]
        set moved 1
      }
    }
    if {$y0 + 3 * $row_step > [$core yMax]} {
      error "gray_buses: no rows left for $name clear of the spare islands"
    }
  }
  lappend taken [list $x0 $y0 [expr {$x0 + $span}] [expr {$y0 + 3 * $row_step}]]
  foreach row $rows stage {0 1 2} {
    foreach index [lsort -integer [dict keys $row]] {
      put $block [dict get $row $index] [expr {$x0 + $index * $pitch}] [expr {$y0 + $stage * $row_step}]
      lappend gray_cells [dict get $row $index]
    }
  }
  puts [format "gray_buses: %s, %d bits, rows at %.2f um from %.2f to %.2f um" $name $width \
    [expr {$y0 / double($dbu)}] [expr {$x0 / double($dbu)}] [expr {($x0 + $span) / double($dbu)}]]
}

# rate_gray: the register of bits 2k and 2k+1 in column k under their pins, even bits in the second row from the
# top, odd bits in the third; the top row takes the port cells
set rate [bus_flops $block "^u_write\\.rate_gray_q$bit\\\$"]
same_master [dict values $rate]
set top_row [expr {[$core yMin] + (([$core yMax] - [$core yMin]) / $row_step - 1) * $row_step}]
set pitch [expr {round($gray_pin_pitch * $dbu)}]
foreach index [lsort -integer [dict keys $rate]] {
  set bterm [$block findBTerm "rate_gray\[$index\]"]
  if {$bterm eq "NULL"} {
    error "gray_buses: no port rate_gray\[$index\]"
  }
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set column_x [expr {$pin_x - $pitch / 2 - ($index % 2) * $pitch}]
  put $block [dict get $rate $index] $column_x [expr {$top_row - (1 + $index % 2) * $row_step}]
  lappend gray_cells [dict get $rate $index]
}
if {[dict size $rate] != [llength [get_ports rate_gray*]]} {
  error "gray_buses: [dict size $rate] rate_gray registers for [llength [get_ports rate_gray*]] ports"
}
puts "gray_buses: [dict size $rate] rate_gray registers under their pins"

# no repair on these registers or on the nets between them, once the scan chains are stitched through them
proc gray_keep {block cells pointer_buses} {
  foreach inst $cells {
    $inst setDoNotTouch 1
  }
  foreach {name patterns} $pointer_buses {
    foreach pattern [lrange $patterns 0 1] {
      dict for {index inst} [bus_flops $block $pattern] {
        [[$inst findITerm Q] getNet] setDoNotTouch 1
      }
    }
  }
}
