source /opt/signoff/sdc.tcl

# clocks
create_clock -name cclk -period 8.573 [get_ports cclk]
set_clock_uncertainty -setup 0.258 [get_clocks cclk]
set_clock_uncertainty -hold 0.05 [get_clocks cclk]

create_clock -name rclk -period 12.003 [get_ports rclk]
set_clock_uncertainty -setup 0.361 [get_clocks rclk]
set_clock_uncertainty -hold 0.05 [get_clocks rclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# scan_mode is 0 and scan_en is 0 in functional operation, which also selects the synchronized resets
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {cclk rclk}]
set_load 0.02 [all_outputs]
set_max_fanout 8 [current_design]

# resets
# both resets are asynchronous ports that enter through synchronizers, so they are bounded, not timed to a clock
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {cclk_rst_n rclk_rst_n}]
# hold is meaningless from an asynchronous port, and the bound above stays
set_false_path -hold -from [get_ports {cclk_rst_n rclk_rst_n}]

# crossings between rclk and cclk
# every crossing is a Gray pointer, a synchronized bit or data held stable under a synchronized handshake, bounded to 5.0 ns
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks cclk]
# the same bound on the register copy and the frame-start and restart handshakes back into rclk
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks cclk] -to [get_clocks rclk]
# synchronizers take any relative phase, so hold between the two clocks is not a timing check
set_false_path -hold -from [get_clocks rclk] -to [get_clocks cclk]
# the same holds in the other direction
set_false_path -hold -from [get_clocks cclk] -to [get_clocks rclk]

# serdes interface
set_input_delay -clock rclk -max 5.4 [get_ports sd_data*]
set_input_delay -clock rclk -min 1.0 [get_ports sd_data*]
set rclk_mean [at_mean_arrival rclk]
set_output_delay {*}$rclk_mean -max 7.642 [get_ports sd_rate*]
set_output_delay {*}$rclk_mean -min 0.0 [get_ports sd_rate*]

# rate meter count
set_output_delay {*}$rclk_mean -max 9.642 [get_ports rate_gray*]
set_output_delay {*}$rclk_mean -min 0.0 [get_ports rate_gray*]

# aligner flags and advance
# the one-cycle loop from these flags through the top's aligner back to aln_advance gives the lane 1.0 ns out and 3.0 ns in
set cclk_mean [at_mean_arrival cclk]
set_output_delay {*}$cclk_mean -max 7.315 [get_ports aln_* -filter "direction == output"]
set_output_delay {*}$cclk_mean -min 0.0 [get_ports aln_* -filter "direction == output"]
set_input_delay {*}$cclk_mean -max 5.315 [get_ports aln_advance]
set_input_delay {*}$cclk_mean -min 0.5 [get_ports aln_advance]

# group membership also enters the write side's synchronizer, so the top's share stays inside the 5.0 ns crossing bound
set_input_delay {*}$cclk_mean -max 2.5 [get_ports aln_member]
set_input_delay {*}$cclk_mean -min 0.3 [get_ports aln_member]

# mapper
set_output_delay {*}$cclk_mean -max 4.315 [get_ports map_*]
set_output_delay {*}$cclk_mean -min 0.0 [get_ports map_*]

# register bus and event transfer
set_input_delay {*}$cclk_mean -max 5.315 [get_ports {csr_valid csr_write csr_addr* csr_wdata* evt_ready}]
set_input_delay {*}$cclk_mean -min 0.3 [get_ports {csr_valid csr_write csr_addr* csr_wdata* evt_ready}]
set_output_delay {*}$cclk_mean -max 5.815 [get_ports {csr_rvalid csr_rdata* evt_valid evt_id* evt_count*}]
set_output_delay {*}$cclk_mean -min 0.0 [get_ports {csr_rvalid csr_rdata* evt_valid evt_id* evt_count*}]

# scan chains, timed in their own clock in functional mode too because the scan flops' data arcs carry no enable
# chain 0 starts on the falling-edge flop of the SRAM write port, so its input has half a cycle
set_input_delay {*}$rclk_mean -max 3.0 [get_ports {scan_in[0]}]
set_input_delay {*}$rclk_mean -max 6.0 [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$rclk_mean -min 0.3 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$cclk_mean -max 4.0 [get_ports {scan_in[6] scan_in[7]}]
set_input_delay {*}$cclk_mean -min 0.3 [get_ports {scan_in[6] scan_in[7]}]
set_output_delay {*}$rclk_mean -max 6.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$rclk_mean -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$cclk_mean -max 4.0 [get_ports {scan_out[6] scan_out[7]}]
set_output_delay {*}$cclk_mean -min 0.0 [get_ports {scan_out[6] scan_out[7]}]
