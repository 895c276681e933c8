// Clocks, resets and shift phases

module clock_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       smp_clk,
  input  logic       smp_rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       test_mode,
  input  logic       scan_en,

  output logic [3:0] clk_group,
  output logic       clk_smp,
  output logic       clk_ring,
  output logic       clk_evt,

  output logic       rst_core_n,
  output logic       rst_sram_n,
  output logic       rst_smp_n,
  output logic       rst_ring_n,
  output logic       rst_evt_n,
  output logic       rst_fifo_wr_n,
  output logic       rst_fifo_rd_n
);

  localparam int EVT_GROUP = 3;
  localparam int SMP_GROUP = 3;
  localparam int RING_GROUP = 3;

  // Shift phases on the free clock
  logic [3:0] group_enable;

  shift_phase u_shift_phase (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .group_enable(group_enable));

  // Group clock gates at the root
  clock_gate u_gate0 (.clk(clk), .enable(group_enable[0]), .gclk(clk_group[0]));
  clock_gate u_gate1 (.clk(clk), .enable(group_enable[1]), .gclk(clk_group[1]));
  clock_gate u_gate2 (.clk(clk), .enable(group_enable[2]), .gclk(clk_group[2]));
  clock_gate u_gate3 (.clk(clk), .enable(group_enable[3]), .gclk(clk_group[3]));

  // Event clock divider
  logic div2_q;
  logic clk_div2;

  always_ff @(posedge clk_group[EVT_GROUP] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      div2_q <= 1'b0;
    end else begin
      div2_q <= !div2_q;
    end
  end

  clock_buf u_div2_buf (.clk_in(div2_q), .clk_out(clk_div2));

  // Test muxes onto the group clocks
  clock_mux u_mux_smp  (.clk_func(smp_clk),  .clk_test(clk_group[SMP_GROUP]),  .select_test(test_mode), .clk_out(clk_smp));
  clock_mux u_mux_ring (.clk_func(ring_clk), .clk_test(clk_group[RING_GROUP]), .select_test(test_mode), .clk_out(clk_ring));
  clock_mux u_mux_evt  (.clk_func(clk_div2), .clk_test(clk_group[EVT_GROUP]),  .select_test(test_mode), .clk_out(clk_evt));

  // Reset synchronizers of the other domains
  logic either_smp_rst_n;

  assign either_smp_rst_n = rst_n && smp_rst_n;

  sync_reset u_sync_smp  (.clk(clk_smp), .arst_n(smp_rst_n), .test_mode(test_mode), .rst_n(rst_smp_n));
  sync_reset u_sync_ring (.clk(clk_ring), .arst_n(ring_rst_n), .test_mode(test_mode), .rst_n(rst_ring_n));
  sync_reset u_sync_evt  (.clk(clk_evt), .arst_n(rst_n), .test_mode(test_mode), .rst_n(rst_evt_n));
  sync_reset u_sync_fifo_wr (.clk(clk_smp), .arst_n(either_smp_rst_n), .test_mode(test_mode), .rst_n(rst_fifo_wr_n));

  // Core resets, asserted at a clock edge
  // The core clears its registers just after the clk edge at which the SRAM enable registers see
  // rst_sram_n fall, and the enables take it at the next edge, so an access in flight completes and
  // no register outside the reset samples a request, grant or address that the reset is switching.
  // One chain serves both, so they can never resolve a metastable edge differently. A reset while
  // clk is stopped acts once clk runs.
  sync_reset_edge u_sync_core (.clk(clk_group[2]), .arst_n(rst_n), .test_mode(test_mode), .rst_n(rst_core_n));

  assign rst_sram_n = rst_core_n;

  // FIFO read side
  sync_reset_edge u_sync_fifo_rd (.clk(clk_group[2]), .arst_n(either_smp_rst_n), .test_mode(test_mode), .rst_n(rst_fifo_rd_n));

endmodule
