// Cocoon-SSP top-level testbench

`timescale 1ns / 1ps

module cocoon_tb;

  // Operation codes of the case files
  localparam int OP_CFG = 1;
  localparam int OP_ACCESS = 2;
  localparam int OP_BIST_SELECT = 3;
  localparam int OP_CHECK_STATUS = 4;
  localparam int OP_POLL = 5;
  localparam int OP_CHECK_MEM = 6;
  localparam int OP_STREAM = 7;
  localparam int OP_WAIT_WORD = 8;
  localparam int OP_WAIT_IDLE = 9;
  localparam int OP_RESET = 10;
  localparam int OP_WAIT_NS = 11;
  localparam int OP_WAIT_EVENTS = 12;
  localparam int OP_OFFSET = 13;
  localparam int OP_MARK = 14;
  localparam int OP_SHIFT = 15;
  localparam int OP_LATENCY = 16;
  localparam int OP_CHECK_BIST = 17;
  localparam int OP_RING_PERIOD = 18;
  localparam int OP_END = 19;
  localparam int OP_DROPPED = 20;
  localparam int OP_MONITOR = 21;
  localparam int OP_CHECK_CFG = 22;
  localparam int OP_SEEN = 23;
  localparam int OP_LIMIT = 24;
  localparam int OP_WATCHDOG = 25;
  localparam int OP_RING_GAP = 26;
  localparam int OP_SMP_PERIOD = 27;
  localparam int OP_KEEP_CFG = 32;
  localparam int OP_CHECK_CORE = 33;
  localparam int OP_CHECK_RUN_STATUS = 34;
  localparam int OP_TRIAL = 35;
  localparam int OP_RING_JITTER = 36;
  localparam int OP_UPDATE_PHASE = 40;
  localparam int OP_COMMAND_TRIAL = 41;
  localparam int OP_KEEP_STATUS = 42;
  localparam int OP_CHECK_COMMAND = 43;
  localparam int OP_CUT = 48;
  localparam int OP_CHECK_COV = 49;
  localparam int OP_REFINE_TRIAL = 44;
  localparam int OP_CLOSE_AT = 45;
  localparam int OP_REFINE_WORD = 46;
  localparam int OP_REFINE_CHECK = 47;

  localparam int STATUS_BITS = 32;
  localparam int CFG_BITS = 171;
  localparam int MEM_BITS = 80;
  localparam int MEMS = 14;
  localparam int PATH_MAX = STATUS_BITS + CFG_BITS + 1 + MEM_BITS + MEMS * 5;

  localparam int MAX_OPS = 65536;
  localparam int MAX_EVENTS = 4096;
  localparam int MAX_SPIKES = 4096;
  localparam int MAX_WAVES = 16;
  localparam int WORD_TIMES = 8192;

  // Pads
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        smp_clk = 1'b0;
  logic        smp_rst_n = 1'b1;
  logic        smp_frame = 1'b0;
  logic        smp_valid = 1'b0;
  logic [11:0] smp_data = 12'd0;
  wire         evt_clk;
  wire         evt_valid;
  wire  [7:0]  evt_data;
  wire  [3:0]  trig;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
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

  // Run settings
  string test_name = "";
  string case_dir = "";
  int    seed = 1;
  bit    verbose = 1'b0;
  int    ring_gap = 0;
  real   clk_ns = 8.51;
  real   smp_ns = 130.2;
  real   ring_ns = 100.0;
  real   ring_stretch_ns = 0.0;
  real   func_clk_ns = 8.51;
  bit    clk_run = 1'b1;
  bit    smp_run = 1'b1;
  bit    ring_run = 1'b1;
  int    errors = 0;
  bit    finished = 1'b0;
  real   watchdog_ns = 60.0e6;

  // Case files
  logic [255:0] ops [0:MAX_OPS-1];
  logic [63:0]  expected [0:MAX_EVENTS-1];
  logic [31:0]  spikes [0:MAX_SPIKES-1];
  logic [11:0]  waves [0:MAX_WAVES*128-1];
  logic [31:0]  noise [0:64];
  int           expected_count = 0;
  int           spike_count = 0;

  // Clocks
  initial begin
    #1.3;
    forever begin
      if (clk_run) clk = ~clk;
      #(clk_ns / 2.0);
    end
  end

  initial begin
    #17.9;
    forever begin
      if (smp_run) smp_clk = ~smp_clk;
      else smp_clk = 1'b0;
      #(smp_ns / 2.0);
    end
  end

  initial begin
    #41.7;
    forever begin
      if (ring_run) ring_clk = ~ring_clk;
      else ring_clk = 1'b0;
      #(ring_ns / 2.0);
      if (!ring_clk && ring_stretch_ns > 0.0) begin
        #(ring_stretch_ns);
        ring_stretch_ns = 0.0;
      end
    end
  end

  // Assert the resets with a falling edge before the first clock edge
  // A flop with an asynchronous reset sees only the edge in simulation, so a flop whose clock is
  // stopped in reset would keep its random start state if the reset started low.
  initial begin
    #0.5;
    rst_n = 1'b0;
    smp_rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end

  task automatic fail(input string message);
    errors++;
    $display("[%0t] ERROR %s", $time, message);
  endtask

  // Sample stream
  int       frames_queued = 0;
  int       stream_frame = 0;
  int       stream_channel = 0;
  longint   words_sent = 0;
  real      drive_offset_ns = 20.0;
  logic [31:0] prng = 32'h1;
  int       spike_next = 0;
  int       active_wave [0:63];
  int       active_start [0:63];
  real      word_time [0:WORD_TIMES-1];
  int       frame_cut [int];

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [11:0] sample_word(input int frame, input int channel);
    int group;
    int element;
    int level;
    int value;
    group = channel / 4;
    element = channel % 4;
    prng = xorshift(prng);
    level = int'(prng[7:0]) + int'(prng[15:8]) + int'(prng[23:16]) + int'(prng[31:24]) - 510;
    value = (level * int'(noise[group + 1][7:0])) >>> 8;
    if (active_wave[group] >= 0 && frame - active_start[group] < 32) begin
      value = value + int'($signed(waves[active_wave[group] * 128 + (frame - active_start[group]) * 4 + element]));
    end
    if (value > 2047) value = 2047;
    if (value < -2048) value = -2048;
    return value[11:0];
  endfunction

  task automatic start_frame_spikes(input int frame);
    while (spike_next < spike_count && int'(spikes[spike_next][31:12]) == frame) begin
      active_wave[spikes[spike_next][11:6]] = int'(spikes[spike_next][5:0]);
      active_start[spikes[spike_next][11:6]] = frame;
      spike_next++;
    end
  endtask

  initial begin
    for (int g = 0; g < 64; g++) begin
      active_wave[g] = -1;
      active_start[g] = 0;
    end
    for (int i = 0; i < WORD_TIMES; i++) word_time[i] = 0.0;
    forever begin
      @(posedge smp_clk);
      if (drive_offset_ns > 0.0) #(drive_offset_ns);

      // Cut the frame short, so the word of the cut channel starts the next frame
      if (frame_cut.exists(stream_frame) && frame_cut[stream_frame] == stream_channel) begin
        $display("[%0t] frame %0d cut at channel %0d", $time, stream_frame, stream_channel);
        stream_channel = 0;
        stream_frame++;
      end
      if (stream_channel != 0 || frames_queued > 0) begin
        if (stream_channel == 0) begin
          frames_queued--;
          start_frame_spikes(stream_frame);
        end
        smp_valid = 1'b1;
        smp_frame = (stream_channel == 0);
        smp_data = sample_word(stream_frame, stream_channel);
        word_time[words_sent % WORD_TIMES] = $realtime;
        words_sent++;
        stream_channel++;
        if (stream_channel == 256) begin
          stream_channel = 0;
          stream_frame++;
        end
      end else begin
        smp_valid = 1'b0;
        smp_frame = 1'b0;
        smp_data = 12'd0;
      end
    end
  end

  // Event monitor
  bit     monitor_on = 1'b0;
  int     seen = 0;
  int     latency_max = -1;
  int     latency_count = 0;
  int     latency_limit = 256;
  real    trig_rise = 0.0;
  logic [3:0] trig_last = 4'd0;

  always @(trig) begin
    if (trig_last == 4'd0 && trig != 4'd0) trig_rise = $realtime;
    trig_last = trig;
  end

  always @(negedge evt_clk) begin
    if (monitor_on) begin
      if ($isunknown({evt_valid, evt_data, trig})) begin
        fail("event port unknown");
      end else if (!evt_valid) begin
        if (trig != 4'd0) fail($sformatf("trig %b without an event", trig));
      end else begin
        check_event(evt_data, trig);
      end
    end
  end

  task automatic check_event(input logic [7:0] code, input logic [3:0] fired);
    logic [63:0] entry;
    longint      word;
    real         elapsed;
    int          cycles;
    if (seen >= expected_count) begin
      fail($sformatf("unexpected event %02h trig %b", code, fired));
      seen++;
      return;
    end
    entry = expected[seen];

    // Pass over events that a reset may have dropped
    while (entry[18] && code !== entry[7:0] && seen + 1 < expected_count) begin
      $display("[%0t] event %0d (%02h, word %0d) was dropped by its reset", $time, seen, entry[7:0], entry[63:32]);
      events_dropped++;
      seen++;
      entry = expected[seen];
    end
    word = longint'(entry[63:32]);
    if (code !== entry[7:0]) begin
      fail($sformatf("event %0d: code %02h, expected %02h", seen, code, entry[7:0]));
    end
    if (fired !== entry[11:8] && !(entry[16] && fired === entry[15:12])) begin
      fail($sformatf("event %0d (%02h): trig %b, expected %b", seen, code, fired, entry[11:8]));
    end
    if (words_sent <= word) begin
      fail($sformatf("event %0d (%02h) before its last word %0d was sent", seen, code, word));
    end else begin
      elapsed = $realtime - word_time[word % WORD_TIMES];
      cycles = int'($ceil(elapsed / func_clk_ns - 1.0e-6));
      if (cycles > latency_limit) begin
        fail($sformatf("event %0d (%02h) came %0d cycles after its last word", seen, code, cycles));
      end
      if (entry[17]) begin
        cycles = int'($ceil((trig_rise - word_time[word % WORD_TIMES]) / func_clk_ns - 1.0e-6));
        $display("[%0t] latency of event %0d (%02h): %0d cycles", $time, seen, code, cycles);
        latency_count++;
        if (cycles > latency_max) latency_max = cycles;
      end
    end
    seen++;
  endtask

  // Control ring
  bit          sib_mem = 1'b0;
  logic [13:0] sib_bist = 14'd0;
  logic [13:0] next_sib_bist = 14'd0;
  logic [13:0] bist_enable = 14'd0;
  logic [CFG_BITS-1:0] cfg = '0;
  logic [31:0] status = 32'd0;
  logic [CFG_BITS-1:0] cfg_back = '0;
  logic [63:0] mem_back = 64'd0;
  logic [13:0] bist_done = 14'd0;
  logic [13:0] bist_fail = 14'd0;
  logic [13:0] bist_busy = 14'd0;
  logic [13:0] bist_enable_back = 14'd0;
  int          accesses = 0;
  int          retries = 0;

  // One access; an operation is dropped when the STATUS shifted out first shows mem_busy
  task automatic ring_access(input bit next_mem, input logic [1:0] op, input logic [3:0] mem,
                             input logic [8:0] addr, input logic [63:0] data, input bit immediate,
                             output bit deferred);
    logic [PATH_MAX-1:0] path_in;
    logic [PATH_MAX-1:0] path_out;
    int length;
    int position;
    int mem_at;
    int bist_at [0:13];
    real drive;

    // Lay out the active path
    path_in = '0;
    path_out = '0;
    deferred = 1'b0;
    path_in[STATUS_BITS +: CFG_BITS] = cfg;
    position = STATUS_BITS + CFG_BITS;
    path_in[position] = next_mem;
    position++;
    mem_at = -1;
    if (sib_mem) begin
      mem_at = position;
      path_in[position +: 2] = op;
      path_in[position + 2 +: 4] = mem;
      path_in[position + 6 +: 9] = addr;
      path_in[position + 16 +: 64] = data;
      position += MEM_BITS;
    end else if (op != 2'd0) begin
      fail("memory access requested while the memory segment is not selected");
    end
    for (int n = 0; n < MEMS; n++) begin
      path_in[position] = next_sib_bist[n];
      position++;
      bist_at[n] = -1;
      if (sib_bist[n]) begin
        bist_at[n] = position;
        path_in[position] = bist_enable[n];
        position += 4;
      end
    end
    length = position;

    // Capture, shift, update
    drive = ring_ns * 0.2;
    if (!immediate) begin
      repeat (1 + ring_gap) @(posedge ring_clk);
      #(drive);
    end
    ring_cs = 1'b1;
    @(posedge ring_clk);
    for (int k = 0; k < length; k++) begin
      #(drive);
      path_out[k] = ring_do;
      if (k == 8 && ring_do !== 1'b0 && op != 2'd0) begin
        path_in[mem_at +: 2] = 2'd0;
        deferred = 1'b1;
      end
      ring_di = path_in[k];
      @(posedge ring_clk);
    end
    #(drive);
    ring_cs = 1'b0;
    ring_di = 1'b0;
    @(posedge ring_clk);

    // Keep what was captured
    status = path_out[31:0];
    cfg_back = path_out[STATUS_BITS +: CFG_BITS];
    if (mem_at >= 0) mem_back = path_out[mem_at + 16 +: 64];
    for (int n = 0; n < MEMS; n++) begin
      if (bist_at[n] >= 0) begin
        bist_enable_back[n] = path_out[bist_at[n]];
        bist_done[n] = path_out[bist_at[n] + 1];
        bist_fail[n] = path_out[bist_at[n] + 2];
        bist_busy[n] = path_out[bist_at[n] + 3];
      end else begin
        bist_enable_back[n] = 1'b0;
        bist_done[n] = 1'b0;
        bist_fail[n] = 1'b0;
        bist_busy[n] = 1'b0;
      end
    end
    for (int k = 0; k < length; k++) begin
      if ($isunknown(path_out[k])) begin
        fail($sformatf("ring_do unknown at bit %0d of an access", k));
        break;
      end
    end
    sib_mem = next_mem;
    sib_bist = next_sib_bist;
    accesses++;
    if (verbose) $display("[%0t] access %0d: length %0d op %0d mem %0d addr %03h%s status %08h data %016h",
                          $time, accesses, length, op, mem, addr, deferred ? " (dropped)" : "", status, mem_back);
  endtask

  // Repeat an access until its operation went out and, for a read result, mem_busy was 0
  task automatic ring_operation(input bit next_mem, input logic [1:0] op, input logic [3:0] mem,
                                input logic [8:0] addr, input logic [63:0] data, input bit result);
    bit deferred;
    int tries;
    tries = 0;
    do begin
      ring_access(next_mem, op, mem, addr, data, 1'b0, deferred);
      tries++;
      if (deferred) retries++;
    end while ((deferred || (result && status[8])) && tries < 20);
    if (deferred || (result && status[8])) fail("mem_busy stayed 1 for 20 accesses");
  endtask

  // Sessions for the BIST power check
  function automatic bit one_session(input logic [13:0] busy);
    logic [13:0] sessions [0:3];
    sessions[0] = 14'h000F;
    sessions[1] = 14'h00F0;
    sessions[2] = 14'h0F00;
    sessions[3] = 14'h3000;
    if (busy == 14'd0) return 1'b1;
    for (int s = 0; s < 4; s++) begin
      if ((busy & ~sessions[s]) == 14'd0) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Resets
  task automatic release_after(input int which, input real length_ns);
    #(length_ns);
    case (which)
      0: rst_n = 1'b1;
      1: smp_rst_n = 1'b1;
      default: ring_rst_n = 1'b1;
    endcase
  endtask

  task automatic apply_reset(input logic [2:0] which, input real core_ns, input real sample_ns,
                             input real ring_reset_ns, input int anchor, input real delay_ns,
                             input bit first_access, input bit clock_stopped, input bit background);
    bit deferred;
    case (anchor)
      1: @(negedge smp_clk);
      2: @(posedge clk);
      3: @(posedge ring_clk);
      default: ;
    endcase
    if (delay_ns > 0.0) #(delay_ns);

    // Hold clk low from before the assertion until after the release, as at power-up
    if (clock_stopped) begin
      @(negedge clk);
      clk_run = 1'b0;
    end
    $display("[%0t] reset %b%s", $time, which, clock_stopped ? " with clk stopped" : "");
    if (which[0]) rst_n = 1'b0;
    if (which[1]) smp_rst_n = 1'b0;
    if (which[2]) begin
      ring_rst_n = 1'b0;
      ring_cs = 1'b0;
      ring_di = 1'b0;
    end

    // Let the host go on while a long core reset runs
    if (background) begin
      fork
        release_after(0, core_ns);
      join_none
      return;
    end

    fork
      if (which[0]) release_after(0, core_ns);
      if (which[1]) release_after(1, sample_ns);
      if (which[2]) release_after(2, ring_reset_ns);
    join
    if (clock_stopped) begin
      #(clk_ns);
      clk_run = 1'b1;
    end
    if (which[2]) begin
      sib_mem = 1'b0;
      sib_bist = 14'd0;
      next_sib_bist = 14'd0;
    end

    // Start an access before the first ring_clk edge after the last release
    if (first_access) ring_access(sib_mem, 2'd0, 4'd0, 9'd0, 64'd0, 1'b1, deferred);
  endtask

  // Stuck SRAM read data bit, set by the sram_stuck_bit probes of tb/cocoon_probes.sv
  int   fault_mem = -1;
  int   fault_found = 0;

  initial begin
    void'($value$plusargs("fault_mem=%d", fault_mem));
    #(100.0);
    if (fault_mem >= 0 && fault_found != 1) begin
      fail($sformatf("+fault_mem=%0d matches %0d SRAM models, or its bit is out of range", fault_mem, fault_found));
    end
  end

  // Group clocks in shift, with +group_check
  // The pads show no group clock before the chains are stitched, so the probes of
  // tb/cocoon_probes.sv count the pulses of the four gate cells. scan_en changes 2 ns after an
  // edge, so the value taken at an edge is the one the phase counter saw.
  bit         group_check = 1'b0;
  int         group_pulses [0:3] = '{default: 0};
  int         group_pulses_seen [0:3] = '{default: 0};
  logic [3:0] group_gates = 4'd0;
  bit         scan_at_edge = 1'b0;
  int         shift_edge = 0;
  int         shift_edges_checked = 0;
  int         shift_group_errors = 0;

  initial group_check = $test$plusargs("group_check");

  always @(posedge clk) scan_at_edge = scan_en;

  always @(negedge clk) begin
    logic [3:0] pulsed;
    logic [3:0] wanted;
    for (int g = 0; g < 4; g++) begin
      pulsed[g] = (group_pulses[g] - group_pulses_seen[g]) != 0;
      if (group_pulses[g] - group_pulses_seen[g] > 1) pulsed = 4'bxxxx;
      group_pulses_seen[g] = group_pulses[g];
    end
    if (!scan_at_edge || !group_check) begin
      shift_edge = 0;
    end else begin
      wanted = 4'b0001 << (shift_edge % 4);
      if (pulsed !== wanted) begin
        shift_group_errors++;
        if (shift_group_errors <= 4) begin
          fail($sformatf("shift edge %0d clocked groups %b, expected %b", shift_edge, pulsed, wanted));
        end
      end
      shift_edge++;
      shift_edges_checked++;
    end
  end

  // Scan shift burst
  // On a netlist the burst scrambles every scan flop, the SRAM enable registers and BIST
  // controllers included, so the capture cycles after it and the first edges of the next reset
  // can write any array. Reset the chip and reload the arrays before reading them back.
  task automatic shift_burst(input int cycles, input bit figures);
    logic [31:0] state;
    real start;
    int checked;
    int wrong;
    state = 32'h2545F491 ^ seed;
    monitor_on = 1'b0;
    smp_run = 1'b0;
    ring_run = 1'b0;
    test_mode = 1'b1;
    repeat (4) @(posedge clk);
    clk_ns = 10.0;
    checked = shift_edges_checked;
    wrong = shift_group_errors;
    #(2.0);
    scan_en = 1'b1;
    start = $realtime;
    $display("[%0t] shift %0d cycles", $time, cycles);
    if (figures) $display("FIGURE shift_start_ns %0d", longint'(start));
    for (int c = 0; c < cycles; c++) begin
      @(posedge clk);
      #(2.0);
      state = xorshift(state);
      scan_in = state[7:0];
    end
    @(posedge clk);
    if (figures) $display("FIGURE shift_end_ns %0d", longint'($realtime));
    if ($isunknown(scan_out)) fail($sformatf("scan_out unknown after shift: %b", scan_out));
    #(2.0);
    scan_en = 1'b0;
    scan_in = 8'd0;
    repeat (4) @(posedge clk);

    // Check that every edge of the burst clocked its one group
    if (group_check) begin
      checked = shift_edges_checked - checked;
      wrong = shift_group_errors - wrong;
      if (group_gates !== 4'b1111) fail($sformatf("group clock probes found in gates %b", group_gates));
      if (checked != cycles + 1) fail($sformatf("group clocks checked on %0d shift edges, expected %0d", checked, cycles + 1));
      $display("[%0t] shift groups: %0d edges, %0d with a wrong group", $time, checked, wrong);
    end
    test_mode = 1'b0;
    clk_ns = func_clk_ns;
    smp_run = 1'b1;
    ring_run = 1'b1;
  endtask

  // Reset sweeps
  // The sweeps compare the core's configuration register with the old and the new configuration.
  // The register is not visible at the pads, so tb/core_probe.sv, which make bench builds in and
  // the netlist benches do not, binds a probe into the ring that copies it here.
  localparam int CORE_CFG_BITS = 185;
  localparam logic [CFG_BITS-1:0] CFG_RESET = {137'd0, 3'd4, 16'd0, 7'd40, 8'd64};

  logic [CORE_CFG_BITS-1:0] core_cfg_seen;
  bit                       core_probe_on = 1'b0;
  // tb/core_probe.sv also binds a transfer probe into the ring, which counts here every change of
  // a register that the core copies or reads at a take while the take is open
  bit                       take_probe_on = 1'b0;
  int                       take_changes = 0;
  logic [CFG_BITS-1:0]      cfg_kept = '0;
  bit                       core_run_seen = 1'b0;
  int                       events_dropped = 0;
  string                    trial_name = "";
  int                       trial_count = 0;
  int                       trial_outcomes [0:3] = '{default: 0};
  string                    transfer_names [0:4] = '{"configuration", "host write", "host read", "sample FIFO", "event port"};

  // Core register layout of a CFG word and the BIST enables
  function automatic logic [CORE_CFG_BITS-1:0] core_view(input logic [CFG_BITS-1:0] word, input logic [13:0] enable);
    logic [CORE_CFG_BITS-1:0] view;
    view = '0;
    view[41:0] = word[41:0];
    for (int t = 0; t < 4; t++) begin
      view[42 + 8 * t +: 8] = word[42 + 16 * t +: 8];
      view[74 + 8 * t +: 8] = word[50 + 16 * t +: 8];
    end
    view[170:106] = word[170:106];
    view[184:171] = enable;
    return view;
  endfunction

  function automatic string core_fields(input logic [CORE_CFG_BITS-1:0] differ);
    string names;
    names = "";
    if (differ[7:0] != 0) names = {names, " thr"};
    if (differ[14:8] != 0) names = {names, " refractory"};
    if (differ[30:15] != 0) names = {names, " accept"};
    if (differ[33:31] != 0) names = {names, " mu_k"};
    if (differ[34]) names = {names, " update_en"};
    if (differ[35]) names = {names, " refine_en"};
    if (differ[36]) names = {names, " run"};
    if (differ[37]) names = {names, " clear_flags"};
    if (differ[41:38] != 0) names = {names, " trig_en"};
    if (differ[73:42] != 0) names = {names, " trig_unit"};
    if (differ[105:74] != 0) names = {names, " trig_mask"};
    if (differ[169:106] != 0) names = {names, " group_hold"};
    if (differ[170]) names = {names, " bist_start"};
    if (differ[184:171] != 0) names = {names, " bist_enable"};
    return names == "" ? " none" : names;
  endfunction

  // Names of the ring's copied registers that differ, in the transfer probe's layout
  function automatic string ring_copied_fields(input logic [266:0] differ);
    string names;
    names = "";
    if (differ[266:96] != 0) begin
      string shadow;
      shadow = core_fields(core_view(differ[266:96], 14'd0));
      names = {names, " cfg_shadow_q (", shadow.substr(1, shadow.len() - 1), ")"};
    end
    if (differ[95:82] != 0) names = {names, " bist_enable_q"};
    if (differ[81:80] != 0) names = {names, " mem_op_q"};
    if (differ[79:76] != 0) names = {names, " mem_sel_q"};
    if (differ[75:67] != 0) names = {names, " mem_addr_q"};
    if (differ[66:3] != 0) names = {names, " mem_data_q"};
    if (differ[2]) names = {names, " xfer_cfg_q"};
    if (differ[1]) names = {names, " xfer_cmd_q"};
    if (differ[0]) names = {names, " xfer_cmd_toggle_q"};
    return names;
  endfunction

  // Compare the core's configuration with the kept, the current and the reset configuration
  task automatic check_core(input bit allow_kept, input bit allow_current, input bit allow_reset, input bit outcome,
                            input logic [13:0] kept_enable, input logic [13:0] current_enable);
    logic [CORE_CFG_BITS-1:0] seen_cfg;
    logic [CORE_CFG_BITS-1:0] kept_view;
    logic [CORE_CFG_BITS-1:0] current_view;
    logic [CORE_CFG_BITS-1:0] reset_view;
    if (!core_probe_on) begin
      fail("the core configuration probe is not built in (tb/core_probe.sv)");
      return;
    end
    seen_cfg = core_cfg_seen;
    kept_view = core_view(cfg_kept, kept_enable);
    current_view = core_view(cfg, current_enable);
    reset_view = core_view(CFG_RESET, 14'd0);
    core_run_seen = seen_cfg[36];
    if (allow_kept && seen_cfg === kept_view) begin
      if (outcome) trial_outcomes[0]++;
      if (verbose) $display("[%0t] %s: old configuration", $time, trial_name);
    end else if (allow_current && seen_cfg === current_view) begin
      if (outcome) trial_outcomes[1]++;
      if (verbose) $display("[%0t] %s: new configuration", $time, trial_name);
    end else if (allow_reset && seen_cfg === reset_view) begin
      if (outcome) trial_outcomes[2]++;
      if (verbose) $display("[%0t] %s: reset configuration", $time, trial_name);
    end else begin
      string allowed;
      allowed = "";
      if (allow_kept) allowed = {allowed, " old"};
      if (allow_current) allowed = {allowed, " new"};
      if (allow_reset) allowed = {allowed, " reset"};
      if (outcome) trial_outcomes[3]++;
      fail($sformatf("core configuration is none of the allowed (%s) in %s: %047h; fields that differ from the old:%s, from the new:%s, from reset:%s",
                     allowed.substr(1, allowed.len() - 1), trial_name, seen_cfg, core_fields(seen_cfg ^ kept_view),
                     core_fields(seen_cfg ^ current_view), core_fields(seen_cfg ^ reset_view)));
    end
  endtask

  // Ring resets after an update that carries a command
  real         update_phase_ns = -1.0;
  real         clk_rise_ns = 0.0;
  bit          cs_at_rise = 1'b0;
  logic [31:0] status_kept = 32'd0;
  string       command_names [0:1] = '{"host write", "BIST start"};
  int          command_kind = 0;
  int          command_trials = 0;
  int          command_outcomes [0:2] = '{default: 0};

  always @(posedge clk) clk_rise_ns = $realtime;
  always @(posedge ring_clk) cs_at_rise = ring_cs;

  // Stretch the low phase before the next update edge so that the edge comes update_phase_ns after a rising clk edge
  always @(negedge ring_clk) begin
    real rise;
    real aligned;
    if (update_phase_ns >= 0.0 && cs_at_rise && !ring_cs) begin
      rise = $realtime + ring_ns / 2.0;
      aligned = clk_rise_ns + clk_ns * $ceil((rise - clk_rise_ns) / clk_ns) + update_phase_ns;
      ring_stretch_ns = aligned - rise;
      update_phase_ns = -1.0;
    end
  end

  // Check that the command acted exactly when run = 1 arrived, and at most once
  // The STATUS kept after the reset shows port_open, and for a BIST start the run's busy and done
  // flags. The word read back last shows a host write.
  task automatic check_command(input logic [63:0] old_word, input logic [63:0] new_word);
    bit arrived;
    bit acted;
    string seen;
    arrived = status_kept[2];
    if (command_kind == 0) begin
      acted = (mem_back === new_word);
      seen = $sformatf("word %016h", mem_back);
      if (!acted && mem_back !== old_word) begin
        fail($sformatf("%s: word %016h is neither the old %016h nor the new %016h", trial_name, mem_back, old_word, new_word));
      end
    end else begin
      acted = status_kept[6];
      seen = $sformatf("bist_busy %b bist_done %b", status_kept[5], status_kept[6]);
      if (status_kept[5]) begin
        fail($sformatf("%s: a BIST run is busy again after the first one, so bist_start acted twice (status %08h)", trial_name, status_kept));
      end
    end
    if (status_kept[0] !== 1'b1 || status_kept[8] !== 1'b0 || status_kept[7] !== 1'b0) begin
      fail($sformatf("%s: status %08h after the reset, expected cfg_valid 1, mem_busy 0 and bist_fail 0", trial_name, status_kept));
    end
    if (arrived && acted) begin
      command_outcomes[1]++;
      if (verbose) $display("[%0t] %s: everything arrived", $time, trial_name);
    end else if (!arrived && !acted) begin
      command_outcomes[0]++;
      if (verbose) $display("[%0t] %s: nothing arrived", $time, trial_name);
    end else begin
      command_outcomes[2]++;
      fail($sformatf("%s: port_open %b but %s, so run = 1 and the %s did not arrive together", trial_name, arrived, seen,
                     command_names[command_kind]));
    end
  endtask

  // Label a trial or close a sweep
  // A sweep that never sees both outcomes has missed the window of the take, so it fails.
  task automatic command_trial(input bit summary, input bit rises, input int phase_ps, input longint delay_ps);
    if (summary) begin
      $display("[%0t] sweep of ring resets after a %s, %0d trials: nothing arrived %0d, everything arrived %0d, mixed %0d",
               $time, command_names[command_kind], command_trials, command_outcomes[0], command_outcomes[1], command_outcomes[2]);
      if (command_outcomes[0] == 0 || command_outcomes[1] == 0) begin
        fail($sformatf("sweep of ring resets after a %s never saw one of the outcomes", command_names[command_kind]));
      end
      command_trials = 0;
      command_outcomes = '{default: 0};
    end else begin
      command_trials++;
      trial_name = $sformatf("%s trial %0d, update %0.3f ns after a clk edge, ring reset %0.3f ns after the update, request toggle to %0d",
                             command_names[command_kind], command_trials, real'(phase_ps) / 1000.0, real'(delay_ps) / 1000.0, rises);
      if (verbose) $display("[%0t] %s", $time, trial_name);
    end
  endtask

  // Refinement trials against port closes
  // Each trial watches the port for its own event and tallies its template words as old or refined.
  string       close_names [0:2] = '{"sample reset", "run = 0", "bist_start"};
  string       close_points [0:2] = '{"reset", "update edge", "update edge"};
  bit          refine_watch = 1'b0;
  logic [7:0]  refine_code = 8'd0;
  int          refine_events = 0;
  int          refine_old = 0;
  int          refine_new = 0;
  int          refine_neither = 0;
  int          refine_trials = 0;
  int          refine_kept = 0;
  int          refine_done = 0;
  string       refine_name = "";

  always @(negedge evt_clk) begin
    if (refine_watch && evt_valid === 1'b1 && evt_data === refine_code) refine_events++;
  end

  // Time an access so that its update edge lands delay_ns after the drive of a later word
  // The access starts in the ring cycle that puts its update edge less than one period early, and
  // every low phase of ring_clk up to that edge is stretched by an equal share of the rest. The
  // share stays below 0.5% of the period, so ring_clk still runs continuously at 10 MHz.
  task automatic close_at(input longint word, input real delay_ns);
    real target;
    real update;
    real error_ns;
    real share;
    int  edges;
    int  length;
    int  wait_cycles;
    bit  deferred;
    if (words_sent == 0 || words_sent > word || word >= words_sent + frames_queued * 256 + (256 - stream_channel) % 256) begin
      fail($sformatf("%s: word %0d cannot be timed", refine_name, word));
      return;
    end
    target = word_time[(words_sent - 1) % WORD_TIMES] + real'(word - (words_sent - 1)) * smp_ns + delay_ns;

    // Count the rising edges from the call of ring_access to its update edge
    length = STATUS_BITS + CFG_BITS + 1 + (sib_mem ? MEM_BITS : 0);
    for (int n = 0; n < MEMS; n++) length += sib_bist[n] ? 5 : 1;
    edges = ring_gap + length + 3;

    // Wait whole ring cycles, then share out what is left
    @(posedge ring_clk);
    wait_cycles = int'($floor((target - $realtime) / ring_ns)) - edges;
    if (wait_cycles < 0) begin
      fail($sformatf("%s: access started too late for its update edge", refine_name));
      wait_cycles = 0;
    end
    repeat (wait_cycles) @(posedge ring_clk);
    fork
      begin
        for (int left = edges; left > 0; left--) begin
          share = (target - $realtime - real'(left) * ring_ns) / real'(left);
          if (share > 0.005 * ring_ns) fail($sformatf("%s: ring_clk would stretch by %0.3f ns", refine_name, share));
          ring_stretch_ns = share > 0.0 ? share : 0.0;
          @(posedge ring_clk);
        end
      end
    join_none
    ring_access(sib_mem, 2'd0, 4'd0, 9'd0, 64'd0, 1'b0, deferred);
    update = $realtime;
    error_ns = words_sent > word ? update - word_time[word % WORD_TIMES] - delay_ns : 1.0e9;
    if (error_ns > 0.01 || error_ns < -0.01) begin
      fail($sformatf("%s: update edge at %0.3f ns, wanted %0.3f ns after word %0d", refine_name, update,
                     delay_ns, word));
    end
  endtask

  // Watchdog
  initial begin
    #1000;
    while ($realtime < watchdog_ns && !finished) #1000;
    if (!finished) begin
      $display("[%0t] ERROR watchdog: run did not finish", $time);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Operation interpreter
  initial begin
    logic [255:0] op;
    int  code;
    int  index;
    real period;

    for (int i = 0; i < MAX_OPS; i++) ops[i] = '0;
    for (int i = 0; i < MAX_EVENTS; i++) expected[i] = '0;
    for (int i = 0; i < MAX_SPIKES; i++) spikes[i] = 32'hFFFFFFFF;
    for (int i = 0; i < MAX_WAVES * 128; i++) waves[i] = 12'd0;
    for (int i = 0; i < 65; i++) noise[i] = 32'd0;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("ring_gap=%d", ring_gap));
    if ($value$plusargs("period_ns=%f", period)) func_clk_ns = period;
    clk_ns = func_clk_ns;
    void'($urandom(seed));
    begin
      int start_seed;
      if ($value$plusargs("verilator+seed+%d", start_seed)) $display("random start state, seed %0d", start_seed);
    end
    case_dir = {"tests/cases/", test_name, "/"};
    $readmemh({case_dir, "ops.hex"}, ops);
    $readmemh({case_dir, "events.hex"}, expected);
    $readmemh({case_dir, "spikes.hex"}, spikes);
    $readmemh({case_dir, "waves.hex"}, waves);
    $readmemh({case_dir, "noise.hex"}, noise);
    if (ops[0][7:0] == 8'd0) begin
      $display("ERROR no operations in %sops.hex", case_dir);
      $display("BENCH FAIL");
      $finish;
    end
    while (spike_count < MAX_SPIKES && spikes[spike_count] != 32'hFFFFFFFF) spike_count++;
    expected_count = int'(noise[0][31:16]);
    prng = {16'd0, noise[0][15:0]} ^ 32'h9E3779B9;
    $display("test %s: %0d expected events, %0d spikes, seed %0d, clk %0.2f ns, ring %0.1f ns",
             test_name, expected_count, spike_count, seed, func_clk_ns, ring_ns);

    // Reset every domain
    #(1000.0);
    rst_n = 1'b1;
    smp_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(200.0);
    monitor_on = 1'b1;

    index = 0;
    while (!finished) begin
      op = ops[index];
      code = int'(op[7:0]);
      index++;
      case (code)
        OP_CFG: cfg = op[80 +: CFG_BITS];
        OP_ACCESS: begin
          ring_operation(op[8], op[17:16], op[21:18], op[30:22], op[143:80], op[9]);
          if (op[10] && words_sent > longint'(op[79:48])) begin
            $display("[%0t] update edge %0d cycles after word %0d", $time,
                     int'(($realtime - word_time[op[79:48] % WORD_TIMES]) / func_clk_ns), op[79:48]);
          end else if (op[10]) begin
            $display("[%0t] update edge before word %0d", $time, op[79:48]);
          end
        end
        OP_BIST_SELECT: begin
          next_sib_bist = op[29:16];
          bist_enable = op[61:48];
        end
        OP_CHECK_STATUS: begin
          logic [31:0] wanted;

          // Flag 0 expects bist_fail from the stuck SRAM bit
          wanted = op[79:48];
          if (op[8] && fault_mem >= 0) wanted[7] = op[23];
          if ((status & op[47:16]) !== wanted) begin
            fail($sformatf("status %08h, expected %08h under mask %08h (op %0d)", status, wanted, op[47:16], index - 1));
          end
        end
        OP_POLL: begin
          int tries;
          bit busy_ok;
          tries = 0;
          busy_ok = 1'b1;
          do begin
            ring_operation(sib_mem, 2'd0, 4'd0, 9'd0, 64'd0, 1'b0);
            tries++;
            if (op[9] && !one_session(bist_busy)) busy_ok = 1'b0;
            if (op[10] && status[5] && status[2]) fail("sample port open during a BIST run");
            if (op[9] && bist_busy != 14'd0) $display("[%0t] BIST busy %014b", $time, bist_busy);
          end while ((status & op[47:16]) !== op[79:48] && tries < int'(op[95:80]));
          if ((status & op[47:16]) !== op[79:48]) begin
            fail($sformatf("poll: status %08h after %0d accesses, waiting for %08h under mask %08h", status, tries, op[79:48], op[47:16]));
          end
          if (!busy_ok) fail("controllers of more than one session ran together");
        end
        OP_CHECK_MEM: begin
          logic [63:0] written;
          logic [63:0] value;

          // Leave out a history half that was never written since power-up
          written = {{32{~op[10]}}, {32{~op[9]}}};
          value = mem_back & written;
          if (op[8]) trial_outcomes[value === op[143:80] ? 1 : 0]++;
          if (value !== op[143:80] && !(op[8] && value === op[207:144])) begin
            fail($sformatf("memory read %016h, expected %016h%s under mask %016h (op %0d)", mem_back, op[143:80],
                           op[8] ? $sformatf(" or %016h", op[207:144]) : "", written, index - 1));
          end
        end
        OP_STREAM: frames_queued += int'(op[47:16]);
        OP_WAIT_WORD: begin
          wait (words_sent > longint'(op[47:16]));
        end
        OP_WAIT_IDLE: begin
          wait (frames_queued == 0 && stream_channel == 0);
          @(posedge smp_clk);
          @(posedge smp_clk);
        end
        OP_RESET: apply_reset(op[18:16], real'(op[79:48]) / 1000.0, real'(op[175:144]) / 1000.0,
                              real'(op[207:176]) / 1000.0, int'(op[11:10]),
                              real'(op[111:80]) / 1000.0 + (op[12] ? real'($urandom_range(int'(op[143:112]))) / 1000.0 : 0.0),
                              op[8], op[13], op[14]);
        OP_WAIT_NS: #(real'(op[47:16]));
        OP_WAIT_EVENTS: begin
          real limit;
          limit = $realtime + real'(op[79:48]);
          while (seen < int'(op[47:16]) && $realtime < limit) #(100.0);
          if (seen < int'(op[47:16])) fail($sformatf("only %0d of %0d events by now", seen, op[47:16]));
        end
        OP_OFFSET: drive_offset_ns = real'(op[47:16]) / 1000.0;
        OP_MARK: begin
          case (op[23:16])
            8'd0: $display("FIGURE burst_start_ns %0d", longint'($realtime));
            8'd1: $display("FIGURE burst_end_ns %0d", longint'($realtime));
            8'd2: $display("FIGURE bist_start_ns %0d", longint'($realtime));
            default: $display("FIGURE bist_end_ns %0d", longint'($realtime));
          endcase
        end
        OP_SHIFT: shift_burst(int'(op[47:16]), op[8]);
        OP_LATENCY: begin
          if (latency_count != int'(op[47:16])) begin
            fail($sformatf("%0d latency measurements, expected %0d", latency_count, op[47:16]));
          end else begin
            $display("FIGURE trigger_latency_cycles %0d", latency_max);
          end
        end
        OP_CHECK_BIST: begin
          logic [13:0] wanted;

          // Flag 0 expects the controller of the stuck SRAM bit to fail
          wanted = op[61:48];
          if (op[8] && fault_mem >= 0) wanted[fault_mem] = 1'b1;
          if (bist_done !== op[29:16] || bist_fail !== wanted || bist_busy !== op[93:80] || bist_enable_back !== op[125:112]) begin
            fail($sformatf("BIST segments: done %014b fail %014b busy %014b enable %014b", bist_done, bist_fail, bist_busy, bist_enable_back));
            for (int n = 0; n < MEMS; n++) begin
              if (bist_fail[n] !== wanted[n]) fail($sformatf("BIST controller %0d: fail %b, expected %b", n, bist_fail[n], wanted[n]));
            end
          end
          if (op[8]) $display("[%0t] BIST controllers failed: %014b, expected %014b", $time, bist_fail, wanted);
        end
        OP_RING_PERIOD: ring_ns = real'(op[47:16]) / 1000.0;
        OP_SMP_PERIOD: smp_ns = real'(op[47:16]) / 1000.0;
        OP_WATCHDOG: watchdog_ns = real'(op[47:16]) * 1000.0;
        OP_RING_GAP: if (!$test$plusargs("ring_gap=")) ring_gap = int'(op[47:16]);
        OP_DROPPED: begin
          int missing;
          missing = expected_count - seen;
          if (missing < 0) missing = 0;
          if (status[4]) begin
            if (missing < 1) missing = 1;
            fail("overflow: the sample FIFO lost words");
          end
          $display("FIGURE dropped_samples %0d", missing);
        end
        OP_MONITOR: monitor_on = op[8];
        OP_CHECK_CFG: begin
          if (op[8] && cfg_back !== CFG_RESET) begin
            fail($sformatf("%s: configuration read back %043h after a ring reset, expected the reset value", trial_name, cfg_back));
          end else if (!op[8] && cfg_back !== cfg) begin
            fail($sformatf("configuration read back %043h, written %043h", cfg_back, cfg));
          end
        end
        OP_KEEP_CFG: cfg_kept = cfg;
        OP_RING_JITTER: ring_stretch_ns = real'($urandom_range(int'(op[47:16]))) / 1000.0;
        OP_UPDATE_PHASE: update_phase_ns = real'(op[47:16]) / 1000.0;
        OP_COMMAND_TRIAL: begin
          command_kind = int'(op[9]);
          command_trial(op[8], op[10], int'(op[47:16]), longint'(op[143:80]));
        end
        OP_KEEP_STATUS: status_kept = status;
        OP_CHECK_COMMAND: check_command(op[143:80], op[207:144]);
        OP_CHECK_CORE: check_core(op[8], op[9], op[10], op[11], op[29:16], op[61:48]);
        OP_CHECK_RUN_STATUS: begin
          logic [31:0] wanted;
          wanted = op[79:48];
          wanted[2] = core_run_seen;
          if ((status & op[47:16]) !== (wanted & op[47:16])) begin
            fail($sformatf("%s: status %08h, expected %08h under mask %08h", trial_name, status, wanted, op[47:16]));
          end
        end
        OP_TRIAL: begin
          if (op[8]) begin
            string outcomes;
            outcomes = "";
            if (trial_outcomes[0] + trial_outcomes[1] + trial_outcomes[2] + trial_outcomes[3] > 0) begin
              outcomes = $sformatf(": old %0d, new %0d, reset %0d, none of these %0d", trial_outcomes[0],
                                   trial_outcomes[1], trial_outcomes[2], trial_outcomes[3]);
            end
            $display("[%0t] sweep of %s with reset %03b, %0d trials%s", $time, transfer_names[op[31:24]], op[18:16],
                     trial_count, outcomes);
            trial_count = 0;
            trial_outcomes = '{default: 0};
          end else begin
            string toggle;
            toggle = "";
            if (op[113]) toggle = $sformatf(", request toggle to %0d", op[112]);
            trial_count++;
            trial_name = $sformatf("%s trial %0d, reset %03b at cycle %0d + %0.3f ns%s", transfer_names[op[31:24]],
                                   trial_count, op[18:16], op[79:48], real'(op[111:80]) / 1000.0, toggle);
            if (verbose) $display("[%0t] %s", $time, trial_name);
          end
        end
        OP_REFINE_TRIAL: begin
          if (op[8]) begin
            $display("[%0t] sweep of %s: %0d trials, %0d refined with the event, %0d kept without it", $time,
                     close_names[op[17:16]], refine_trials, refine_done, refine_kept);
            refine_trials = 0;
            refine_done = 0;
            refine_kept = 0;
          end else begin
            refine_trials++;
            refine_code = op[31:24];
            refine_events = 0;
            refine_old = 0;
            refine_new = 0;
            refine_neither = 0;
            refine_watch = 1'b1;
            refine_name = $sformatf("%s trial %0d, %s %0.3f ns after the last word (event %02h)", close_names[op[17:16]],
                                    refine_trials, close_points[op[17:16]], real'(op[79:48]) / 1000.0, op[31:24]);
            if (verbose) $display("[%0t] %s", $time, refine_name);
          end
        end
        OP_CLOSE_AT: close_at(longint'(op[47:16]), real'(op[79:48]) / 1000.0);
        OP_REFINE_WORD: begin
          if (mem_back === op[143:80]) refine_old++;
          else if (mem_back === op[207:144]) refine_new++;
          else refine_neither++;
        end
        OP_REFINE_CHECK: begin
          refine_watch = 1'b0;
          if (refine_events == 1 && refine_new == 16) begin
            refine_done++;
          end else if (refine_events == 0 && refine_old == 16) begin
            refine_kept++;
          end else begin
            fail($sformatf("%s: %0d events, template words %0d refined, %0d old, %0d neither", refine_name,
                           refine_events, refine_new, refine_old, refine_neither));
          end
        end
        OP_SEEN: begin
          if (seen != int'(op[47:16])) fail($sformatf("%0d events seen, expected %0d", seen, op[47:16]));
        end
        OP_LIMIT: latency_limit = int'(op[47:16]);
        OP_CUT: frame_cut[int'(op[47:16])] = int'(op[79:48]);
        OP_CHECK_COV: begin
          int          entry;
          int          group;
          logic [31:0] value;
          string       name;

          // Check one entry of a covariance word read back
          entry = int'(op[19:16]);
          group = int'(op[25:20]);
          value = entry % 2 == 1 ? mem_back[63:32] : mem_back[31:0];
          name = entry == 4 ? "N" : $sformatf("C[%0d][%0d]", entry / 4, entry % 4);
          if (value !== op[79:48]) begin
            fail($sformatf("group %0d %s = %0d, expected %0d", group, name, $signed(value), $signed(op[79:48])));
          end else begin
            $display("[%0t] group %0d %s = %0d", $time, group, name, $signed(value));
          end
        end
        OP_END: finished = 1'b1;
        default: begin
          fail($sformatf("unknown operation %0d at %0d", code, index - 1));
          finished = 1'b1;
        end
      endcase
      if (index >= MAX_OPS) finished = 1'b1;
    end

    // Final checks
    while (seen < expected_count && expected[seen][18]) begin
      events_dropped++;
      seen++;
    end
    if (events_dropped > 0) $display("%0d events dropped by their resets", events_dropped);
    if (seen != expected_count) fail($sformatf("%0d events seen, %0d expected", seen, expected_count));
    if (core_probe_on && !take_probe_on) fail("the transfer probe is not built in (tb/core_probe.sv)");
    if (take_changes > 0) begin
      fail($sformatf("%0d changes of the ring's copied registers while the core's take was open", take_changes));
    end
    $display("test %s: %0d events, %0d ring accesses (%0d repeated for mem_busy), %0d errors",
             test_name, seen, accesses, retries, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
