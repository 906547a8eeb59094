module cid_rx_confirm (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       locked,
  input  logic       hold,
  input  logic       checked,
  input  logic [3:0] check_errors,
  input  logic [7:0] confirm_frames,
  input  logic [7:0] err_threshold,
  output logic       confirmed
);

  logic [7:0] good_count;
  logic       good;

  assign good = {4'd0, check_errors} <= err_threshold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      good_count <= '0;
      confirmed <= 1'b0;
    end else if (!locked || hold) begin
      good_count <= '0;
      confirmed <= 1'b0;
    end else if (checked) begin
      if (!good) begin
        good_count <= '0;
      end else if (good_count != '1) begin
        good_count <= good_count + 8'd1;
      end
      if (good && {1'b0, good_count} + 9'd1 >= {1'b0, confirm_frames}) begin
        confirmed <= 1'b1;
      end
    end
  end

endmodule
