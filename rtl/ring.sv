// Control ring with shadow registers and core transfer

module ring
  import cocoon_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_cs,
  input  logic        ring_di,
  output logic        ring_do,
  input  logic        clk,
  input  logic        rst_n,
  output cfg_t        cfg,
  output logic        cfg_valid,
  output logic        cmd_clear_flags,
  output logic        cmd_bist_start,
  input  status_t     status,
  output logic        host_cmd_valid,
  output logic [1:0]  host_cmd_op,
  output logic [3:0]  host_cmd_mem,
  output logic [8:0]  host_cmd_addr,
  output logic [63:0] host_cmd_data,
  input  logic        host_rd_valid,
  input  logic [63:0] host_rd_data
);

  localparam int CFG_BITS = 171;
  localparam int MEM_BITS = 80;
  localparam int STATUS_BITS = 32;

  // CFG bit positions
  localparam int CFG_CLEAR_FLAGS = 37;
  localparam int CFG_BIST_START = 170;

  // CFG reset: thr 64, refractory 40, mu_k 4, everything else 0
  localparam logic [CFG_BITS-1:0] CFG_RESET = {137'd0, 3'd4, 16'd0, 7'd40, 8'd64};

  // Access edges
  logic cs_q;
  logic capture;
  logic shift;
  logic update;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      cs_q <= 1'b0;
    end else begin
      cs_q <= ring_cs;
    end
  end

  assign capture = ring_cs && !cs_q;
  assign shift = ring_cs && cs_q;
  assign update = !ring_cs && cs_q;

  // Shadow registers and transfer state
  logic [CFG_BITS-1:0] cfg_shadow_q;
  logic                sib_mem_open_q;
  logic [MEMS-1:0]     sib_bist_open_q;
  logic [MEMS-1:0]     bist_enable_q;
  logic [1:0]          mem_op_q;
  logic [3:0]          mem_sel_q;
  logic [8:0]          mem_addr_q;
  logic [63:0]         mem_data_q;
  logic                request_q;
  logic                xfer_cfg_q;
  logic                xfer_cmd_q;
  logic                xfer_cmd_toggle_q;
  logic                snapshot_wanted_q;
  logic                update_lost_q;
  logic                ack_seen_q;
  logic                read_seen_q;
  logic [63:0]         read_result_q;
  status_t             status_ring_q;

  logic                ack_sync;
  logic [1:0]          ack_valid_q;
  logic                core_wants_sync;
  logic                read_sync;
  logic                pending;
  logic                accept;
  logic                issue;

  // Core side of the transfer
  logic                request_sync;
  logic                request_seen_q;
  logic                take;
  logic                take_cmd;
  logic                take_d1_q;
  logic                take_d2_q;
  logic                ack_q;
  logic                read_toggle_q;
  cfg_t                cfg_q;
  status_t             status_core_q;

  // Segment shift registers
  logic [STATUS_BITS-1:0] status_sr;
  logic [CFG_BITS-1:0]    cfg_sr;
  logic                   sib_mem_sr;
  logic [MEM_BITS-1:0]    mem_sr;
  logic [MEMS-1:0]        sib_bist_sr;
  logic [MEMS-1:0][3:0]   bist_sr;
  logic [MEMS-1:0]        bist_enable_sr;
  logic [MEMS:0]          link;
  logic [STATUS_BITS-1:0] status_word;

  // Link each SIB to the segment behind it, ring_di entering at the far end
  assign link[MEMS] = ring_di;

  genvar n;
  generate
    for (n = 0; n < MEMS; n = n + 1) begin : g_bist_segment
      assign link[n] = sib_bist_sr[n];
      assign bist_enable_sr[n] = bist_sr[n][0];

      always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
          sib_bist_sr[n] <= 1'b0;
          bist_sr[n] <= 4'd0;
        end else if (capture) begin
          sib_bist_sr[n] <= sib_bist_open_q[n];
          if (sib_bist_open_q[n]) begin
            bist_sr[n] <= {status_ring_q.bist_busy_each[n], status_ring_q.bist_fail_each[n],
                           status_ring_q.bist_done_each[n], bist_enable_q[n]};
          end
        end else if (shift) begin
          sib_bist_sr[n] <= sib_bist_open_q[n] ? bist_sr[n][0] : link[n+1];
          if (sib_bist_open_q[n]) begin
            bist_sr[n] <= {link[n+1], bist_sr[n][3:1]};
          end
        end
      end
    end
  endgenerate

  // MEM segment and its SIB; only the data field captures
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      sib_mem_sr <= 1'b0;
      mem_sr <= '0;
    end else if (capture) begin
      sib_mem_sr <= sib_mem_open_q;
      if (sib_mem_open_q) begin
        mem_sr[79:16] <= read_result_q;
      end
    end else if (shift) begin
      sib_mem_sr <= sib_mem_open_q ? mem_sr[0] : link[0];
      if (sib_mem_open_q) begin
        mem_sr <= {link[0], mem_sr[MEM_BITS-1:1]};
      end
    end
  end

  // CFG segment reads back its shadow
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      cfg_sr <= '0;
    end else if (capture) begin
      cfg_sr <= snapshot_wanted_q ? CFG_RESET : cfg_shadow_q;
    end else if (shift) begin
      cfg_sr <= {sib_mem_sr, cfg_sr[CFG_BITS-1:1]};
    end
  end

  // STATUS segment, capture only
  assign status_word = {status_ring_q.event_count, 5'd0, status_ring_q.refine_cancel,
                        update_lost_q || status_ring_q.update_lost, status_ring_q.mem_busy,
                        status_ring_q.bist_fail, status_ring_q.bist_done, status_ring_q.bist_busy,
                        status_ring_q.overflow, status_ring_q.clamp, status_ring_q.port_open,
                        status_ring_q.sweep_done, status_ring_q.cfg_valid};

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_sr <= '0;
    end else if (capture) begin
      status_sr <= status_word;
    end else if (shift) begin
      status_sr <= {cfg_sr[0], status_sr[STATUS_BITS-1:1]};
    end
  end

  assign ring_do = status_sr[0];

  // The acknowledgment synchronizer leaves the ring reset with 0, not with the core's level, so
  // ack_sync is the core's acknowledgment only after both of its stages have sampled ack_q
  // again. ack_valid_q follows the same two edges.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ack_valid_q <= 2'b00;
    end else begin
      ack_valid_q <= {ack_valid_q[0], 1'b1};
    end
  end

  // A transfer is pending until the core's acknowledgment equals request_q. A ring reset returns
  // request_q to 0, which the core takes as one more transfer, so the ring counts it pending
  // while it is held in reset and until ack_sync is valid again. An update is dropped while a
  // transfer is pending.
  assign pending = !ack_valid_q[1] || (request_q != ack_sync);
  assign accept = update && !pending;
  assign issue = !pending && (update || core_wants_sync || snapshot_wanted_q);

  // Open the SIBs from the active path
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      sib_mem_open_q <= 1'b0;
      sib_bist_open_q <= '0;
    end else if (accept) begin
      sib_mem_open_q <= sib_mem_sr;
      sib_bist_open_q <= sib_bist_sr;
    end
  end

  // Update shadows from the active path
  // The shadows and the transfer flags have no ring reset because the core may be copying them
  // when ring_rst_n falls, at any phase of clk. They change only at an issue, when
  // the core has acknowledged the current level of request_q, so every take in the core reads
  // them stable. A ring reset that returns request_q to 0 makes the core take the last issued
  // transfer once more; the shadows and flags hold through the reset and that take, and the
  // first issue after the reset, once the core's acknowledgment of 0 has passed ack_sync, loads
  // the reset values. The CFG segment reads CFG_RESET until then.
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      cfg_shadow_q <= cfg_sr;
      bist_enable_q <= (sib_bist_open_q & bist_enable_sr) | (~sib_bist_open_q & bist_enable_q);
      if (sib_mem_open_q) begin
        mem_op_q <= mem_sr[1:0];
        mem_sel_q <= mem_sr[5:2];
        mem_addr_q <= mem_sr[14:6];
        mem_data_q <= mem_sr[79:16];
      end else begin
        mem_op_q <= 2'd0;
      end
    end else if (issue && snapshot_wanted_q) begin
      cfg_shadow_q <= CFG_RESET;
      bist_enable_q <= '0;
      mem_op_q <= 2'd0;
      mem_sel_q <= 4'd0;
      mem_addr_q <= 9'd0;
      mem_data_q <= 64'd0;
    end

    if (issue) begin
      xfer_cfg_q <= update || core_wants_sync;
      xfer_cmd_toggle_q <= !request_q;
    end

    // Drop the commands of a transfer that a core reset overtook, so they never act twice
    if (core_wants_sync) begin
      xfer_cmd_q <= 1'b0;
    end else if (issue) begin
      xfer_cmd_q <= update;
    end
  end

  // Start a transfer: at an update, at the core's request after its reset, or after ring reset
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request_q <= 1'b0;
      snapshot_wanted_q <= 1'b1;
      update_lost_q <= 1'b0;
    end else begin
      if (issue) begin
        request_q <= !request_q;
        snapshot_wanted_q <= 1'b0;
      end

      if (update && pending) begin
        update_lost_q <= 1'b1;
      end else if (accept && cfg_sr[CFG_CLEAR_FLAGS]) begin
        update_lost_q <= 1'b0;
      end
    end
  end

  // Take the status snapshot and the read result once their toggles arrive
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ack_seen_q <= 1'b0;
      read_seen_q <= 1'b0;
      status_ring_q <= '0;
      read_result_q <= 64'd0;
    end else begin
      ack_seen_q <= ack_sync;
      read_seen_q <= read_sync;
      if (ack_sync != ack_seen_q) begin
        status_ring_q <= status_core_q;
      end
      if (read_sync != read_seen_q) begin
        read_result_q <= host_rd_data;
      end
    end
  end

  assign host_cmd_op = mem_op_q;
  assign host_cmd_mem = mem_sel_q;
  assign host_cmd_addr = mem_addr_q;
  assign host_cmd_data = mem_data_q;

  assign take = (request_sync != request_seen_q);

  // Fire the commands only at the toggle that issued them
  // A ring reset returns request_q to 0, and the core then takes the last transfer once more. Its
  // commands must not act again, and xfer_cmd_q keeps its value through the reset because the
  // core may be taking the transfer at the same time.
  assign take_cmd = take && xfer_cmd_q && (request_sync == xfer_cmd_toggle_q);

  // Copy the shadow and fire the commands that the transfer carries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen_q <= 1'b0;
      cfg_valid <= 1'b0;
      host_cmd_valid <= 1'b0;
      cfg_q.bist_enable <= '0;
      cfg_q.bist_start <= 1'b0;
      cfg_q.group_hold <= '0;
      cfg_q.trig_mask <= '0;
      cfg_q.trig_unit <= '0;
      cfg_q.trig_en <= '0;
      cfg_q.clear_flags <= 1'b0;
      cfg_q.run <= 1'b0;
      cfg_q.refine_en <= 1'b0;
      cfg_q.update_en <= 1'b0;
      cfg_q.mu_k <= CFG_RESET[33:31];
      cfg_q.accept <= CFG_RESET[30:15];
      cfg_q.refractory <= CFG_RESET[14:8];
      cfg_q.thr <= CFG_RESET[7:0];
    end else begin
      request_seen_q <= request_sync;
      cfg_q.clear_flags <= take_cmd && cfg_shadow_q[CFG_CLEAR_FLAGS];
      cfg_q.bist_start <= take_cmd && cfg_shadow_q[CFG_BIST_START];
      host_cmd_valid <= take_cmd && (mem_op_q != 2'd0);
      if (take && xfer_cfg_q) begin
        cfg_valid <= 1'b1;
        cfg_q.bist_enable <= bist_enable_q;
        cfg_q.group_hold <= cfg_shadow_q[169:106];
        cfg_q.trig_mask <= {cfg_shadow_q[98 +: 8], cfg_shadow_q[82 +: 8], cfg_shadow_q[66 +: 8], cfg_shadow_q[50 +: 8]};
        cfg_q.trig_unit <= {cfg_shadow_q[90 +: 8], cfg_shadow_q[74 +: 8], cfg_shadow_q[58 +: 8], cfg_shadow_q[42 +: 8]};
        cfg_q.trig_en <= cfg_shadow_q[41:38];
        cfg_q.run <= cfg_shadow_q[36];
        cfg_q.refine_en <= cfg_shadow_q[35];
        cfg_q.update_en <= cfg_shadow_q[34];
        cfg_q.mu_k <= cfg_shadow_q[33:31];
        cfg_q.accept <= cfg_shadow_q[30:15];
        cfg_q.refractory <= cfg_shadow_q[14:8];
        cfg_q.thr <= cfg_shadow_q[7:0];
      end
    end
  end

  assign cfg = cfg_q;
  assign cmd_clear_flags = cfg_q.clear_flags;
  assign cmd_bist_start = cfg_q.bist_start;

  // Snapshot two cycles after the take, so that it shows the effect of the commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_d1_q <= 1'b0;
      take_d2_q <= 1'b0;
      ack_q <= 1'b0;
      status_core_q <= '0;
    end else begin
      take_d1_q <= take;
      take_d2_q <= take_d1_q;
      if (take_d2_q) begin
        ack_q <= request_seen_q;
        status_core_q <= status;
      end
    end
  end

  // Read results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_toggle_q <= 1'b0;
    end else if (host_rd_valid) begin
      read_toggle_q <= !read_toggle_q;
    end
  end

  // Synchronizers
  sync_bit u_sync_request (.clk(clk), .rst_n(rst_n), .data_in(request_q), .data_out(request_sync));
  sync_bit u_sync_ack (.clk(ring_clk), .rst_n(ring_rst_n), .data_in(ack_q), .data_out(ack_sync));
  sync_bit u_sync_wants (.clk(ring_clk), .rst_n(ring_rst_n), .data_in(!cfg_valid), .data_out(core_wants_sync));
  sync_bit u_sync_read (.clk(ring_clk), .rst_n(ring_rst_n), .data_in(read_toggle_q), .data_out(read_sync));

endmodule
