// Reset synchronizer, assertion at a clock edge

module sync_reset_edge (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic missed_n_q;
  logic stage1_q;
  logic stage2_q;

  // Hold a reset that came while clk was stopped until the first stage has taken it
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      missed_n_q <= 1'b0;
    end else begin
      missed_n_q <= missed_n_q || !stage1_q;
    end
  end

  // No asynchronous clear, so the reset asserts only after a clk edge
  always_ff @(posedge clk) begin
    stage1_q <= arst_n && (missed_n_q || !stage1_q);
    stage2_q <= stage1_q;
  end

  // Bypass in test so the tester controls the reset
  assign rst_n = test_mode ? arst_n : stage2_q;

endmodule
