// Noise covariance accumulation

module covariance (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        update_en,
  input  logic [63:0] group_hold,
  input  logic        noise_valid,
  input  logic [5:0]  noise_group,
  input  logic [4:0]  noise_slot,
  output logic        nz_req,
  output logic [5:0]  nz_group,
  output logic [4:0]  nz_slot,
  input  logic        nz_gnt,
  input  logic        nz_rvalid,
  input  logic [31:0] nz_data,
  output logic        cov_req,
  output logic        cov_we,
  output logic [8:0]  cov_addr,
  output logic [63:0] cov_wdata,
  input  logic        cov_gnt,
  input  logic        cov_rvalid,
  input  logic [63:0] cov_rdata,
  output logic        upd_req,
  output logic [5:0]  upd_group,
  input  logic        upd_ack,
  input  logic        upd_cov_req,
  input  logic        upd_cov_we,
  input  logic [8:0]  upd_cov_addr,
  input  logic [63:0] upd_cov_wdata,
  output logic        upd_cov_gnt,
  output logic        upd_cov_rvalid,
  output logic        sweep_done
);

  localparam int QUEUE = 4;

  // Groups waiting for their update
  logic [63:0] pending;

  // Clear the array after reset
  logic [1:0] sweep_delay;
  logic [8:0] sweep_address;
  logic       sweep_active;

  assign sweep_active = sweep_delay[1] && !sweep_done;

  // Start the sweep two cycles late
  // The SRAM enables leave reset through their own synchronizer and would drop the first writes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_delay <= 2'd0;
      sweep_address <= 9'd0;
      sweep_done <= 1'b0;
    end else begin
      sweep_delay <= {sweep_delay[0], 1'b1};
      if (sweep_active && cov_gnt) begin
        sweep_address <= sweep_address + 9'd1;
        if (sweep_address == 9'd511) begin
          sweep_done <= 1'b1;
        end
      end
    end
  end

  // Queue enabled noise vectors
  logic [5:0] queue_group [QUEUE];
  logic [4:0] queue_slot [QUEUE];
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;
  logic       queue_push;
  logic       queue_pop;
  logic [5:0] head_group;

  assign queue_push = noise_valid && update_en && !group_hold[noise_group] && (queue_count != 3'(QUEUE));
  assign head_group = queue_group[queue_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_group[queue_tail] <= noise_group;
      queue_slot[queue_tail] <= noise_slot;
    end
  end

  // Set while the vector in flight reaches the count
  logic count_full;

  // Fetch the next vector during the current one
  logic        fetch_wait;
  logic        next_valid;
  logic [5:0]  next_group;
  logic [31:0] next_vector;
  logic        fetch_start;

  assign fetch_start = (queue_count != 3'd0) && !nz_req && !fetch_wait && !next_valid;
  assign queue_pop = fetch_start;

  // Drop vectors of pending groups
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nz_req <= 1'b0;
      fetch_wait <= 1'b0;
    end else begin
      if (fetch_start && !pending[head_group]) begin
        nz_req <= 1'b1;
      end else if (nz_gnt) begin
        nz_req <= 1'b0;
      end
      if (nz_req && nz_gnt) begin
        fetch_wait <= 1'b1;
      end else if (nz_rvalid) begin
        fetch_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_start) begin
      nz_group <= head_group;
      nz_slot <= queue_slot[queue_head];
    end
    if (fetch_wait && nz_rvalid) begin
      next_vector <= nz_data;
      next_group <= nz_group;
    end
  end

  // Read-modify-write, one read every other cycle
  logic        acc_active;
  logic [5:0]  acc_group;
  logic [2:0]  acc_word;
  logic [31:0] acc_vector;
  logic        acc_start;
  logic        acc_last_read;
  logic        acc_first_read;
  logic        acc_read;
  logic        acc_read_grant;
  logic        acc_write;
  logic [2:0]  read_tag;
  logic [8:0]  read_address [3];

  assign acc_write = read_tag[2] && cov_rvalid;
  assign acc_read = acc_active && !sweep_active && !acc_write && !read_tag[0];
  assign acc_read_grant = acc_read && cov_gnt;
  assign acc_first_read = acc_read_grant && (acc_word == 3'd0);
  assign acc_last_read = acc_read_grant && (acc_word == 3'd7);

  // Hand over at the last read, so the next vector's first read follows two cycles later
  // A vector whose group reached the count in the vector still being written is dropped here.
  logic acc_turn;
  logic next_blocked;

  assign acc_turn = next_valid && (!acc_active || acc_last_read);
  assign next_blocked = pending[next_group] || (count_full && (next_group == acc_group));
  assign acc_start = acc_turn && !next_blocked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      acc_active <= 1'b0;
      acc_word <= 3'd0;
      read_tag <= 3'd0;
    end else begin
      if (fetch_wait && nz_rvalid) begin
        next_valid <= 1'b1;
      end else if (acc_first_read || (acc_turn && next_blocked)) begin
        next_valid <= 1'b0;
      end
      if (acc_start) begin
        acc_active <= 1'b1;
        acc_word <= 3'd0;
      end else if (acc_read_grant) begin
        acc_word <= acc_word + 3'd1;
        if (acc_word == 3'd7) begin
          acc_active <= 1'b0;
        end
      end
      read_tag <= {read_tag[1:0], acc_read_grant};
    end
  end

  // Swap the vector at the first read
  // The previous vector's last product is formed in that cycle.
  always_ff @(posedge clk) begin
    if (acc_start) begin
      acc_group <= next_group;
    end
    if (acc_first_read) begin
      acc_vector <= next_vector;
    end
    read_address[0] <= {acc_group, acc_word};
    read_address[1] <= read_address[0];
    read_address[2] <= read_address[1];
  end

  // Form y_i*y_j for entries 2r and 2r+1
  // One multiplier serves both entries in the two cycles after the read.
  logic [2:0]         product_word;
  logic               product_high_turn;
  logic signed [7:0]  y_row;
  logic signed [7:0]  y_column;
  logic signed [15:0] product;
  logic signed [15:0] product_low;
  logic signed [15:0] product_high;

  assign product_high_turn = read_tag[1];
  assign product_word = product_high_turn ? read_address[1][2:0] : read_address[0][2:0];
  assign y_row = acc_vector[8*product_word[2:1] +: 8];
  assign y_column = acc_vector[8*{product_word[0], product_high_turn} +: 8];
  assign product = y_row * y_column;

  always_ff @(posedge clk) begin
    if (read_tag[0]) begin
      product_low <= product;
    end
    if (read_tag[1]) begin
      product_high <= product;
    end
  end

  // Add to the returning word
  // Entry 4 counts the vectors instead of holding C[1][0].
  logic               count_word;
  logic signed [31:0] sum_low;
  logic signed [31:0] sum_high;

  assign count_word = (read_address[2][2:0] == 3'd2);
  assign sum_low = $signed(cov_rdata[31:0]) + (count_word ? 32'sd1 : 32'(product_low));
  assign sum_high = $signed(cov_rdata[63:32]) + 32'(product_high);

  // Mark the group after its last word is written, so the update reads a complete matrix
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_full <= 1'b0;
      pending <= 64'd0;
    end else begin
      if (acc_write && count_word && cov_gnt) begin
        count_full <= (cov_rdata[31:10] != 22'd0) || (cov_rdata[9:0] == 10'h3ff);
      end else if (acc_write && (read_address[2][2:0] == 3'd7)) begin
        count_full <= 1'b0;
      end
      for (int g = 0; g < 64; g++) begin
        if (acc_write && cov_gnt && (read_address[2] == {6'(g), 3'd7}) && count_full) begin
          pending[g] <= 1'b1;
        end else if (upd_ack && (upd_group == 6'(g))) begin
          pending[g] <= 1'b0;
        end
      end
    end
  end

  // Offer pending groups in turn
  logic [5:0] scan_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_group <= 6'd0;
      upd_req <= 1'b0;
      upd_group <= 6'd0;
    end else if (upd_req) begin
      if (upd_ack) begin
        upd_req <= 1'b0;
        scan_group <= scan_group + 6'd1;
      end
    end else if (pending[scan_group] && update_en && !group_hold[scan_group]) begin
      upd_req <= 1'b1;
      upd_group <= scan_group;
    end else begin
      scan_group <= scan_group + 6'd1;
    end
  end

  // Arbitrate the COV port
  // The sweep goes first, then accumulation writes and reads, then the update.
  logic client_read;

  assign upd_cov_gnt = upd_cov_req && !sweep_active && !acc_write && !acc_read && cov_gnt;
  assign cov_req = sweep_active || acc_write || acc_read || upd_cov_req;

  always_comb begin
    if (sweep_active) begin
      cov_we = 1'b1;
      cov_addr = sweep_address;
      cov_wdata = 64'd0;
    end else if (acc_write) begin
      cov_we = 1'b1;
      cov_addr = read_address[2];
      cov_wdata = {sum_high, sum_low};
    end else if (acc_read) begin
      cov_we = 1'b0;
      cov_addr = {acc_group, acc_word};
      cov_wdata = {sum_high, sum_low};
    end else begin
      cov_we = upd_cov_we;
      cov_addr = upd_cov_addr;
      cov_wdata = upd_cov_wdata;
    end
  end

  logic [2:0] client_tag;

  assign client_read = upd_cov_gnt && !upd_cov_we;
  assign upd_cov_rvalid = client_tag[2] && cov_rvalid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      client_tag <= 3'd0;
    end else begin
      client_tag <= {client_tag[1:0], client_read};
    end
  end

endmodule
