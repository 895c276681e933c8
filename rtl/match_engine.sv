// Template matching engine with sign-LMS refinement

module match_engine
  import cocoon_pkg::*;
#(
  parameter int ENGINE = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             stream_on,
  input  logic [15:0]      accept,
  input  logic             refine_en,
  input  logic [31:0]      group_hold,
  input  logic             snip_req,
  input  logic [4:0]       snip_group,
  input  logic [4:0]       snip_slot,
  input  logic             snip_late,
  output logic             snip_ack,
  input  logic             vec_valid,
  input  logic [5:0]       vec_group,
  input  logic [4:0]       vec_slot,
  input  logic [31:0]      vec_data,
  input  logic             last_pop,
  input  logic [5:0]       last_pop_group,
  output logic             hist_req,
  output logic [4:0]       hist_group,
  output logic [2:0]       hist_q,
  input  logic             hist_gnt,
  input  logic             hist_rvalid,
  input  logic [127:0]     hist_data,
  output logic [3:0]       t_req,
  output logic [3:0]       t_we,
  output logic [3:0][8:0]  t_addr,
  output logic [3:0][63:0] t_wdata,
  input  logic [3:0]       t_gnt,
  input  logic [3:0]       t_rvalid,
  input  logic [3:0][63:0] t_rdata,
  input  logic             host_t_write,
  input  logic [2:0]       host_t_mem,
  input  logic [8:0]       host_t_addr,
  output logic             evt_valid,
  output logic [7:0]       evt_code,
  output logic             refine_cancel,
  output logic             engine_busy
);

  // Count jobs 0 to 3 for scoring and 4 to 7 for refinement of the same chunks
  localparam logic [3:0] SCORE_JOBS = 4'd4;
  localparam logic [3:0] ALL_JOBS = 4'd8;
  localparam logic ENGINE_BIT = 1'(ENGINE);

  // Hold the snippet context
  logic        busy;
  logic        decision;
  logic        accepted;
  logic        less;
  logic [1:0]  final_template;
  logic [14:0] final_sad;
  logic [4:0]  group_index;
  logic [4:0]  base_slot;
  logic        late;
  logic        refine_go;
  logic [1:0]  best_template;
  logic [14:0] best_sad;
  logic [3:0]  job_limit;
  logic        keep_on;

  assign snip_ack = snip_req && !busy && stream_on;
  assign job_limit = refine_go ? ALL_JOBS : SCORE_JOBS;
  assign engine_busy = busy;

  // A port close drops a snippet up to its decision, but a refinement whose event is issued
  // must write back every chunk, so the write-back runs on with the stream off.
  assign keep_on = stream_on || refine_go;

  // Capture the last frame by bypass
  logic        watching;
  logic [4:0]  watch_group;
  logic [4:0]  watch_slot;
  logic        vector_hit;
  logic        vector_miss;
  logic        pop_hit;
  logic        bypass_seen;
  logic        last_pop_seen;
  logic [31:0] last_frame;

  // Watch from the acknowledge cycle on, so a vector in that cycle is not missed
  always_comb begin
    if (busy) begin
      watch_group = group_index;
      watch_slot = base_slot - 5'd1;
      watching = !late && !bypass_seen;
    end else begin
      watch_group = snip_group;
      watch_slot = snip_slot - 5'd1;
      watching = snip_ack && !snip_late;
    end
  end

  assign vector_hit = watching && vec_valid && (vec_group == {ENGINE_BIT, watch_group}) && (vec_slot == watch_slot);
  // Fall back to history if the group's vector carries another slot, so the engine never waits forever
  assign vector_miss = watching && vec_valid && (vec_group == {ENGINE_BIT, watch_group}) && (vec_slot != watch_slot);
  assign pop_hit = watching && last_pop && (last_pop_group == {ENGINE_BIT, watch_group});

  always_ff @(posedge clk) begin
    if (vector_hit) begin
      last_frame <= vec_data;
    end
  end

  // Track the job pointers
  logic       gather_active;
  logic [3:0] gather_job;
  logic [1:0] gather_read;
  logic [3:0] issue_job;
  logic [1:0] issue_template;
  logic [3:0] write_job;
  logic [3:0] release_job;
  logic [1:0] rotation;
  logic [1:0] last_read;
  logic [3:0] gather_next_job;
  logic       gather_open;

  assign rotation = base_slot[1:0];
  assign last_read = (rotation == 2'd0) ? 2'd1 : 2'd2;

  // Free a buffer once its earlier job no longer reads it
  assign release_job = (issue_job < write_job) ? issue_job : write_job;
  assign gather_next_job = (gather_active && hist_gnt && gather_read == last_read) ? gather_job + 4'd1 : gather_job;
  assign gather_open = (gather_next_job < job_limit) && ({1'b0, gather_next_job} < {1'b0, release_job} + 5'd2);

  // Read history
  assign hist_req = gather_active;
  assign hist_group = group_index;
  assign hist_q = base_slot[4:2] + {gather_job[1:0], 1'b0} + {1'b0, gather_read};

  // Drive the template port
  logic [1:0] issue_chunk;
  logic       issue_refine;
  logic       issue_bypass;
  logic       issue_ready;
  logic [1:0] write_chunk;
  logic       write_buffer;
  logic       write_due;
  logic       write_cancel;
  logic       write_go;
  logic       write_skip;
  logic       read_go;
  logic       template_ready;
  logic [1:0] refined_ready;
  logic [3:0] cancelled;
  logic       host_hit;
  logic [1:0] host_chunk;
  logic       cancel_new;
  logic [1:0] select_template;
  logic [1:0] select_chunk;

  logic [1:0][255:0] chunk_buffer;

  assign issue_chunk = issue_job[1:0];
  assign issue_refine = issue_job[2];
  assign issue_bypass = (issue_chunk == 2'd3) && !late;

  // Allow chunk 3 template reads once the last pop is seen, because the vector follows WHITEN_LAG cycles later
  assign issue_ready = busy && (issue_job < job_limit) && (gather_job > issue_job) && (!issue_bypass || last_pop_seen || bypass_seen);

  assign write_chunk = write_job[1:0];
  assign write_buffer = write_job[0];
  assign write_due = busy && (write_job < ALL_JOBS) && refined_ready[write_buffer];

  // Cancel a refinement chunk that the host writes before it is written back. host_t_write arrives the
  // cycle after the host grant and is used directly, so a write-back due in that cycle is held back too.
  assign host_hit = busy && refine_go && host_t_write && ((host_t_mem >> 2) == 3'(ENGINE)) && (host_t_addr[8:2] == {group_index, best_template});
  assign host_chunk = host_t_addr[1:0];
  assign cancel_new = host_hit && (write_job < ALL_JOBS) && (host_chunk >= write_chunk) && !cancelled[host_chunk];
  assign write_cancel = cancelled[write_chunk] || (host_hit && host_chunk == write_chunk);

  // Issue only when all four macros grant, so no access is split
  assign template_ready = &t_gnt;
  assign write_go = write_due && !write_cancel && template_ready;
  assign write_skip = write_due && write_cancel;
  assign read_go = issue_ready && !write_due && template_ready;

  assign select_template = (issue_refine || write_due) ? best_template : issue_template;
  assign select_chunk = write_due ? write_chunk : issue_chunk;

  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      t_req[macro] = read_go || write_go;
      t_we[macro] = write_go;
      t_addr[macro] = {group_index, select_template, select_chunk};
      t_wdata[macro] = chunk_buffer[write_buffer][64*macro +: 64];
    end
  end

  // Latch the snippet context
  always_ff @(posedge clk) begin
    if (snip_ack) begin
      group_index <= snip_group;
      base_slot <= snip_slot;
      late <= snip_late || vector_miss;
    end else if (vector_miss) begin
      late <= 1'b1;
    end
  end

  // Step the pointers and flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      refine_go <= 1'b0;
      bypass_seen <= 1'b0;
      last_pop_seen <= 1'b0;
      gather_active <= 1'b0;
      gather_job <= 4'd0;
      gather_read <= 2'd0;
      issue_job <= 4'd0;
      issue_template <= 2'd0;
      write_job <= SCORE_JOBS;
      cancelled <= 4'd0;
      refine_cancel <= 1'b0;
    end else if (!keep_on) begin
      busy <= 1'b0;
      refine_go <= 1'b0;
      bypass_seen <= 1'b0;
      last_pop_seen <= 1'b0;
      gather_active <= 1'b0;
      refine_cancel <= 1'b0;
    end else if (snip_ack) begin
      busy <= 1'b1;
      refine_go <= 1'b0;
      bypass_seen <= vector_hit;
      last_pop_seen <= pop_hit;
      gather_active <= 1'b1;
      gather_job <= 4'd0;
      gather_read <= 2'd0;
      issue_job <= 4'd0;
      issue_template <= 2'd0;
      write_job <= SCORE_JOBS;
      cancelled <= 4'd0;
      refine_cancel <= 1'b0;
    end else begin
      // Note the bypass and the last pop
      if (vector_hit) begin
        bypass_seen <= 1'b1;
      end
      if (pop_hit) begin
        last_pop_seen <= 1'b1;
      end

      // Advance the history reads
      if (gather_active && hist_gnt) begin
        if (gather_read == last_read) begin
          gather_job <= gather_job + 4'd1;
          gather_read <= 2'd0;
          gather_active <= gather_open;
        end else begin
          gather_read <= gather_read + 2'd1;
        end
      end else if (!gather_active && busy) begin
        gather_active <= gather_open;
      end

      // Advance the template reads
      if (read_go) begin
        if (issue_refine || issue_template == 2'd3) begin
          issue_job <= issue_job + 4'd1;
          issue_template <= 2'd0;
        end else begin
          issue_template <= issue_template + 2'd1;
        end
      end

      // Advance the write-back
      if (write_go || write_skip) begin
        write_job <= write_job + 4'd1;
      end
      if (cancel_new) begin
        cancelled[host_chunk] <= 1'b1;
      end
      refine_cancel <= cancel_new;

      // Refine after an accept, otherwise release
      if (decision) begin
        if (accepted && refine_en && !group_hold[group_index]) begin
          refine_go <= 1'b1;
        end else begin
          busy <= 1'b0;
        end
      end
      if ((write_go || write_skip) && write_job == ALL_JOBS - 4'd1) begin
        busy <= 1'b0;
        refine_go <= 1'b0;
      end
    end
  end

  // Tag the history reads
  logic [SRAM_LATENCY-1:0] hist_tag_valid;
  logic [SRAM_LATENCY-1:0] hist_tag_buffer;
  logic [SRAM_LATENCY-1:0][1:0] hist_tag_read;
  logic hist_arrive;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_tag_valid <= '0;
    end else begin
      hist_tag_valid <= {hist_tag_valid[SRAM_LATENCY-2:0], gather_active && hist_gnt} & {SRAM_LATENCY{keep_on}};
    end
  end

  always_ff @(posedge clk) begin
    hist_tag_buffer <= {hist_tag_buffer[SRAM_LATENCY-2:0], gather_job[0]};
    hist_tag_read <= {hist_tag_read[SRAM_LATENCY-2:0], gather_read};
  end

  assign hist_arrive = hist_tag_valid[SRAM_LATENCY-1] && hist_rvalid;

  // Tag the template reads
  logic [SRAM_LATENCY-1:0] t_tag_valid;
  logic [SRAM_LATENCY-1:0] t_tag_refine;
  logic [SRAM_LATENCY-1:0] t_tag_buffer;
  logic [SRAM_LATENCY-1:0] t_tag_bypass;
  logic [SRAM_LATENCY-1:0][1:0] t_tag_chunk;
  logic [SRAM_LATENCY-1:0][1:0] t_tag_template;
  logic t_arrive;
  logic score_arrive;
  logic refine_arrive;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t_tag_valid <= '0;
    end else begin
      t_tag_valid <= {t_tag_valid[SRAM_LATENCY-2:0], read_go} & {SRAM_LATENCY{keep_on}};
    end
  end

  always_ff @(posedge clk) begin
    t_tag_refine <= {t_tag_refine[SRAM_LATENCY-2:0], issue_refine};
    t_tag_buffer <= {t_tag_buffer[SRAM_LATENCY-2:0], issue_job[0]};
    t_tag_bypass <= {t_tag_bypass[SRAM_LATENCY-2:0], issue_bypass};
    t_tag_chunk <= {t_tag_chunk[SRAM_LATENCY-2:0], issue_chunk};
    t_tag_template <= {t_tag_template[SRAM_LATENCY-2:0], issue_template};
  end

  assign t_arrive = t_tag_valid[SRAM_LATENCY-1] && (&t_rvalid);
  assign score_arrive = t_arrive && !t_tag_refine[SRAM_LATENCY-1];
  assign refine_arrive = t_arrive && t_tag_refine[SRAM_LATENCY-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refined_ready <= 2'd0;
    end else if (!keep_on || snip_ack) begin
      refined_ready <= 2'd0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (refine_arrive && t_tag_buffer[SRAM_LATENCY-1] == 1'(buffer)) begin
          refined_ready[buffer] <= 1'b1;
        end else if ((write_go || write_skip) && write_buffer == 1'(buffer)) begin
          refined_ready[buffer] <= 1'b0;
        end
      end
    end
  end

  // Form the lane operands
  logic [3:0][31:0]  hist_slot;
  logic [255:0]      snippet_operand;
  logic [255:0]      template_operand;
  logic [31:0][8:0]  lane_difference;
  logic [31:0][7:0]  lane_magnitude;
  logic [255:0]      refined;

  // Reorder the slots, which arrive as 4q and 4q+2 from parity 0 and as 4q+1 and 4q+3 from parity 1
  assign hist_slot[0] = hist_data[31:0];
  assign hist_slot[1] = hist_data[95:64];
  assign hist_slot[2] = hist_data[63:32];
  assign hist_slot[3] = hist_data[127:96];

  always_comb begin
    snippet_operand = chunk_buffer[t_tag_buffer[SRAM_LATENCY-1]];
    if (t_tag_bypass[SRAM_LATENCY-1]) begin
      snippet_operand[255:224] = last_frame;
    end
  end

  assign template_operand = t_rdata;

  // Step toward the snippet without saturation, because a sample never lies beyond -128 or 127
  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      lane_difference[lane] = {snippet_operand[8*lane+7], snippet_operand[8*lane +: 8]} - {template_operand[8*lane+7], template_operand[8*lane +: 8]};
      lane_magnitude[lane] = lane_difference[lane][8] ? 8'(-lane_difference[lane]) : lane_difference[lane][7:0];
      if (lane_difference[lane][8]) begin
        refined[8*lane +: 8] = template_operand[8*lane +: 8] - 8'd1;
      end else if (lane_difference[lane] != 9'd0) begin
        refined[8*lane +: 8] = template_operand[8*lane +: 8] + 8'd1;
      end else begin
        refined[8*lane +: 8] = template_operand[8*lane +: 8];
      end
    end
  end

  // Fill the chunk buffers
  logic [7:0][3:0] frame_position;

  always_comb begin
    for (int frame = 0; frame < 8; frame++) begin
      frame_position[frame] = 4'(frame) + {2'd0, rotation};
    end
  end

  always_ff @(posedge clk) begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      for (int frame = 0; frame < 8; frame++) begin
        if (refine_arrive && t_tag_buffer[SRAM_LATENCY-1] == 1'(buffer)) begin
          chunk_buffer[buffer][32*frame +: 32] <= refined[32*frame +: 32];
        end else if (hist_arrive && hist_tag_buffer[SRAM_LATENCY-1] == 1'(buffer) && hist_tag_read[SRAM_LATENCY-1] == frame_position[frame][3:2]) begin
          chunk_buffer[buffer][32*frame +: 32] <= hist_slot[frame_position[frame][1:0]];
        end
      end
    end
  end

  // Take absolute differences
  logic             difference_valid;
  logic [1:0]       difference_template;
  logic [1:0]       difference_chunk;
  logic [31:0][7:0] lane_sad;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= score_arrive && stream_on;
    end
  end

  always_ff @(posedge clk) begin
    if (score_arrive) begin
      difference_template <= t_tag_template[SRAM_LATENCY-1];
      difference_chunk <= t_tag_chunk[SRAM_LATENCY-1];
      lane_sad <= lane_magnitude;
    end
  end

  // Add four lanes per quarter sum
  logic             quarter_valid;
  logic [1:0]       quarter_template;
  logic [1:0]       quarter_chunk;
  logic [7:0][9:0]  quarter_sum;
  logic [7:0][9:0]  quarter_next;

  always_comb begin
    for (int quarter = 0; quarter < 8; quarter++) begin
      quarter_next[quarter] = (10'(lane_sad[4*quarter]) + 10'(lane_sad[4*quarter+1])) +
                              (10'(lane_sad[4*quarter+2]) + 10'(lane_sad[4*quarter+3]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quarter_valid <= 1'b0;
    end else begin
      quarter_valid <= difference_valid && stream_on;
    end
  end

  always_ff @(posedge clk) begin
    if (difference_valid) begin
      quarter_template <= difference_template;
      quarter_chunk <= difference_chunk;
      quarter_sum <= quarter_next;
    end
  end

  // Add two quarter sums per partial sum
  logic             partial_valid;
  logic [1:0]       partial_template;
  logic [1:0]       partial_chunk;
  logic [3:0][10:0] partial_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= quarter_valid && stream_on;
    end
  end

  always_ff @(posedge clk) begin
    if (quarter_valid) begin
      partial_template <= quarter_template;
      partial_chunk <= quarter_chunk;
      for (int part = 0; part < 4; part++) begin
        partial_sum[part] <= 11'(quarter_sum[2*part]) + 11'(quarter_sum[2*part+1]);
      end
    end
  end

  logic        sum_valid;
  logic [1:0]  sum_template;
  logic [1:0]  sum_chunk;
  logic [12:0] chunk_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= partial_valid && stream_on;
    end
  end

  always_ff @(posedge clk) begin
    if (partial_valid) begin
      sum_template <= partial_template;
      sum_chunk <= partial_chunk;
      chunk_sum <= (13'(partial_sum[0]) + 13'(partial_sum[1])) + (13'(partial_sum[2]) + 13'(partial_sum[3]));
    end
  end

  // Accumulate the SADs
  logic [3:0][14:0] sad;
  logic             final_valid;

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      if (sum_chunk == 2'd0) begin
        sad[sum_template] <= 15'(chunk_sum);
      end else begin
        sad[sum_template] <= sad[sum_template] + 15'(chunk_sum);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= sum_valid && sum_chunk == 2'd3 && stream_on;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      final_template <= sum_template;
    end
  end

  // Pick the best of four, lowest index on a tie
  assign final_sad = sad[final_template];
  assign less = final_sad < best_sad;
  assign decision = final_valid && final_template == 2'd3;
  assign accepted = {1'b0, less ? final_sad : best_sad} < accept;

  always_ff @(posedge clk) begin
    if (final_valid && (final_template == 2'd0 || less)) begin
      best_sad <= final_sad;
      best_template <= final_template;
    end
  end

  // Report the event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_valid <= 1'b0;
      evt_code <= 8'd0;
    end else begin
      evt_valid <= decision && accepted && stream_on;
      if (decision) begin
        evt_code <= {ENGINE_BIT, group_index, less ? 2'd3 : best_template};
      end
    end
  end

endmodule
