// Whitening, column-wise multiply-accumulate

module whiten (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stream_on,
  input  logic        word_valid,
  input  logic        word_frame,
  input  logic [11:0] word_data,
  output logic        word_ready,
  output logic        coef_req,
  output logic        coef_we,
  output logic [7:0]  coef_addr,
  output logic [47:0] coef_wdata,
  input  logic        coef_gnt,
  input  logic        coef_rvalid,
  input  logic [47:0] coef_rdata,
  input  logic        upd_req,
  input  logic        upd_we,
  input  logic [7:0]  upd_addr,
  input  logic [47:0] upd_wdata,
  output logic        upd_gnt,
  output logic        upd_rvalid,
  input  logic        upd_lock_req,
  input  logic [5:0]  upd_lock_group,
  output logic        upd_lock_gnt,
  output logic        vec_valid,
  output logic [5:0]  vec_group,
  output logic [4:0]  vec_slot,
  output logic        vec_warm,
  output logic        vec_prior_written,
  output logic [31:0] vec_data,
  output logic        vec_start,
  output logic [5:0]  vec_start_group,
  output logic        last_pop,
  output logic [5:0]  last_pop_group
);

  // Columns are fetched ahead of the words, because the last column must be in hand when its word is popped
  localparam int PREFETCH = 4;

  // Word stream position
  logic       started;
  logic [7:0] pop_channel;
  logic [4:0] frame_slot;
  logic       frame_warm;

  // Column prefetch buffer
  logic [7:0]          fetch_channel;
  logic [2:0]          fetch_count;
  logic [1:0]          fill_index;
  logic [1:0]          head_index;
  logic [PREFETCH-1:0] column_valid;
  logic [47:0]         column [PREFETCH];
  logic [2:0]          fetch_tag;
  logic [2:0]          upd_read_tag;

  // Classify the head word
  logic expect_frame;
  logic head_ready;
  logic word_use;
  logic word_skip;
  logic frame_restart;
  logic flush;

  assign expect_frame = !started || (pop_channel == 8'd0);
  assign head_ready = column_valid[head_index];
  assign word_use = stream_on && word_valid && head_ready && (word_frame == expect_frame);
  assign word_skip = stream_on && word_valid && !word_frame && expect_frame;
  assign frame_restart = stream_on && word_valid && word_frame && !expect_frame;
  assign flush = !stream_on || frame_restart;
  assign word_ready = word_use || word_skip;

  // Flag group boundaries
  assign vec_start = word_use && (pop_channel[1:0] == 2'd0);
  assign vec_start_group = pop_channel[7:2];
  assign last_pop = word_use && (pop_channel[1:0] == 2'd3);
  assign last_pop_group = pop_channel[7:2];

  // Count channels and frames
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      pop_channel <= 8'd0;
      frame_slot <= 5'd0;
      frame_warm <= 1'b0;
    end else if (!stream_on) begin
      started <= 1'b0;
      pop_channel <= 8'd0;
      frame_slot <= 5'd0;
      frame_warm <= 1'b0;
    end else if (frame_restart) begin
      pop_channel <= 8'd0;
    end else if (word_use) begin
      pop_channel <= pop_channel + 8'd1;
      if (word_frame) begin
        started <= 1'b1;
        frame_slot <= started ? frame_slot + 5'd1 : 5'd0;
        frame_warm <= started && (frame_warm || (frame_slot == 5'd7));
      end
    end
  end

  // Hold back column 0 of a locked group
  logic fetch_blocked;
  logic fetch_room;
  logic fetch_req;
  logic fetch_issue;
  logic fetch_arrival;

  assign fetch_blocked = upd_lock_req && (upd_lock_group == fetch_channel[7:2]) && (fetch_channel[1:0] == 2'd0);
  assign fetch_room = (fetch_count != 3'(PREFETCH)) || word_use;
  assign fetch_req = stream_on && !frame_restart && fetch_room && !fetch_blocked;
  assign fetch_issue = fetch_req && coef_gnt;
  assign fetch_arrival = fetch_tag[2] && coef_rvalid;

  // Track fetches in order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_channel <= 8'd0;
      fetch_count <= 3'd0;
      fill_index <= 2'd0;
      head_index <= 2'd0;
      column_valid <= '0;
      fetch_tag <= 3'd0;
    end else if (flush) begin
      fetch_channel <= 8'd0;
      fetch_count <= 3'd0;
      fill_index <= 2'd0;
      head_index <= 2'd0;
      column_valid <= '0;
      fetch_tag <= 3'd0;
    end else begin
      fetch_tag <= {fetch_tag[1:0], fetch_issue};
      fetch_count <= fetch_count + 3'(fetch_issue) - 3'(word_use);
      if (fetch_issue) begin
        fetch_channel <= fetch_channel + 8'd1;
      end
      if (fetch_arrival) begin
        fill_index <= fill_index + 2'd1;
      end
      if (word_use) begin
        head_index <= head_index + 2'd1;
      end
      for (int slot = 0; slot < PREFETCH; slot++) begin
        if (fetch_arrival && (fill_index == 2'(slot))) begin
          column_valid[slot] <= 1'b1;
        end else if (word_use && (head_index == 2'(slot))) begin
          column_valid[slot] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_arrival) begin
      column[fill_index] <= coef_rdata;
    end
  end

  // Share COEF, whitening first
  assign coef_req = fetch_req || upd_req;
  assign coef_we = !fetch_req && upd_we;
  assign coef_addr = fetch_req ? fetch_channel : upd_addr;
  assign coef_wdata = upd_wdata;
  assign upd_gnt = upd_req && !fetch_req && coef_gnt;
  assign upd_rvalid = upd_read_tag[2] && coef_rvalid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_read_tag <= 3'd0;
    end else begin
      upd_read_tag <= {upd_read_tag[1:0], upd_gnt && !upd_we};
    end
  end

  // Grant the lock between vectors
  // A group is busy from the fetch of its column 0 to the pop of its last word, so no vector mixes old and new columns.
  logic [5:0] last_fetch_group;
  logic       lock_busy;
  logic       lock_granted;

  assign last_fetch_group = (fetch_channel[1:0] == 2'd0) ? fetch_channel[7:2] - 6'd1 : fetch_channel[7:2];
  assign lock_busy = ((fetch_count != 3'd0) && (upd_lock_group == last_fetch_group))
                  || (((fetch_count != 3'd0) || (pop_channel[1:0] != 2'd0)) && (upd_lock_group == pop_channel[7:2]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_granted <= 1'b0;
    end else begin
      lock_granted <= upd_lock_req && (lock_granted || !lock_busy);
    end
  end

  assign upd_lock_gnt = lock_granted;

  // Stage 1: sample and column
  logic               sample_valid;
  logic               sample_first;
  logic               sample_last;
  logic signed [11:0] sample;
  logic [47:0]        sample_column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= word_use;
    end
  end

  always_ff @(posedge clk) begin
    if (word_use) begin
      sample_first <= (pop_channel[1:0] == 2'd0);
      sample_last <= (pop_channel[1:0] == 2'd3);
      sample <= word_data;
      sample_column <= column[head_index];
    end
  end

  // Stage 2: four products x_j * W[i][j]
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic signed [23:0] product [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= sample_valid && stream_on;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      product_first <= sample_first;
      product_last <= sample_last;
      for (int row = 0; row < 4; row++) begin
        product[row] <= sample * $signed(sample_column[12*row +: 12]);
      end
    end
  end

  // Stage 3: accumulate, round and saturate
  logic signed [25:0] row_sum [4];
  logic signed [25:0] row_next [4];
  logic signed [17:0] row_rounded [4];
  logic [7:0]         row_out [4];

  // Add the rounding constant with column 0, so the last column needs a single add
  always_comb begin
    for (int row = 0; row < 4; row++) begin
      row_next[row] = (product_first ? 26'sd128 : row_sum[row]) + 26'(product[row]);
      row_rounded[row] = row_next[row][25:8];
      if (row_rounded[row] > 18'sd127) begin
        row_out[row] = 8'sd127;
      end else if (row_rounded[row] < -18'sd127) begin
        row_out[row] = -8'sd127;
      end else begin
        row_out[row] = row_rounded[row][7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      row_sum <= row_next;
    end
    if (product_valid && product_last) begin
      vec_data <= {row_out[3], row_out[2], row_out[1], row_out[0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vec_valid <= 1'b0;
    end else begin
      vec_valid <= product_valid && product_last && stream_on;
    end
  end

  // Count the vectors of each of the last eight frames when it ends
  // A frame start in mid-frame leaves the groups from the cut on without a vector, and their history
  // slots still hold the vector of 32 frames earlier. The end is registered first to keep loads off the
  // pop logic.
  logic            end_cut;
  logic            end_pop;
  logic [5:0]      end_group;
  logic [2:0]      end_slot;
  logic [7:0][6:0] frame_vectors;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_cut <= 1'b0;
      end_pop <= 1'b0;
    end else begin
      end_cut <= frame_restart;
      end_pop <= last_pop;
    end
  end

  always_ff @(posedge clk) begin
    end_group <= pop_channel[7:2];
    end_slot <= frame_slot[2:0];
  end

  always_ff @(posedge clk) begin
    if (end_cut) begin
      frame_vectors[end_slot] <= {1'b0, end_group};
    end else if (end_pop && (end_group == 6'd63)) begin
      frame_vectors[end_slot] <= 7'd64;
    end
  end

  // Tag the vector at the last pop
  // Take the count of frame t-8 here and compare it with the registered group, because the pop channel
  // already leads the worst func path into the detector.
  logic [6:0] prior_vectors;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vec_group <= 6'd0;
      vec_slot <= 5'd0;
      vec_warm <= 1'b0;
      prior_vectors <= 7'd0;
    end else if (last_pop) begin
      vec_group <= pop_channel[7:2];
      vec_slot <= frame_slot;
      vec_warm <= frame_warm;
      prior_vectors <= frame_warm ? frame_vectors[frame_slot[2:0]] : 7'd0;
    end
  end

  assign vec_prior_written = {1'b0, vec_group} < prior_vectors;

endmodule
