source flow/lane/settings.tcl

read_views
read_db $build/3_pdn.odb
with_output_to_variable sdc_report {
  read_sdc constraints/cid_lane_func.sdc
}
puts $sdc_report
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells

# placement
global_placement -density $place_density -timing_driven
source flow/lane/gray_buses.tcl
source flow/lane/stitch.tcl
gray_keep $block $gray_cells $pointer_buses
detailed_placement

# stage checks, each fatal in the flow
set failures {}

# every constraint matches something
foreach line [split $sdc_report "\n"] {
  if {[regexp {not found|does nothing} $line]} {
    lappend failures "constraint: $line"
  }
}

# every endpoint and clock constrained, the spare flops apart, whose clock is tied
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
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "global_place: $failure"
  }
  error "global_place: [llength $failures] check failures"
}

write_db $build/4_global_place.odb
write_def $build/4_global_place.def
