// Cocoon-SSP core

module cocoon_core
  import cocoon_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        smp_frame,
  input  logic        smp_valid,
  input  logic [11:0] smp_data,
  output logic        evt_clk,
  output logic        evt_valid,
  output logic [7:0]  evt_data,
  output logic [3:0]  trig,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_cs,
  input  logic        ring_di,
  output logic        ring_do,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Clocks and resets
  logic [3:0] clk_group;
  logic       clk_smp;
  logic       clk_ring;
  logic       clk_evt;
  logic       rst_core_n;
  logic       rst_sram_n;
  logic       rst_smp_n;
  logic       rst_ring_n;
  logic       rst_evt_n;
  logic       rst_fifo_wr_n;
  logic       rst_fifo_rd_n;

  clock_reset u_clock_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_clk       (smp_clk),
    .smp_rst_n     (smp_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .clk_group     (clk_group),
    .clk_smp       (clk_smp),
    .clk_ring      (clk_ring),
    .clk_evt       (clk_evt),
    .rst_core_n    (rst_core_n),
    .rst_sram_n    (rst_sram_n),
    .rst_smp_n     (rst_smp_n),
    .rst_ring_n    (rst_ring_n),
    .rst_evt_n     (rst_evt_n),
    .rst_fifo_wr_n (rst_fifo_wr_n),
    .rst_fifo_rd_n (rst_fifo_rd_n)
  );

  // Scan outputs stay low until the chains are stitched
  assign scan_out = 8'd0;

  // Configuration and status
  cfg_t    cfg;
  status_t status;
  logic    cfg_valid;
  logic    cmd_clear_flags;
  logic    cmd_bist_start;

  // Sample port control
  logic port_enable;
  logic stream_on;
  logic sweep_done;
  logic bist_busy;
  logic overflow;

  assign port_enable = cfg.run && cfg_valid && sweep_done && !bist_busy;

  // Ingress to whitening
  logic        word_valid;
  logic        word_frame;
  logic [11:0] word_data;
  logic        word_ready;

  ingress u_ingress (
    .clk_smp       (clk_smp),
    .rst_fifo_wr_n (rst_fifo_wr_n),
    .smp_frame     (smp_frame),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .clk           (clk_group[2]),
    .rst_fifo_rd_n (rst_fifo_rd_n),
    .rst_core_n    (rst_core_n),
    .port_enable   (port_enable),
    .stream_on     (stream_on),
    .word_valid    (word_valid),
    .word_frame    (word_frame),
    .word_data     (word_data),
    .word_ready    (word_ready),
    .clear_flags   (cmd_clear_flags),
    .overflow      (overflow)
  );

  // SRAM ports: functional side
  logic [MEMS-1:0]       mem_fn_req;
  logic [MEMS-1:0]       mem_fn_we;
  logic [MEMS-1:0][8:0]  mem_fn_addr;
  logic [MEMS-1:0][63:0] mem_fn_wdata;
  logic [MEMS-1:0][63:0] mem_fn_wmask;
  logic [MEMS-1:0]       mem_fn_gnt;
  logic [MEMS-1:0]       mem_fn_rvalid;
  logic [MEMS-1:0][63:0] mem_rdata;

  // SRAM ports: host side
  logic [MEMS-1:0]       mem_host_req;
  logic                  mem_host_we;
  logic [8:0]            mem_host_addr;
  logic [63:0]           mem_host_wdata;
  logic [MEMS-1:0]       mem_host_gnt;
  logic [MEMS-1:0]       mem_host_rvalid;

  // SRAM ports: BIST side
  logic [MEMS-1:0]       mem_bist_sel;
  logic [MEMS-1:0]       mem_bist_men;
  logic [MEMS-1:0]       mem_bist_wen;
  logic [MEMS-1:0]       mem_bist_ren;
  logic [MEMS-1:0][8:0]  mem_bist_addr;
  logic [MEMS-1:0]       mem_bist_bg;
  logic [MEMS-1:0]       mem_bist_ready;

  // Whitening
  logic        vec_valid;
  logic [5:0]  vec_group;
  logic [4:0]  vec_slot;
  logic        vec_warm;
  logic        vec_prior_written;
  logic [31:0] vec_data;
  logic        vec_start;
  logic [5:0]  vec_start_group;
  logic        last_pop;
  logic [5:0]  last_pop_group;

  logic        upd_coef_req;
  logic        upd_coef_we;
  logic [7:0]  upd_coef_addr;
  logic [47:0] upd_coef_wdata;
  logic        upd_coef_gnt;
  logic        upd_coef_rvalid;
  logic        upd_lock_req;
  logic [5:0]  upd_lock_group;
  logic        upd_lock_gnt;

  whiten u_whiten (
    .clk             (clk_group[2]),
    .rst_n           (rst_core_n),
    .stream_on       (stream_on),
    .word_valid      (word_valid),
    .word_frame      (word_frame),
    .word_data       (word_data),
    .word_ready      (word_ready),
    .coef_req        (mem_fn_req[MEM_COEF]),
    .coef_we         (mem_fn_we[MEM_COEF]),
    .coef_addr       (mem_fn_addr[MEM_COEF][7:0]),
    .coef_wdata      (mem_fn_wdata[MEM_COEF][47:0]),
    .coef_gnt        (mem_fn_gnt[MEM_COEF]),
    .coef_rvalid     (mem_fn_rvalid[MEM_COEF]),
    .coef_rdata      (mem_rdata[MEM_COEF][47:0]),
    .upd_req         (upd_coef_req),
    .upd_we          (upd_coef_we),
    .upd_addr        (upd_coef_addr),
    .upd_wdata       (upd_coef_wdata),
    .upd_gnt         (upd_coef_gnt),
    .upd_rvalid      (upd_coef_rvalid),
    .upd_lock_req    (upd_lock_req),
    .upd_lock_group  (upd_lock_group),
    .upd_lock_gnt    (upd_lock_gnt),
    .vec_valid       (vec_valid),
    .vec_group       (vec_group),
    .vec_slot        (vec_slot),
    .vec_warm        (vec_warm),
    .vec_prior_written (vec_prior_written),
    .vec_data        (vec_data),
    .vec_start       (vec_start),
    .vec_start_group (vec_start_group),
    .last_pop        (last_pop),
    .last_pop_group  (last_pop_group)
  );

  assign mem_fn_addr[MEM_COEF][8] = 1'b0;
  assign mem_fn_wdata[MEM_COEF][63:48] = 16'd0;
  assign mem_fn_wmask[MEM_COEF] = {64{1'b1}};

  // Detection
  logic             noise_valid;
  logic [5:0]       noise_group;
  logic [4:0]       noise_slot;
  logic [1:0]       snip_req;
  logic [1:0][4:0]  snip_group;
  logic [1:0][4:0]  snip_slot;
  logic [1:0]       snip_late;
  logic [1:0]       snip_ack;

  detect u_detect (
    .clk             (clk_group[2]),
    .rst_n           (rst_core_n),
    .stream_on       (stream_on),
    .thr             (cfg.thr),
    .refractory      (cfg.refractory),
    .vec_valid       (vec_valid),
    .vec_group       (vec_group),
    .vec_slot        (vec_slot),
    .vec_warm        (vec_warm),
    .vec_prior_written (vec_prior_written),
    .vec_data        (vec_data),
    .vec_start       (vec_start),
    .vec_start_group (vec_start_group),
    .noise_valid     (noise_valid),
    .noise_group     (noise_group),
    .noise_slot      (noise_slot),
    .snip_req        (snip_req),
    .snip_group      (snip_group),
    .snip_slot       (snip_slot),
    .snip_late       (snip_late),
    .snip_ack        (snip_ack)
  );

  // History
  logic [1:0]        hist_req;
  logic [1:0][4:0]   hist_group;
  logic [1:0][2:0]   hist_q;
  logic [1:0]        hist_gnt;
  logic [1:0]        hist_rvalid;
  logic [1:0][127:0] hist_data;
  logic              nz_req;
  logic [5:0]        nz_group;
  logic [4:0]        nz_slot;
  logic              nz_gnt;
  logic              nz_rvalid;
  logic [31:0]       nz_data;

  history u_history (
    .clk         (clk_group[0]),
    .rst_n       (rst_core_n),
    .vec_valid   (vec_valid),
    .vec_group   (vec_group),
    .vec_slot    (vec_slot),
    .vec_data    (vec_data),
    .hist_req    (hist_req),
    .hist_group  (hist_group),
    .hist_q      (hist_q),
    .hist_gnt    (hist_gnt),
    .hist_rvalid (hist_rvalid),
    .hist_data   (hist_data),
    .nz_req      (nz_req),
    .nz_group    (nz_group),
    .nz_slot     (nz_slot),
    .nz_gnt      (nz_gnt),
    .nz_rvalid   (nz_rvalid),
    .nz_data     (nz_data),
    .h_req       (mem_fn_req[MEM_H0+3:MEM_H0]),
    .h_we        (mem_fn_we[MEM_H0+3:MEM_H0]),
    .h_addr      ({mem_fn_addr[MEM_H0+3][7:0], mem_fn_addr[MEM_H0+2][7:0], mem_fn_addr[MEM_H0+1][7:0], mem_fn_addr[MEM_H0][7:0]}),
    .h_wdata     (mem_fn_wdata[MEM_H0+3:MEM_H0]),
    .h_wmask     (mem_fn_wmask[MEM_H0+3:MEM_H0]),
    .h_gnt       (mem_fn_gnt[MEM_H0+3:MEM_H0]),
    .h_rvalid    (mem_fn_rvalid[MEM_H0+3:MEM_H0]),
    .h_rdata     (mem_rdata[MEM_H0+3:MEM_H0])
  );

  assign mem_fn_addr[MEM_H0][8] = 1'b0;
  assign mem_fn_addr[MEM_H0+1][8] = 1'b0;
  assign mem_fn_addr[MEM_H0+2][8] = 1'b0;
  assign mem_fn_addr[MEM_H0+3][8] = 1'b0;

  // Covariance and coefficient update
  logic        upd_req;
  logic [5:0]  upd_group;
  logic        upd_ack;
  logic        upd_cov_req;
  logic        upd_cov_we;
  logic [8:0]  upd_cov_addr;
  logic [63:0] upd_cov_wdata;
  logic        upd_cov_gnt;
  logic        upd_cov_rvalid;
  logic        clamp_event;

  covariance u_covariance (
    .clk          (clk_group[2]),
    .rst_n        (rst_core_n),
    .update_en    (cfg.update_en),
    .group_hold   (cfg.group_hold),
    .noise_valid  (noise_valid),
    .noise_group  (noise_group),
    .noise_slot   (noise_slot),
    .nz_req       (nz_req),
    .nz_group     (nz_group),
    .nz_slot      (nz_slot),
    .nz_gnt       (nz_gnt),
    .nz_rvalid    (nz_rvalid),
    .nz_data      (nz_data),
    .cov_req      (mem_fn_req[MEM_COV]),
    .cov_we       (mem_fn_we[MEM_COV]),
    .cov_addr     (mem_fn_addr[MEM_COV]),
    .cov_wdata    (mem_fn_wdata[MEM_COV]),
    .cov_gnt      (mem_fn_gnt[MEM_COV]),
    .cov_rvalid   (mem_fn_rvalid[MEM_COV]),
    .cov_rdata    (mem_rdata[MEM_COV]),
    .upd_req      (upd_req),
    .upd_group    (upd_group),
    .upd_ack      (upd_ack),
    .upd_cov_req    (upd_cov_req),
    .upd_cov_we     (upd_cov_we),
    .upd_cov_addr   (upd_cov_addr),
    .upd_cov_wdata  (upd_cov_wdata),
    .upd_cov_gnt    (upd_cov_gnt),
    .upd_cov_rvalid (upd_cov_rvalid),
    .sweep_done   (sweep_done)
  );

  assign mem_fn_wmask[MEM_COV] = {64{1'b1}};

  coef_update u_coef_update (
    .clk            (clk_group[2]),
    .rst_n          (rst_core_n),
    .mu_k           (cfg.mu_k),
    .upd_req        (upd_req),
    .upd_group      (upd_group),
    .upd_ack        (upd_ack),
    .cov_req        (upd_cov_req),
    .cov_we         (upd_cov_we),
    .cov_addr       (upd_cov_addr),
    .cov_wdata      (upd_cov_wdata),
    .cov_gnt        (upd_cov_gnt),
    .cov_rvalid     (upd_cov_rvalid),
    .cov_rdata      (mem_rdata[MEM_COV]),
    .coef_req       (upd_coef_req),
    .coef_we        (upd_coef_we),
    .coef_addr      (upd_coef_addr),
    .coef_wdata     (upd_coef_wdata),
    .coef_gnt       (upd_coef_gnt),
    .coef_rvalid    (upd_coef_rvalid),
    .coef_rdata     (mem_rdata[MEM_COEF][47:0]),
    .lock_req       (upd_lock_req),
    .lock_group     (upd_lock_group),
    .lock_gnt       (upd_lock_gnt),
    .clamp_event    (clamp_event)
  );

  // Match engines
  logic [1:0]      eng_evt_valid;
  logic [1:0][7:0] eng_evt_code;
  logic [1:0]      eng_refine_cancel;
  logic [1:0]      eng_busy;
  logic            host_t_write;
  logic [2:0]      host_t_mem;
  logic [8:0]      host_t_addr;

  genvar engine;
  generate
    for (engine = 0; engine < 2; engine = engine + 1) begin : g_engine
      match_engine #(.ENGINE(engine)) u_engine (
        .clk            (clk_group[engine]),
        .rst_n          (rst_core_n),
        .stream_on      (stream_on),
        .accept         (cfg.accept),
        .refine_en      (cfg.refine_en),
        .group_hold     (cfg.group_hold[32*engine +: 32]),
        .snip_req       (snip_req[engine]),
        .snip_group     (snip_group[engine]),
        .snip_slot      (snip_slot[engine]),
        .snip_late      (snip_late[engine]),
        .snip_ack       (snip_ack[engine]),
        .vec_valid      (vec_valid),
        .vec_group      (vec_group),
        .vec_slot       (vec_slot),
        .vec_data       (vec_data),
        .last_pop       (last_pop),
        .last_pop_group (last_pop_group),
        .hist_req       (hist_req[engine]),
        .hist_group     (hist_group[engine]),
        .hist_q         (hist_q[engine]),
        .hist_gnt       (hist_gnt[engine]),
        .hist_rvalid    (hist_rvalid[engine]),
        .hist_data      (hist_data[engine]),
        .t_req          (mem_fn_req[4*engine +: 4]),
        .t_we           (mem_fn_we[4*engine +: 4]),
        .t_addr         (mem_fn_addr[4*engine +: 4]),
        .t_wdata        (mem_fn_wdata[4*engine +: 4]),
        .t_gnt          (mem_fn_gnt[4*engine +: 4]),
        .t_rvalid       (mem_fn_rvalid[4*engine +: 4]),
        .t_rdata        (mem_rdata[4*engine +: 4]),
        .host_t_write   (host_t_write),
        .host_t_mem     (host_t_mem),
        .host_t_addr    (host_t_addr),
        .evt_valid      (eng_evt_valid[engine]),
        .evt_code       (eng_evt_code[engine]),
        .refine_cancel  (eng_refine_cancel[engine]),
        .engine_busy    (eng_busy[engine])
      );
      assign mem_fn_wmask[4*engine] = {64{1'b1}};
      assign mem_fn_wmask[4*engine+1] = {64{1'b1}};
      assign mem_fn_wmask[4*engine+2] = {64{1'b1}};
      assign mem_fn_wmask[4*engine+3] = {64{1'b1}};
    end
  endgenerate

  // Event port
  logic [15:0] event_count;

  event_out u_event_out (
    .clk         (clk_group[3]),
    .rst_n       (rst_core_n),
    .clk_evt     (clk_evt),
    .rst_evt_n   (rst_evt_n),
    .eng_valid   (eng_evt_valid),
    .eng_code    (eng_evt_code),
    .trig_en     (cfg.trig_en),
    .trig_unit   (cfg.trig_unit),
    .trig_mask   (cfg.trig_mask),
    .evt_valid   (evt_valid),
    .evt_data    (evt_data),
    .trig        (trig),
    .event_count (event_count)
  );

  // Forwarded event clock
  assign evt_clk = clk_evt;

  // Control ring
  logic        host_cmd_valid;
  logic [1:0]  host_cmd_op;
  logic [3:0]  host_cmd_mem;
  logic [8:0]  host_cmd_addr;
  logic [63:0] host_cmd_data;
  logic        host_rd_valid;
  logic [63:0] host_rd_data;
  logic        host_busy;

  ring u_ring (
    .ring_clk       (clk_ring),
    .ring_rst_n     (rst_ring_n),
    .ring_cs        (ring_cs),
    .ring_di        (ring_di),
    .ring_do        (ring_do),
    .clk            (clk_group[3]),
    .rst_n          (rst_core_n),
    .cfg            (cfg),
    .cfg_valid      (cfg_valid),
    .cmd_clear_flags (cmd_clear_flags),
    .cmd_bist_start (cmd_bist_start),
    .status         (status),
    .host_cmd_valid (host_cmd_valid),
    .host_cmd_op    (host_cmd_op),
    .host_cmd_mem   (host_cmd_mem),
    .host_cmd_addr  (host_cmd_addr),
    .host_cmd_data  (host_cmd_data),
    .host_rd_valid  (host_rd_valid),
    .host_rd_data   (host_rd_data)
  );

  host_access u_host_access (
    .clk            (clk_group[3]),
    .rst_n          (rst_core_n),
    .cmd_valid      (host_cmd_valid),
    .cmd_op         (host_cmd_op),
    .cmd_mem        (host_cmd_mem),
    .cmd_addr       (host_cmd_addr),
    .cmd_data       (host_cmd_data),
    .rd_valid       (host_rd_valid),
    .rd_data        (host_rd_data),
    .busy           (host_busy),
    .mem_req        (mem_host_req),
    .mem_we         (mem_host_we),
    .mem_addr       (mem_host_addr),
    .mem_wdata      (mem_host_wdata),
    .mem_gnt        (mem_host_gnt),
    .mem_rvalid     (mem_host_rvalid),
    .mem_rdata      (mem_rdata),
    .t_write        (host_t_write),
    .t_mem          (host_t_mem),
    .t_addr         (host_t_addr)
  );

  // BIST
  logic [MEMS-1:0] bist_go;
  logic [MEMS-1:0] bist_done_each;
  logic [MEMS-1:0] bist_fail_each;
  logic [MEMS-1:0] bist_busy_each;
  logic            bist_done;
  logic            bist_fail;

  bist_session u_bist_session (
    .clk            (clk_group[3]),
    .rst_n          (rst_core_n),
    .start          (cmd_bist_start),
    .enable         (cfg.bist_enable),
    .engine_busy    (|eng_busy),
    .busy           (bist_busy),
    .sel            (mem_bist_sel),
    .go             (bist_go),
    .done_each      (bist_done_each),
    .fail_each      (bist_fail_each),
    .done           (bist_done),
    .fail           (bist_fail)
  );

  // Status snapshot
  logic refine_cancel_seen;
  logic clamp_seen;

  always_ff @(posedge clk_group[3] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      refine_cancel_seen <= 1'b0;
      clamp_seen <= 1'b0;
    end else if (cmd_clear_flags) begin
      refine_cancel_seen <= 1'b0;
      clamp_seen <= 1'b0;
    end else begin
      refine_cancel_seen <= refine_cancel_seen || (|eng_refine_cancel);
      clamp_seen <= clamp_seen || clamp_event;
    end
  end

  assign status.bist_busy_each = bist_busy_each;
  assign status.bist_fail_each = bist_fail_each;
  assign status.bist_done_each = bist_done_each;
  assign status.event_count = event_count;
  assign status.refine_cancel = refine_cancel_seen;
  assign status.update_lost = 1'b0;
  assign status.mem_busy = host_busy;
  assign status.bist_fail = bist_fail;
  assign status.bist_done = bist_done;
  assign status.bist_busy = bist_busy;
  assign status.overflow = overflow;
  assign status.clamp = clamp_seen;
  assign status.port_open = stream_on && port_enable;
  assign status.sweep_done = sweep_done;
  assign status.cfg_valid = cfg_valid;

  // SRAMs with their BIST controllers
  localparam int MEM_GROUP [MEMS] = '{0, 0, 0, 0, 1, 1, 1, 1, 0, 3, 3, 3, 1, 2};
  localparam int MEM_WORDS [MEMS] = '{512, 512, 512, 512, 512, 512, 512, 512, 256, 256, 256, 256, 512, 256};
  localparam int MEM_BITS [MEMS] = '{64, 64, 64, 64, 64, 64, 64, 64, 64, 64, 64, 64, 64, 48};

  genvar mem;
  generate
    for (mem = 0; mem < MEMS; mem = mem + 1) begin : g_mem
      localparam int WORDS = MEM_WORDS[mem];
      localparam int BITS = MEM_BITS[mem];
      localparam int AW = $clog2(WORDS);

      logic [BITS-1:0] rdata_narrow;

      bist_ctrl #(.WORDS(WORDS), .BITS(BITS)) u_bist (
        .clk     (clk_group[MEM_GROUP[mem]]),
        .rst_n   (rst_core_n),
        .go      (bist_go[mem]),
        .ready   (mem_bist_ready[mem]),
        .men     (mem_bist_men[mem]),
        .wen     (mem_bist_wen[mem]),
        .ren     (mem_bist_ren[mem]),
        .addr    (mem_bist_addr[mem][AW-1:0]),
        .bg      (mem_bist_bg[mem]),
        .rdata   (rdata_narrow),
        .busy    (bist_busy_each[mem]),
        .done    (bist_done_each[mem]),
        .fail    (bist_fail_each[mem])
      );

      sram_wrap #(.WORDS(WORDS), .BITS(BITS), .MASKED(mem >= MEM_H0 && mem < MEM_COV)) u_sram (
        .clk         (clk_group[MEM_GROUP[mem]]),
        .rst_sram_n  (rst_sram_n),
        .scan_en     (scan_en),
        .fn_req      (mem_fn_req[mem]),
        .fn_we       (mem_fn_we[mem]),
        .fn_addr     (mem_fn_addr[mem][AW-1:0]),
        .fn_wdata    (mem_fn_wdata[mem][BITS-1:0]),
        .fn_wmask    (mem_fn_wmask[mem][BITS-1:0]),
        .fn_gnt      (mem_fn_gnt[mem]),
        .fn_rvalid   (mem_fn_rvalid[mem]),
        .host_req    (mem_host_req[mem]),
        .host_we     (mem_host_we),
        .host_addr   (mem_host_addr[AW-1:0]),
        .host_wdata  (mem_host_wdata[BITS-1:0]),
        .host_gnt    (mem_host_gnt[mem]),
        .host_rvalid (mem_host_rvalid[mem]),
        .rdata       (rdata_narrow),
        .bist_sel    (mem_bist_sel[mem]),
        .bist_men    (mem_bist_men[mem]),
        .bist_wen    (mem_bist_wen[mem]),
        .bist_ren    (mem_bist_ren[mem]),
        .bist_addr   (mem_bist_addr[mem][AW-1:0]),
        .bist_bg     (mem_bist_bg[mem]),
        .bist_ready  (mem_bist_ready[mem])
      );

      assign mem_rdata[mem] = 64'(rdata_narrow);

      if (AW < 9) begin : g_short_addr
        assign mem_bist_addr[mem][8:AW] = '0;
      end
    end
  endgenerate

endmodule
