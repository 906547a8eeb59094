source flow/lane/settings.tcl

set eco_input $build/8_route.odb
set eco_input_def $build/8_route.def
set eco_output $build/9_eco.odb
set eco_folder $build/eco
set eco_report $build/eco_changes.txt
set eco_sdc {func constraints/cid_lane_func.sdc shift constraints/cid_lane_shift.sdc}

# margins on sign-off's own timing
set eco_setup_margin 0.05
set eco_hold_margin 0.1
set eco_slew_margin 10
set eco_cap_margin 10
set eco_antenna_margin $antenna_margin

# routing as in the flow
set eco_adjustments $route_adjustments
set eco_drc $build/9_eco_drc.rpt
set eco_route_args [list -output_drc $eco_drc -verbose 1]

source flow/eco.tcl
