# release 2.1: the copy's acknowledgement waits one rclk cycle in a spare flop of island i04, 78 um from
# cfg_seen_q; the flop takes cfg_ack_q's place behind cfg_seen_q in function and in scan chain 5
set metal_eco_spares {spare_i04_dff_0}
set metal_eco_new_nets {u_regs_copy.cfg_ack_wait_q}

# instance, pin and the net it joins
set metal_eco_connections {
  spare_i04_dff_0 D u_regs_copy.cfg_seen_q
  spare_i04_dff_0 SCD u_regs_copy.cfg_seen_q
  spare_i04_dff_0 CLK clknet_leaf_18_rclk
  spare_i04_dff_0 RESET_B net1595
  spare_i04_dff_0 SCE net690
  spare_i04_dff_0 Q u_regs_copy.cfg_ack_wait_q
  u_regs_copy.cfg_ack_q$_DFF_PP0_ D u_regs_copy.cfg_ack_wait_q
  u_regs_copy.cfg_ack_q$_DFF_PP0_ SCD u_regs_copy.cfg_ack_wait_q
}

# what each joined net must be: an ungated rising-edge leaf of the clock, the reset of the domain's synchronizer
# after the scan_mode bypass, or a scan enable of true polarity
set metal_eco_roles {
  clknet_leaf_18_rclk {clock rclk}
  net1595 {reset scan_mode u_rclk_reset.stage2*}
  net690 {enable scan_en}
}

# island diodes on new gate nets, none needed while every new wire stays under 200 um
set metal_eco_diodes {}

# the spare flop follows this chain flop
set metal_eco_chain_after {u_regs_copy.cfg_seen_q$_DFF_PP0_}

# the flops whose clock arrival the change report compares with the spare's
set metal_eco_neighbours {u_regs_copy.cfg_seen_q$_DFF_PP0_ u_regs_copy.cfg_ack_q$_DFF_PP0_}

set metal_eco_fanout 8
set metal_eco_gates {sg13g2_lgcp_1 sg13g2_slgcp_1}
