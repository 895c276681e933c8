// BIST session sequencer

module bist_session (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [13:0] enable,
  input  logic        engine_busy,
  output logic        busy,
  output logic [13:0] sel,
  output logic [13:0] go,
  input  logic [13:0] done_each,
  input  logic [13:0] fail_each,
  output logic        done,
  output logic        fail
);

  typedef enum logic [1:0] {
    IDLE,
    NEXT,
    LAUNCH,
    WAIT
  } state_t;

  // Sessions: T0..T3, T4..T7, H0..H3, COV and COEF
  localparam logic [13:0] SESSION0 = 14'h000f;
  localparam logic [13:0] SESSION1 = 14'h00f0;
  localparam logic [13:0] SESSION2 = 14'h0f00;
  localparam logic [13:0] SESSION3 = 14'h3000;

  state_t      state_q;
  logic [13:0] remaining_q;
  logic [13:0] sel_q;
  logic [13:0] session_mask;
  logic        session_done;

  // Pick the first session with an enabled controller left
  always_comb begin
    if (|(remaining_q & SESSION0)) begin
      session_mask = SESSION0;
    end else if (|(remaining_q & SESSION1)) begin
      session_mask = SESSION1;
    end else if (|(remaining_q & SESSION2)) begin
      session_mask = SESSION2;
    end else begin
      session_mask = SESSION3;
    end
  end

  assign session_done = ((done_each & sel_q) == sel_q);

  // Run the sessions in order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      remaining_q <= 14'd0;
      sel_q <= 14'd0;
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= NEXT;
            remaining_q <= enable;
            done <= 1'b0;
            fail <= 1'b0;
          end
        end
        NEXT: begin
          // Wait for the engines, because a refinement that issued its event still reads the
          // history and writes its template. They go idle a cycle after the port closes otherwise.
          if (remaining_q == 14'd0) begin
            state_q <= IDLE;
            done <= 1'b1;
          end else if (!engine_busy) begin
            state_q <= LAUNCH;
            sel_q <= remaining_q & session_mask;
            remaining_q <= remaining_q & ~session_mask;
          end
        end
        LAUNCH: begin
          state_q <= WAIT;
        end
        default: begin
          if (session_done) begin
            state_q <= NEXT;
            sel_q <= 14'd0;
            fail <= fail || (|(fail_each & sel_q));
          end
        end
      endcase
    end
  end

  // Controllers clear their own done at go, so the wait starts a cycle later
  assign go = (state_q == LAUNCH) ? sel_q : 14'd0;
  assign sel = sel_q;
  assign busy = (state_q != IDLE);

endmodule
