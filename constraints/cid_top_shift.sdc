source /opt/signoff/sdc.tcl

# scan clocks
# the test controller drives one 25 MHz scan clock into every clock port, and each tree keeps a clock of its own so that the crossings stay bounded
create_clock -name scan_cclk -period 40.0 [get_ports cclk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_cclk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_cclk]
foreach lane {0 1 2 3} {
    # one scan clock for each recovered-clock tree, as above
    create_clock -name scan_rclk$lane -period 40.0 [get_ports rclk$lane]
    set_clock_uncertainty -setup 1.2 [get_clocks scan_rclk$lane]
    set_clock_uncertainty -hold 0.05 [get_clocks scan_rclk$lane]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# scan_mode is static in test, and it bypasses the reset synchronizers
set_case_analysis 1 [get_ports scan_mode]
# scan_en is high through shift, which selects the scan inputs and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]
set_max_fanout 8 [current_design]

# recovered-clock trees into the core-clock tree
foreach lane {0 1 2 3} {
    # the D-pin arcs of scan flops carry no scan_en condition, so the functional crossings keep their bound in shift
    set_max_delay 5.0 -ignore_clock_latency -from [get_clocks scan_rclk$lane] -to [get_clocks scan_cclk]
    # the synchronizer's first stage is not a shift path, so the crossing has no hold check
    set_false_path -hold -from [get_clocks scan_rclk$lane] -to [get_clocks scan_cclk]
}

# core-clock tree into the recovered-clock trees
foreach lane {0 1 2 3} {
    # aln_member keeps its functional crossing bound in shift, as above
    set_max_delay 5.0 -ignore_clock_latency -from [get_clocks scan_cclk] -to [get_clocks scan_rclk$lane]
    # the synchronizer's first stage is not a shift path, so the crossing has no hold check
    set_false_path -hold -from [get_clocks scan_cclk] -to [get_clocks scan_rclk$lane]
}

# resets
# scan_mode bypasses the reset synchronizers, so each reset port drives its tree's flops directly and is timed as an input of that tree
set core_outside [at_mean_arrival scan_cclk]
set_input_delay {*}$core_outside -max 8.0 [get_ports cclk_rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports cclk_rst_n]
foreach lane {0 1 2 3} {
    set lane_outside [at_mean_arrival scan_rclk$lane]
    set_input_delay {*}$lane_outside -max 8.0 [get_ports rclk${lane}_rst_n]
    set_input_delay {*}$lane_outside -min 0.0 [get_ports rclk${lane}_rst_n]
}

# functional ports, with the functional budgets on the scan clocks, all from the mean arrival of their tree
foreach lane {0 1 2 3} {
    set lane_outside [at_mean_arrival scan_rclk$lane]
    set_input_delay {*}$lane_outside -max 5.4 [get_ports sd${lane}_data*]
    set_input_delay {*}$lane_outside -min 1.0 [get_ports sd${lane}_data*]
    set_output_delay {*}$lane_outside -max 4.8 [get_ports sd${lane}_rate*]
    set_output_delay {*}$lane_outside -min 0.0 [get_ports sd${lane}_rate*]
}
set_output_delay {*}$core_outside -max 3.4 [get_ports map*]
set_output_delay {*}$core_outside -min 0.0 [get_ports map*]
set_input_delay {*}$core_outside -max 4.3 [get_ports {cfg_in_data* cfg_in_valid cfg_out_ready}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {cfg_in_data* cfg_in_valid cfg_out_ready}]
set_output_delay {*}$core_outside -max 4.3 [get_ports {cfg_in_ready cfg_out_data* cfg_out_valid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {cfg_in_ready cfg_out_data* cfg_out_valid}]

# scan chains, chains 8N to 8N+5 in rclkN and the rest in cclk, each counted from its tree's mean arrival
foreach lane {0 1 2 3} {
    set lane_outside [at_mean_arrival scan_rclk$lane]
    for {set chain [expr {8 * $lane}]} {$chain < 8 * $lane + 6} {incr chain} {
        set_input_delay {*}$lane_outside -max 16.0 [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$lane_outside -min 0.0 [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$lane_outside -max 16.0 [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$lane_outside -min 0.0 [get_ports "scan_out\[$chain\]"]
    }
    for {} {$chain < 8 * $lane + 8} {incr chain} {
        set_input_delay {*}$core_outside -max 16.0 [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$core_outside -min 0.0 [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$core_outside -max 16.0 [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$core_outside -min 0.0 [get_ports "scan_out\[$chain\]"]
    }
}
set_input_delay {*}$core_outside -max 16.0 [get_ports {scan_in[32] scan_in[33] scan_in[34] scan_in[35]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[32] scan_in[33] scan_in[34] scan_in[35]}]
set_output_delay {*}$core_outside -max 16.0 [get_ports {scan_out[32] scan_out[33] scan_out[34] scan_out[35]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[32] scan_out[33] scan_out[34] scan_out[35]}]
