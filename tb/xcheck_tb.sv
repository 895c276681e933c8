// Unknown control outputs after reset, on a netlist

`timescale 1ns / 1ps

module xcheck_tb;

  // Minimum low times of the resets
  localparam real CORE_RESET_NS = 400.0;
  localparam real SAMPLE_RESET_NS = 261.0;
  localparam real RING_RESET_NS = 200.0;

  // Check window, from the last release on
  localparam real CHECK_NS = 3000.0;

  localparam int PROBES = 256;

  // Pads
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        smp_clk = 1'b0;
  logic        smp_rst_n = 1'b0;
  logic        smp_frame = 1'b0;
  logic        smp_valid = 1'b0;
  logic [11:0] smp_data = 12'd0;
  wire         evt_clk;
  wire         evt_valid;
  wire  [7:0]  evt_data;
  wire  [3:0]  trig;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_cs = 1'b0;
  logic        ring_di = 1'b0;
  wire         ring_do;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  wire  [7:0]  scan_out;

  cocoon dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp_clk    (smp_clk),
    .smp_rst_n  (smp_rst_n),
    .smp_frame  (smp_frame),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .evt_clk    (evt_clk),
    .evt_valid  (evt_valid),
    .evt_data   (evt_data),
    .trig       (trig),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_cs    (ring_cs),
    .ring_di    (ring_di),
    .ring_do    (ring_do),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Clocks at their functional periods
  always #(8.51 / 2.0) clk = ~clk;
  always #(130.2 / 2.0) smp_clk = ~smp_clk;
  always #(100.0 / 2.0) ring_clk = ~ring_clk;

  // Unknown values seen per probe
  int unknown_probes = 0;
  int checked_probes = 0;
  int samples = 0;
  bit reported [0:PROBES-1];
  bit checking = 1'b0;

  task automatic probe(input int index, input string name, input logic value);
    if (index >= checked_probes) checked_probes = index + 1;
    if ($isunknown(value) && !reported[index]) begin
      reported[index] = 1'b1;
      unknown_probes++;
      $display("[%0t] unknown: %s = %b", $time, name, value);
    end
  endtask

  task automatic check_ports;
    probe(0, "evt_valid", evt_valid);
    probe(1, "evt_clk", evt_clk);
    probe(2, "ring_do", ring_do);
    for (int n = 0; n < 4; n++) probe(3 + n, $sformatf("trig[%0d]", n), trig[n]);
    for (int n = 0; n < 8; n++) probe(7 + n, $sformatf("scan_out[%0d]", n), scan_out[n]);
  endtask

  // SRAM enable pins of every macro, found in the netlist by the script
  `include "xcheck_macros.svh"

  // Sample 2 ns after each rising clk edge, clear of the edge itself
  always @(posedge clk) begin
    #(2.0);
    if (checking) begin
      samples++;
      check_ports();
      check_macros();
    end
  end

  initial begin
    for (int n = 0; n < PROBES; n++) reported[n] = 1'b0;
    $display("xcheck: resets low from 0 ns, released after %0.0f, %0.0f and %0.0f ns",
             CORE_RESET_NS, SAMPLE_RESET_NS, RING_RESET_NS);

    // Release each reset after its minimum low time
    fork
      #(CORE_RESET_NS) rst_n = 1'b1;
      #(SAMPLE_RESET_NS) smp_rst_n = 1'b1;
      #(RING_RESET_NS) ring_rst_n = 1'b1;
    join
    $display("[%0t] resets released", $time);

    // Check every control output through the window
    $display("[%0t] checking %0d ns", $time, longint'(CHECK_NS));
    checking = 1'b1;
    #(CHECK_NS);
    checking = 1'b0;
    $display("[%0t] %0d probes, %0d samples, %0d unknown", $time, checked_probes, samples, unknown_probes);
    if (samples > 0 && checked_probes > 15 && unknown_probes == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  end

endmodule
