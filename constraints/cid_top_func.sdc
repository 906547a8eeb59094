source /opt/signoff/sdc.tcl

# core clock
create_clock -name cclk -period 8.573 [get_ports cclk]
set_clock_uncertainty -setup 0.258 [get_clocks cclk]
set_clock_uncertainty -hold 0.05 [get_clocks cclk]

# recovered clocks
foreach lane {0 1 2 3} {
    create_clock -name rclk$lane -period 12.003 [get_ports rclk$lane]
    set_clock_uncertainty -setup 0.361 [get_clocks rclk$lane]
    set_clock_uncertainty -hold 0.05 [get_clocks rclk$lane]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# scan_mode is static and scan_en low in functional operation, which selects every D input and reset synchronizer
set_case_analysis 0 [get_ports scan_mode]
# scan_en low, as above
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.01 [all_outputs]
set_max_fanout 8 [current_design]

# recovered clock into the core clock
foreach lane {0 1 2 3} {
    # rate_gray enters two-flop synchronizers in cclk, so the bus is bounded for delay and skew instead of a cycle
    set_max_delay 5.0 -ignore_clock_latency -from [get_clocks rclk$lane] -to [get_clocks cclk]
    # no hold relation exists between asynchronous clocks
    set_false_path -hold -from [get_clocks rclk$lane] -to [get_clocks cclk]
}

# core clock into the recovered clocks
foreach lane {0 1 2 3} {
    # aln_member enters each lane's write side through a synchronizer in rclkN, so it is bounded like the other crossings
    set_max_delay 5.0 -ignore_clock_latency -from [get_clocks cclk] -to [get_clocks rclk$lane]
    # no hold relation exists between asynchronous clocks
    set_false_path -hold -from [get_clocks cclk] -to [get_clocks rclk$lane]
}

# resets, launched at each domain's clock edge with no delay of their own
set_input_delay 0.0 -clock cclk [get_ports cclk_rst_n]
foreach lane {0 1 2 3} {
    set_input_delay 0.0 -clock rclk$lane [get_ports rclk${lane}_rst_n]
}
set resets [get_ports {cclk_rst_n rclk0_rst_n rclk1_rst_n rclk2_rst_n rclk3_rst_n}]
# every reset is asserted asynchronously and released through a synchronizer, so its port is bounded like a crossing
set_max_delay 5.0 -ignore_clock_latency -from $resets
# the release is retimed by the synchronizer, so the port has no hold relation
set_false_path -hold -from $resets

# serdes lanes
# received data counts from rclkN at the pin because the SerDes forwards the clock with the data
# the rate select counts from the mean arrival like the other outputs
foreach lane {0 1 2 3} {
    set_input_delay -clock rclk$lane -max 5.4 [get_ports sd${lane}_data*]
    set_input_delay -clock rclk$lane -min 1.0 [get_ports sd${lane}_data*]
    set lane_outside [at_mean_arrival rclk$lane]
    set_output_delay {*}$lane_outside -max 4.8 [get_ports sd${lane}_rate*]
    set_output_delay {*}$lane_outside -min 0.0 [get_ports sd${lane}_rate*]
}

# mapper, counted from the mean cclk arrival
set core_outside [at_mean_arrival cclk]
set_output_delay {*}$core_outside -max 3.4 [get_ports map*]
set_output_delay {*}$core_outside -min 0.0 [get_ports map*]

# configuration link, counted from the mean cclk arrival
set_input_delay {*}$core_outside -max 4.3 [get_ports {cfg_in_data* cfg_in_valid cfg_out_ready}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {cfg_in_data* cfg_in_valid cfg_out_ready}]
set_output_delay {*}$core_outside -max 4.3 [get_ports {cfg_in_ready cfg_out_data* cfg_out_valid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {cfg_in_ready cfg_out_data* cfg_out_valid}]

# scan chains, chains 8N to 8N+5 in rclkN and the rest in cclk, each counted from its tree's mean arrival
# chain 8N starts on the lane's falling-edge port flop, which leaves half a cycle, and the lane takes 3.0 ns of it at its pin
foreach lane {0 1 2 3} {
    set lane_outside [at_mean_arrival rclk$lane]
    for {set chain [expr {8 * $lane}]} {$chain < 8 * $lane + 6} {incr chain} {
        set chain_delay [expr {$chain == 8 * $lane ? 2.8 : 4.8}]
        set_input_delay {*}$lane_outside -max $chain_delay [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$lane_outside -min 0.0 [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$lane_outside -max 4.8 [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$lane_outside -min 0.0 [get_ports "scan_out\[$chain\]"]
    }
    for {} {$chain < 8 * $lane + 8} {incr chain} {
        set_input_delay {*}$core_outside -max 3.4 [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$core_outside -min 0.0 [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$core_outside -max 3.4 [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$core_outside -min 0.0 [get_ports "scan_out\[$chain\]"]
    }
}
set_input_delay {*}$core_outside -max 3.4 [get_ports {scan_in[32] scan_in[33] scan_in[34] scan_in[35]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[32] scan_in[33] scan_in[34] scan_in[35]}]
set_output_delay {*}$core_outside -max 3.4 [get_ports {scan_out[32] scan_out[33] scan_out[34] scan_out[35]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[32] scan_out[33] scan_out[34] scan_out[35]}]
