source flow/handoff/views.tcl

# one corner a session, or the fast view takes the slow clock-to-output
set corner $::env(CORNER)
set out $::env(HANDOFF_OUT)
read_views $corner
read_db $::env(HANDOFF_DB)
read_parasitics $corner
set ::clock_tree_built 1

# the chip's timing counts its own drivers, so the view is written without the port driving cells
set source [open constraints/cid_top_func.sdc]
set constraints [lsearch -all -inline -not -regexp [split [read $source] "\n"] {^\s*set_driving_cell}]
close $source
set copy [open $::env(HANDOFF_WORK)/cid_top_abstract_$corner.sdc w]
puts $copy [join $constraints "\n"]
close $copy
read_sdc $::env(HANDOFF_WORK)/cid_top_abstract_$corner.sdc
set_propagated_clock [all_clocks]
read_parasitics $corner

write_timing_model -library_name cid_top_$corner $out/cid_top_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/cid_top.lef
}
