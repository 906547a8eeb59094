source flow/lane/settings.tcl

# one corner a session, or the fast view takes the slow clock-to-output
set corner $::env(CORNER)
read_views [string toupper $corner]
read_db $build/9_eco.odb
set ::clock_tree_built 1

# the top's timing counts its own drivers, so the view is written without the port driving cells
set source [open constraints/cid_lane_func.sdc]
set constraints [lsearch -all -inline -not -regexp [split [read $source] "\n"] {^\s*set_driving_cell}]
close $source
set copy [open $build/abstract_$corner.sdc w]
puts $copy [join $constraints "\n"]
close $copy
read_sdc $build/abstract_$corner.sdc
set_propagated_clock [all_clocks]
# sign-off's extraction of the final layout at this corner, the parasitics that the hand-off gives with the view
read_spef $build/cid_lane_$corner.spef

write_timing_model -library_name cid_lane_$corner $build/cid_lane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/cid_lane.lef

  # the top places lanes 2 and 3 mirrored, which the abstract must allow
  set lef [open $build/cid_lane.lef]
  set text [read $lef]
  close $lef
  regsub {(\n\s*SIZE [^\n]*;)} $text "\\1\n  SYMMETRY X Y ;" text
  set lef [open $build/cid_lane.lef w]
  puts -nonewline $lef $text
  close $lef
}
