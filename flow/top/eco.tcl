source flow/top/settings.tcl

set eco_input $build/9_route.odb
set eco_input_def $build/9_route.def
set eco_output $build/10_eco.odb
set eco_folder $build/eco
set eco_report $build/eco_changes.txt
set eco_sdc {func constraints/cid_top_func.sdc shift constraints/cid_top_shift.sdc}

# margins on sign-off's own timing
set eco_setup_margin 0.05
set eco_hold_margin 0.1
set eco_slew_margin 10
set eco_cap_margin 10
set eco_antenna_margin 30

# routing as in the flow, TopMetal2 left to the chip
set eco_adjustments $layer_adjustments
set eco_drc $build/reports/10_eco_drc.rpt
set eco_route_args [list -bottom_routing_layer Metal2 -top_routing_layer [lindex [split $signal_layers -] 1] \
  -output_drc $eco_drc -droute_end_iter 64 -verbose 1]

source flow/eco.tcl
