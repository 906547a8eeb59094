[[mode]]
name = "func"
sdc = ["constraints/cid_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cid_lane_shift.sdc"]

[[timing.port]]
name = "aln_member"
input_ns = [0.3, 2.5]

[[timing.port]]
name = "sd_data*"
modes = ["func"]
input_ns = [1.0, 5.4]
against = "pin"

[[timing.port]]
name = "aln_advance"
modes = ["func"]
input_ns = [0.5, 5.315]

[[timing.port]]
name = "aln_*"
modes = ["func"]
output_ns = [0.0, 7.315]

[[timing.port]]
name = "map_*"
modes = ["func"]
output_ns = [0.0, 4.315]

[[timing.port]]
name = "csr_*"
modes = ["func"]
input_ns = [0.3, 5.315]
output_ns = [0.0, 5.815]

[[timing.port]]
name = "evt_*"
modes = ["func"]
input_ns = [0.3, 5.315]
output_ns = [0.0, 5.815]

[[timing.port]]
name = "sd_rate*"
modes = ["func"]
output_ns = [0.0, 7.642]

[[timing.port]]
name = "rate_gray*"
modes = ["func"]
output_ns = [0.0, 9.642]

[[timing.port]]
name = "scan_in[0]"
modes = ["func"]
input_ns = [0.3, 3.0]

[[timing.port]]
name = "scan_in[6]"
modes = ["func"]
input_ns = [0.3, 4.0]

[[timing.port]]
name = "scan_in[7]"
modes = ["func"]
input_ns = [0.3, 4.0]

[[timing.port]]
name = "scan_out[6]"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out[7]"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.3, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "rclk_rst_n"
modes = ["shift"]
input_ns = [0.3, 8.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.3, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "cclk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "rclk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# power over the workload's busy window, once the lane is in service
[power]
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"

[[crossing]]
scheme = "synchroniser"
from = ["aln_member"]
to = ["u_write.u_member_sync.stage1"]
reason = "group membership from the top's aligner, synchronized into the write side to disable its overflow restart"

[[crossing]]
scheme = "synchroniser"
from = ["u_write.wr_gray_q", "u_read.rd_gray_q"]
reason = "Gray write and read pointers of the elastic buffer"

[[crossing]]
scheme = "synchroniser"
from = ["u_write.flush_q", "u_write.live_q", "u_write.ack_q", "u_read.request_q", "u_write.fs_req_q", "u_read.fs_seen_q"]
reason = "buffer restart and frame-start handshakes, one flag each way"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_req_q", "u_regs_copy.cfg_ack_q", "u_regs_copy.status_req_q", "u_regs.status_ack_q", "u_regs.cfg_up_q", "u_regs_copy.cfg_echo_q"]
reason = "register copy into rclk and status snapshot back into cclk, request and acknowledge, and the copy's up flag and its echo"

[[crossing]]
scheme = "synchroniser"
from = ["u_events.xfer_req_q", "u_event_port.xfer_ack_q", "u_event_port.arm_q[0]"]
reason = "event transfer handshake and the core side's run flag"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_addr_q", "u_regs.cfg_data_q", "u_regs.cfg_done_q"]
reason = "register copy words, held while the synchronized request is pending"

[[crossing]]
scheme = "qualified"
from = ["u_regs_copy.snapshot_q"]
reason = "status snapshot, held while the synchronized request is pending"

[[crossing]]
scheme = "qualified"
from = ["u_write.fs_addr_q"]
reason = "frame-start address, held while the synchronized frame-start request is pending"

[[crossing]]
scheme = "qualified"
from = ["u_events.xfer_id_q", "u_events.xfer_count_q"]
reason = "event id and count, held while the synchronized transfer request is pending"

[[crossing]]
scheme = "reset"
from = ["cclk_rst_n", "rclk_rst_n"]
modes = ["func"]
reason = "each reset port enters through its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["cclk_rst_n", "rclk_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers so that the reset ports drive the flops directly in test"

[[allow]]
what = "unread_input"
names = ["csr_wdata[30]", "csr_wdata[31]"]
reason = "no lane register has a field above bit 29; the register bus is 32 bits wide for the top's own registers"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
