source /opt/signoff/sdc.tcl

# clocks
create_clock -name scan_cclk -period 40.0 [get_ports cclk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_cclk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_cclk]

create_clock -name scan_rclk -period 40.0 [get_ports rclk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_rclk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_rclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# shift holds scan_mode and scan_en at 1, so the reset ports reach the flops past their synchronizers
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {cclk rclk}]
set_load 0.02 [all_outputs]
set_max_fanout 8 [current_design]

# crossings
# every chain stays in one tree, but the D-pin arcs of scan flops carry no scan_en condition, so the functional
# crossings between the trees are timed in shift too; they keep their functional bound
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks scan_rclk] -to [get_clocks scan_cclk]
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks scan_cclk] -to [get_clocks scan_rclk]
# with scan_en at 1 no flop captures its D input, so a crossing into a synchronizer's first stage is not a shift path
# and has no hold check; unchecked, hold repair put buffers of different sizes on one pointer bus's bits
set_false_path -hold -from [get_clocks scan_rclk] -to [get_clocks scan_cclk]
set_false_path -hold -from [get_clocks scan_cclk] -to [get_clocks scan_rclk]

# recovered-clock ports
# scan_mode bypasses the reset synchronizers, so each reset port drives the flops of its own tree directly and the tester
# sets it on that tree's scan clock
set rclk_mean [at_mean_arrival scan_rclk]
set rclk_inputs [get_ports {sd_data* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set rclk_outputs [get_ports {sd_rate* rate_gray* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$rclk_mean -max 16.0 $rclk_inputs
set_input_delay {*}$rclk_mean -min 0.3 $rclk_inputs

# the SRAM write port samples rclk_rst_n on the falling edge, so it gets half a cycle
set_input_delay {*}$rclk_mean -max 8.0 [get_ports rclk_rst_n]
set_input_delay {*}$rclk_mean -min 0.3 [get_ports rclk_rst_n]
set_output_delay {*}$rclk_mean -max 16.0 $rclk_outputs
set_output_delay {*}$rclk_mean -min 0.0 $rclk_outputs

# core-clock ports
set cclk_mean [at_mean_arrival scan_cclk]
set cclk_inputs [get_ports {cclk_rst_n aln_advance csr_valid csr_write csr_addr* csr_wdata* evt_ready scan_in[6] scan_in[7]}]
set cclk_outputs [get_ports {map_* aln_valid aln_sof aln_above_* aln_near_* csr_rvalid csr_rdata* evt_valid evt_id* evt_count* scan_out[6] scan_out[7]}]
set_input_delay {*}$cclk_mean -max 16.0 $cclk_inputs
set_input_delay {*}$cclk_mean -min 0.3 $cclk_inputs
set_output_delay {*}$cclk_mean -max 16.0 $cclk_outputs
set_output_delay {*}$cclk_mean -min 0.0 $cclk_outputs

# group membership also enters the write side's synchronizer, so its delay stays inside the 5.0 ns crossing bound
set_input_delay {*}$cclk_mean -max 2.5 [get_ports aln_member]
set_input_delay {*}$cclk_mean -min 0.3 [get_ports aln_member]
