set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEF) {
  read_lef $lef
}
read_db $::env(HANDOFF_DB)

# the routed database keeps the flow's via resistance of 2 ohms a cut, a tenth of the kit's, so every cut layer
# takes its resistance from the kit's technology LEF, as sign-off's extraction does
set tech [ord::get_db_tech]
set source [open $::env(KIT_TECH_LEF)]
set layer ""
set cut 0
set found {}
foreach line [split [read $source] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} {
    set cut 0
  } elseif {[regexp {^\s*END\s} $line]} {
    set cut 0
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    dict set found $layer $ohms
  }
}
close $source
foreach item [$tech getLayers] {
  if {[$item getType] ne "CUT"} continue
  set name [$item getName]
  if {![dict exists $found $name]} {
    error "no resistance for $name in $::env(KIT_TECH_LEF)"
  }
  $item setResistance [dict get $found $name]
  puts "extract: $name [dict get $found $name] ohm a cut"
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF).raw

# corner scale on every capacitance, through the file's unit
set raw [open $::env(HANDOFF_SPEF).raw]
set text [read $raw]
close $raw
if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $text line value unit]} {
  error "no C_UNIT in the extracted SPEF"
}
set scaled [format "*C_UNIT %.4g %s" [expr {$value * $::env(HANDOFF_CAPACITANCE)}] $unit]
regsub -line {^\*C_UNIT\s+.*$} $text $scaled text
set spef [open $::env(HANDOFF_SPEF) w]
puts -nonewline $spef $text
close $spef
file delete $::env(HANDOFF_SPEF).raw
puts "extract: $scaled"
