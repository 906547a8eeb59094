source flow/lane/settings.tcl

read_views
read_db $build/4_global_place.odb
read_sdc constraints/cid_lane_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells

# scan_en is left free in the layout, so that it gets a buffer tree and the shift paths get hold repair
unset_case_analysis [get_ports scan_en]

# port buffers, so that the top sees one known cell behind every pin
# the Gray buses' registers leave repair only once their ports are buffered, since buffering refuses a kept driver or load
set kept [lmap inst [[ord::get_db_block] getInsts] { expr {[$inst isDoNotTouch] ? $inst : [continue]} }]
foreach inst $kept {
  $inst setDoNotTouch 0
}
buffer_ports -inputs -buffer_cell $input_port_cell
buffer_ports -outputs
foreach inst $kept {
  $inst setDoNotTouch 1
}

# the input buffers keep their size, since repair would take them back down to the smallest buffer
foreach port [get_ports -filter "direction == input"] {
  foreach pin [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $input_port_cell} {
      set_dont_touch $cell
    }
  }
}

# rate_gray: one fixed port cell of one size under each pin, kept out of repair with its nets, so that every bit
# leaves the lane through the same cell and wire
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set row_step [expr {round($row_height * $dbu)}]
set top_row [expr {[$core yMin] + (([$core yMax] - [$core yMin]) / $row_step - 1) * $row_step}]
set port_master [[ord::get_db] findMaster $gray_port_cell]
set port_cells 0
foreach bterm [$block getBTerms] {
  if {![string match rate_gray* [$bterm getName]]} continue
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
    error "place: [$bterm getName] has no port buffer"
  }
  $driver swapMaster $port_master
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set x [expr {$pin_x - [$port_master getWidth] / 2}]
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $top_row} {
      $driver setOrient [$row getOrient]
    }
  }
  $driver setLocation $x $top_row
  $driver setPlacementStatus FIRM
  $driver setDoNotTouch 1
  [[$driver findITerm A] getNet] setDoNotTouch 1
  [$bterm getNet] setDoNotTouch 1
  incr port_cells
}
puts "place: $port_cells rate_gray port cells ($gray_port_cell) under their pins"

# the aligner flags' port cells keep one size, which repair would take down to the smallest buffer
set aligner_master [[ord::get_db] findMaster $aligner_port_cell]
set aligner_cells 0
foreach bterm [$block getBTerms] {
  if {![string match aln_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
    error "place: [$bterm getName] has no port buffer"
  }
  $driver swapMaster $aligner_master
  $driver setDoNotTouch 1
  incr aligner_cells
}
puts "place: $aligner_cells aligner flag port cells ($aligner_port_cell)"

# electrical repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring

# setup repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
foreach clock {cclk rclk} {
  puts "place: $clock"
  report_checks -path_delay max -path_group $clock -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
}
report_checks -path_delay max -through [get_ports aln_advance] -digits 3 -fields {fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/5_place.odb
write_def $build/5_place.def
file copy -force $build/5_place.def $build/PLACED.def
