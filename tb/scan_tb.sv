// Scan shift testbench

`timescale 1ns / 10ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam int GROUPS = 4;
  localparam int MAX_BITS = 8192;

  // Pad clock at 10 ns; the phase counter gives each group one edge in four
  logic clk = 1'b0;

  always #5 clk = !clk;

  logic rst_n = 1'b0;
  logic smp_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;
  wire  [7:0] evt_data;
  wire  [3:0] trig;
  wire        evt_clk;
  wire        evt_valid;
  wire        ring_do;

  cocoon dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp_clk    (1'b0),
    .smp_rst_n  (smp_rst_n),
    .smp_frame  (1'b0),
    .smp_valid  (1'b0),
    .smp_data   (12'd0),
    .evt_clk    (evt_clk),
    .evt_valid  (evt_valid),
    .evt_data   (evt_data),
    .trig       (trig),
    .ring_clk   (1'b0),
    .ring_rst_n (ring_rst_n),
    .ring_cs    (1'b0),
    .ring_di    (1'b0),
    .ring_do    (ring_do),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int length [CHAINS];
  bit invert [CHAINS];
  int seed = 1;
  int shifts;
  int longest;
  bit pattern [CHAINS][MAX_BITS];
  logic observed [CHAINS][MAX_BITS];

  // SRAM enables during shift
  // The wrappers must hold every array enable low while scan_en is 1, whatever the chains
  // hold. sram_watch.vh names the macros of the netlist under test.
  `include "sram_watch.vh"
  bit shifting = 1'b0;
  int enabled_edges = 0;
  always @(posedge clk) begin
    if (shifting && sram_enable !== '0) begin
      if (enabled_edges == 0) $display("scan_tb: SRAM enables %b at %0t ns in shift", sram_enable, $time);
      enabled_edges++;
    end
  end

  // Watchdog
  initial begin
    #50ms;
    $display("scan_tb: FAIL, watchdog expired");
    $finish;
  end

  initial begin
    int group;
    int index;
    int failures;
    int mismatches;
    int first;
    int value;

    // Chain lengths from the chain file
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("scan_tb: FAIL, no +length%0d", chain);
        $finish;
      end
      length[chain] = value;
      if (value > longest) longest = value;
      value = 0;
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), value));
      invert[chain] = value[0];
    end
    void'($value$plusargs("seed=%d", seed));
    shifts = 2 * longest + 4;
    if (shifts > MAX_BITS) begin
      $display("scan_tb: FAIL, %0d shifts exceed the bench's %0d", shifts, MAX_BITS);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < shifts; bit_index++) begin
        pattern[chain][bit_index] = $random(seed);
      end
    end
    $display("scan_tb: chain lengths %0d %0d %0d %0d %0d %0d %0d %0d, %0d shifts a chain",
             length[0], length[1], length[2], length[3], length[4], length[5], length[6], length[7], shifts);

    // Reset in test mode, where the tester drives every reset directly
    repeat (3) @(posedge clk);
    #2;
    rst_n = 1'b1;
    smp_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // Enter shift between edges: the next edge goes to group 0
    @(negedge clk);
    scan_en = 1'b1;
    shifting = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      observed[chain][0] = scan_out[chain];
      scan_in[chain] = pattern[chain][0];
    end

    // Change a group's inputs and sample its outputs 15 ns before its edge, 25 ns after its last one
    // Group g shifts on pad edge 1 + g + 4j, so edge r + 2 belongs to group (r + 1) mod 4.
    for (int edge_count = 1; edge_count <= 4 * shifts - 2; edge_count++) begin
      @(negedge clk);
      group = (edge_count + 1) % GROUPS;
      index = (edge_count + 1 - group) / GROUPS;
      if (index >= 1 && index < shifts) begin
        for (int chain = 2 * group; chain < 2 * group + 2; chain++) begin
          observed[chain][index] = scan_out[chain];
          scan_in[chain] = pattern[chain][index];
        end
      end
      if (edge_count % 2000 == 0) begin
        $display("scan_tb: %0d pad cycles, %0d shifts", edge_count, index);
        $fflush();
      end
    end

    shifting = 1'b0;

    // Each bit leaves a chain exactly its length in shifts after it entered, inverted once for
    // every flop that shifts from Q_N
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches = 0;
      first = -1;
      for (int bit_index = length[chain]; bit_index < shifts; bit_index++) begin
        if (observed[chain][bit_index] !== (pattern[chain][bit_index - length[chain]] ^ invert[chain])) begin
          if (first < 0) first = bit_index;
          mismatches++;
        end
      end
      $display("scan_tb: chain %0d length %0d, %0d bits compared, %0d mismatches%s", chain, length[chain],
               shifts - length[chain], mismatches,
               first < 0 ? "" : $sformatf(", first at shift %0d (out %b, expected %b)", first, observed[chain][first],
                                          pattern[chain][first - length[chain]] ^ invert[chain]));
      if (mismatches != 0) failures++;
    end
    if (enabled_edges == 0) begin
      $display("scan_tb: SRAM enables low on every edge of the shift, %0d SRAMs", SRAMS);
    end else begin
      $display("scan_tb: SRAM enables high on %0d edges of the shift", enabled_edges);
    end
    if (failures == 0 && enabled_edges == 0) begin
      $display("scan_tb: PASS");
    end else begin
      $display("scan_tb: FAIL, %0d chains do not flush, SRAM enables high on %0d edges", failures, enabled_edges);
    end
    $finish;
  end

endmodule
