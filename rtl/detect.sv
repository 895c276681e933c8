// Threshold crossing, refractory and snippet scheduling

module detect
  import cocoon_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            stream_on,
  input  logic [7:0]      thr,
  input  logic [6:0]      refractory,
  input  logic            vec_valid,
  input  logic [5:0]      vec_group,
  input  logic [4:0]      vec_slot,
  input  logic            vec_warm,
  input  logic            vec_prior_written,
  input  logic [31:0]     vec_data,
  input  logic            vec_start,
  input  logic [5:0]      vec_start_group,
  output logic            noise_valid,
  output logic [5:0]      noise_group,
  output logic [4:0]      noise_slot,
  output logic [1:0]      snip_req,
  output logic [1:0][4:0] snip_group,
  output logic [1:0][4:0] snip_slot,
  output logic [1:0]      snip_late,
  input  logic [1:0]      snip_ack
);

  // Track a group's snippet after its crossing
  typedef enum logic [1:0] {
    SNIPPET_IDLE,
    SNIPPET_DUE,
    SNIPPET_WAIT,
    SNIPPET_WAIT_LATE
  } snippet_t;

  localparam logic [6:0] NEVER = 7'd127;
  localparam logic [6:0] BEFORE_LAST_FRAME = 7'(SNIPPET_FRAMES - PRE_FRAMES - 2);
  localparam logic [6:0] NOISE_CLEAR = 7'(SNIPPET_FRAMES);

  // Compare every channel with the threshold
  logic [3:0] channel_over;
  logic [3:0][7:0] magnitude;

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      magnitude[channel] = vec_data[8*channel+7] ? 8'(-vec_data[8*channel +: 8]) : vec_data[8*channel +: 8];
      channel_over[channel] = magnitude[channel] >= thr;
    end
  end

  // Register the vector
  logic       stage_valid;
  logic [5:0] stage_group;
  logic [4:0] stage_slot;
  logic       stage_warm;
  logic       stage_prior_written;
  logic       stage_over;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= vec_valid && stream_on;
    end
  end

  always_ff @(posedge clk) begin
    if (vec_valid) begin
      stage_group <= vec_group;
      stage_slot <= vec_slot;
      stage_warm <= vec_warm;
      stage_prior_written <= vec_prior_written;
      stage_over <= |channel_over;
    end
  end

  // Count frames since the last crossing, saturating
  logic [GROUPS-1:0][6:0] since_crossing;

  // Read the group's count one cycle ahead, because vectors of one group are a frame apart
  logic       check_valid;
  logic [5:0] check_group;
  logic [4:0] check_slot;
  logic       check_warm;
  logic       check_prior_written;
  logic       check_over;
  logic [6:0] check_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= stage_valid && stream_on;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      check_group <= stage_group;
      check_slot <= stage_slot;
      check_warm <= stage_warm;
      check_prior_written <= stage_prior_written;
      check_over <= stage_over;
      check_count <= since_crossing[stage_group];
    end
  end

  logic [6:0] elapsed;
  logic [6:0] refractory_floor;
  logic       taken;
  logic       quiet;
  logic       due;

  assign elapsed = (check_count == NEVER) ? NEVER : check_count + 7'd1;
  assign refractory_floor = (refractory < 7'(MIN_REFRACTORY)) ? 7'(MIN_REFRACTORY) : refractory;
  assign taken = check_valid && check_warm && check_over && (elapsed >= refractory_floor);
  assign quiet = check_valid && check_prior_written && !taken && (elapsed >= NOISE_CLEAR);
  assign due = check_valid && !taken && (elapsed == BEFORE_LAST_FRAME);

  // Clear the table while the stream is off, so a restart sees no crossing
  always_ff @(posedge clk) begin
    if (!stream_on) begin
      for (int group = 0; group < GROUPS; group++) begin
        since_crossing[group] <= NEVER;
      end
    end else if (check_valid) begin
      since_crossing[check_group] <= taken ? 7'd0 : elapsed;
    end
  end

  // Report noise vector t-8 when the history slot holds it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_valid <= 1'b0;
    end else begin
      noise_valid <= quiet && stream_on;
    end
  end

  always_ff @(posedge clk) begin
    if (quiet) begin
      noise_group <= check_group;
      noise_slot <= check_slot - 5'(PRE_FRAMES);
    end
  end

  // Keep the newest vector to find a group's frame slot
  logic [4:0] recent_slot;
  logic [5:0] recent_group;

  always_ff @(posedge clk) begin
    if (!stream_on) begin
      recent_slot <= 5'd31;
      recent_group <= 6'd63;
    end else if (vec_valid) begin
      recent_slot <= vec_slot;
      recent_group <= vec_group;
    end
  end

  // Schedule the engine requests
  snippet_t [GROUPS-1:0] snippet;
  logic [1:0][GROUPS_PER_ENGINE-1:0] waiting;
  logic [1:0]      any_waiting;
  logic [1:0][4:0] pick;
  logic [1:0]      start_due;
  logic [1:0]      load_waiting;
  logic [1:0]      load_start;
  logic [1:0][4:0] load_group;
  logic [1:0]      load_behind;
  logic [1:0]      load_late;
  logic [1:0][4:0] load_slot;
  logic [1:0]      request_valid;
  logic [1:0][4:0] request_group;
  logic [1:0][4:0] request_slot;
  logic [1:0]      request_late;

  always_comb begin
    for (int engine = 0; engine < 2; engine++) begin
      for (int local_group = 0; local_group < GROUPS_PER_ENGINE; local_group++) begin
        waiting[engine][local_group] = snippet[GROUPS_PER_ENGINE*engine+local_group] inside {SNIPPET_WAIT, SNIPPET_WAIT_LATE};
      end
      any_waiting[engine] = |waiting[engine];

      // Pick the lowest waiting group
      pick[engine] = 5'd0;
      for (int local_group = GROUPS_PER_ENGINE - 1; local_group >= 0; local_group--) begin
        if (waiting[engine][local_group]) begin
          pick[engine] = 5'(local_group);
        end
      end

      start_due[engine] = vec_start && (vec_start_group[5] == 1'(engine)) && (snippet[vec_start_group] == SNIPPET_DUE);
      load_waiting[engine] = !request_valid[engine] && any_waiting[engine];
      load_start[engine] = !request_valid[engine] && !any_waiting[engine] && start_due[engine];
      load_group[engine] = load_waiting[engine] ? pick[engine] : vec_start_group[4:0];

      // Start the snippet 30 frames before the group's newest vector, or 31 once frame c+23 has passed
      load_behind[engine] = load_waiting[engine] && (snippet[{1'(engine), pick[engine]}] == SNIPPET_WAIT_LATE);
      load_late[engine] = load_behind[engine] || (vec_valid && vec_group == {1'(engine), load_group[engine]});
      load_slot[engine] = recent_slot - 5'({1'(engine), load_group[engine]} > recent_group) + (load_behind[engine] ? 5'd1 : 5'd2);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 2'd0;
      request_late <= 2'd0;
    end else begin
      for (int engine = 0; engine < 2; engine++) begin
        if (!stream_on || snip_ack[engine]) begin
          request_valid[engine] <= 1'b0;
        end else if (load_waiting[engine] || load_start[engine]) begin
          request_valid[engine] <= 1'b1;
          request_late[engine] <= load_late[engine];
        end else if (vec_valid && vec_group == {1'(engine), request_group[engine]}) begin
          request_late[engine] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < 2; engine++) begin
      if (load_waiting[engine] || load_start[engine]) begin
        request_group[engine] <= load_group[engine];
        request_slot[engine] <= load_slot[engine];
      end
    end
  end

  assign snip_req = request_valid;
  assign snip_group = request_group;
  assign snip_slot = request_slot;
  assign snip_late = request_late;

  // Update each group's snippet state
  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      if (!stream_on) begin
        snippet[group] <= SNIPPET_IDLE;
      end else if (load_waiting[group / GROUPS_PER_ENGINE] && pick[group / GROUPS_PER_ENGINE] == 5'(group % GROUPS_PER_ENGINE)) begin
        snippet[group] <= SNIPPET_IDLE;
      end else if (start_due[group / GROUPS_PER_ENGINE] && vec_start_group == 6'(group)) begin
        snippet[group] <= load_start[group / GROUPS_PER_ENGINE] ? SNIPPET_IDLE : SNIPPET_WAIT;
      end else if (vec_valid && vec_group == 6'(group) && snippet[group] inside {SNIPPET_DUE, SNIPPET_WAIT}) begin
        snippet[group] <= SNIPPET_WAIT_LATE;
      end else if (due && check_group == 6'(group)) begin
        snippet[group] <= SNIPPET_DUE;
      end
    end
  end

endmodule
