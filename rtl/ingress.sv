// Sample port capture and clock-crossing FIFO

module ingress (
  input  logic        clk_smp,
  input  logic        rst_fifo_wr_n,
  input  logic        smp_frame,
  input  logic        smp_valid,
  input  logic [11:0] smp_data,
  input  logic        clk,
  input  logic        rst_fifo_rd_n,
  input  logic        rst_core_n,
  input  logic        port_enable,
  output logic        stream_on,
  output logic        word_valid,
  output logic        word_frame,
  output logic [11:0] word_data,
  input  logic        word_ready,
  input  logic        clear_flags,
  output logic        overflow
);

  // FIFO entries of frame and data
  logic [12:0] entry [8];

  // Write side state
  logic       write_enable_sync;
  logic       accepting;
  logic [3:0] write_binary;
  logic [3:0] write_gray;
  logic [3:0] read_gray_at_write;
  logic       overflow_toggle;

  // Read side state
  logic       stream_q;
  logic [3:0] read_binary;
  logic [3:0] read_gray;
  logic [3:0] write_gray_at_read;

  // Synchronize enable and read pointer
  // The write side takes the registered stream_q, so that no glitch of the enable logic
  // ahead of it can reach the synchronizer.
  sync_bit u_sync_enable (
    .clk      (clk_smp),
    .rst_n    (rst_fifo_wr_n),
    .data_in  (stream_q),
    .data_out (write_enable_sync)
  );

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_pointer_sync
      sync_bit u_sync_read (
        .clk      (clk_smp),
        .rst_n    (rst_fifo_wr_n),
        .data_in  (read_gray[bit_index]),
        .data_out (read_gray_at_write[bit_index])
      );
      sync_bit u_sync_write (
        .clk      (clk),
        .rst_n    (rst_fifo_rd_n),
        .data_in  (write_gray[bit_index]),
        .data_out (write_gray_at_read[bit_index])
      );
    end
  endgenerate

  // Capture on the falling edge
  // Words are taken from the first frame start seen while enabled, until the enable falls.
  logic       word_offered;
  logic       fifo_full;
  logic       write_enable;
  logic [3:0] write_next;

  assign word_offered = smp_valid && write_enable_sync && (accepting || smp_frame);
  assign fifo_full = (write_gray == {~read_gray_at_write[3:2], read_gray_at_write[1:0]});
  assign write_enable = word_offered && !fifo_full;
  assign write_next = write_binary + 4'd1;

  always_ff @(negedge clk_smp or negedge rst_fifo_wr_n) begin
    if (!rst_fifo_wr_n) begin
      accepting <= 1'b0;
      write_binary <= 4'd0;
      write_gray <= 4'd0;
      overflow_toggle <= 1'b0;
    end else begin
      accepting <= write_enable_sync && (accepting || (smp_valid && smp_frame));
      if (write_enable) begin
        write_binary <= write_next;
        write_gray <= write_next ^ (write_next >> 1);
      end
      if (word_offered && fifo_full) begin
        overflow_toggle <= !overflow_toggle;
      end
    end
  end

  always_ff @(negedge clk_smp) begin
    if (write_enable) begin
      entry[write_binary[2:0]] <= {smp_frame, smp_data};
    end
  end

  // Pop, or drain while the stream is off
  logic       fifo_empty;
  logic       read_enable;
  logic [3:0] read_next;

  assign fifo_empty = (read_gray == write_gray_at_read);
  // Gate the outputs to the core with the reset itself
  // The reset leaves its chain just after a clk edge, so the gate closes them through a timed path
  // in the cycle where the clear of the read side, which static timing does not follow, takes effect.
  assign word_valid = stream_q && rst_fifo_rd_n && !fifo_empty;
  assign read_enable = !fifo_empty && (!stream_q || word_ready);
  assign read_next = read_binary + 4'd1;
  assign {word_frame, word_data} = entry[read_binary[2:0]];
  assign stream_on = stream_q && rst_fifo_rd_n;

  always_ff @(posedge clk or negedge rst_fifo_rd_n) begin
    if (!rst_fifo_rd_n) begin
      stream_q <= 1'b0;
      read_binary <= 4'd0;
      read_gray <= 4'd0;
    end else begin
      stream_q <= port_enable;
      if (read_enable) begin
        read_binary <= read_next;
        read_gray <= read_next ^ (read_next >> 1);
      end
    end
  end

  // Carry overflow events as a toggle
  logic overflow_toggle_sync;
  logic overflow_toggle_seen;

  sync_bit u_sync_overflow (
    .clk      (clk),
    .rst_n    (rst_fifo_rd_n),
    .data_in  (overflow_toggle),
    .data_out (overflow_toggle_sync)
  );

  always_ff @(posedge clk or negedge rst_fifo_rd_n) begin
    if (!rst_fifo_rd_n) begin
      overflow_toggle_seen <= 1'b0;
    end else begin
      overflow_toggle_seen <= overflow_toggle_sync;
    end
  end

  // An event in the clearing cycle is kept
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      overflow <= 1'b0;
    end else begin
      overflow <= (overflow && !clear_flags) || (rst_fifo_rd_n && (overflow_toggle_sync != overflow_toggle_seen));
    end
  end

endmodule
