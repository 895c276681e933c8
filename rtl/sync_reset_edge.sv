// Reset synchronizer, assertion at a clock edge

module sync_reset_edge (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1_q;
  logic stage2_q;
  logic stage3_q;

  // Catch the reset at once, even while clk is stopped
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
    end
  end

  // Pass both edges through two stages without asynchronous clear
  always_ff @(posedge clk) begin
    stage2_q <= stage1_q;
    stage3_q <= stage2_q;
  end

  // Bypass in test so the tester controls the reset
  assign rst_n = test_mode ? arst_n : stage3_q;

endmodule
