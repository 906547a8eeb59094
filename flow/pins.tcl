# Signal pins placed from the level's footprint reference (flow/pins.py writes it), so that the block's outline, pins
# and pin order stay those of the reference whatever the netlist inside; supply pins come from the power grid
proc place_reference_pins {block reference} {
  set dbu [$block getDefUnits]
  set file [open $reference]
  set placed 0
  set units 0
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line]} continue
    set fields [split $line " "]
    switch [lindex $fields 0] {
      units {
        set units [lindex $fields 1]
      }
      pin {
        lassign $fields - name direction use x y orient layer x1 y1 x2 y2
        if {$use ne "SIGNAL"} continue
        if {$units != $dbu} {
          error "pins: $reference is in $units units a micron, the block in $dbu"
        }
        if {[$block findBTerm $name] eq "NULL"} {
          error "pins: the block has no port $name of $reference"
        }
        set cx [expr {($x + ($x1 + $x2) / 2.0) / $dbu}]
        set cy [expr {($y + ($y1 + $y2) / 2.0) / $dbu}]
        place_pin -pin_name $name -layer $layer -location [list $cx $cy] \
          -pin_size [list [expr {($x2 - $x1) / double($dbu)}] [expr {($y2 - $y1) / double($dbu)}]]
        incr placed
      }
    }
  }
  close $file
  set open_ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} {
      lappend open_ports [$bterm getName]
    }
  }
  if {[llength $open_ports]} {
    error "pins: ports without a place in $reference: [lrange $open_ports 0 9]"
  }
  puts "pins: $placed signal pins placed from $reference"
}
