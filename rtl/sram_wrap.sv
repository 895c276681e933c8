// Single-port SRAM with arbiter and BIST port

module sram_wrap #(
  parameter int WORDS = 512,
  parameter int BITS = 64,
  parameter bit MASKED = 1'b0,
  parameter int AW = $clog2(WORDS)
) (
  input  logic            clk,
  input  logic            rst_sram_n,
  input  logic            scan_en,

  input  logic            fn_req,
  input  logic            fn_we,
  input  logic [AW-1:0]   fn_addr,
  input  logic [BITS-1:0] fn_wdata,
  input  logic [BITS-1:0] fn_wmask,
  output logic            fn_gnt,
  output logic            fn_rvalid,

  input  logic            host_req,
  input  logic            host_we,
  input  logic [AW-1:0]   host_addr,
  input  logic [BITS-1:0] host_wdata,
  output logic            host_gnt,
  output logic            host_rvalid,

  output logic [BITS-1:0] rdata,

  input  logic            bist_sel,
  input  logic            bist_men,
  input  logic            bist_wen,
  input  logic            bist_ren,
  input  logic [AW-1:0]   bist_addr,
  input  logic            bist_bg,
  output logic            bist_ready
);

  typedef enum logic [2:0] {
    OWN_FUNC,
    ENTER_IDLE,
    ENTER_SELECT,
    OWN_BIST,
    LEAVE_IDLE,
    LEAVE_SELECT
  } owner_t;

  owner_t owner_q;

  logic            a_men_q;
  logic            a_wen_q;
  logic            a_ren_q;
  logic [AW-1:0]   a_addr_q;
  logic [BITS-1:0] a_din_q;
  logic [BITS-1:0] a_bm_q;
  logic            b_sel_q;
  logic            b_men_q;
  logic            b_wen_q;
  logic            b_ren_q;
  logic [AW-1:0]   b_addr_q;
  logic            b_bg_q;

  logic            fn_read_p1;
  logic            fn_read_p2;
  logic            fn_read_p3;
  logic            host_read_p1;
  logic            host_read_p2;
  logic            host_read_p3;
  logic            bist_read_p1;
  logic            bist_read_p2;

  logic [BITS-1:0] macro_dout;
  logic [BITS-1:0] rdata_q;

  // Owner hand-over with one idle cycle each side of an A_BIST_EN change
  always_ff @(posedge clk) begin
    if (!rst_sram_n) begin
      owner_q <= OWN_FUNC;
    end else begin
      case (owner_q)
        OWN_FUNC:     if (bist_sel) owner_q <= ENTER_IDLE;
        ENTER_IDLE:   owner_q <= ENTER_SELECT;
        ENTER_SELECT: owner_q <= OWN_BIST;
        OWN_BIST:     if (!bist_sel) owner_q <= LEAVE_IDLE;
        LEAVE_IDLE:   owner_q <= LEAVE_SELECT;
        LEAVE_SELECT: owner_q <= OWN_FUNC;
        default:      owner_q <= OWN_FUNC;
      endcase
    end
  end

  assign fn_gnt = (owner_q == OWN_FUNC);
  assign host_gnt = fn_gnt && !fn_req;
  assign bist_ready = (owner_q == OWN_BIST);

  // Enables, reset synchronously so an access in flight completes
  always_ff @(posedge clk) begin
    if (!rst_sram_n) begin
      a_men_q <= 1'b0;
      a_wen_q <= 1'b0;
      a_ren_q <= 1'b0;
      b_sel_q <= 1'b0;
      b_men_q <= 1'b0;
      b_wen_q <= 1'b0;
      b_ren_q <= 1'b0;
    end else begin
      a_men_q <= (fn_gnt && fn_req) || (host_gnt && host_req);
      a_wen_q <= fn_gnt && (fn_req ? fn_we : (host_req && host_we));
      a_ren_q <= fn_gnt && (fn_req ? !fn_we : (host_req && !host_we));
      b_sel_q <= (owner_q == ENTER_SELECT) || (owner_q == OWN_BIST) || (owner_q == LEAVE_IDLE);
      b_men_q <= bist_ready && bist_men;
      b_wen_q <= bist_ready && bist_wen;
      b_ren_q <= bist_ready && bist_ren;
    end
  end

  // Address and data, no reset
  always_ff @(posedge clk) begin
    if (fn_req) begin
      a_addr_q <= fn_addr;
      a_din_q <= fn_wdata;
      a_bm_q <= fn_wmask;
    end else if (host_req) begin
      a_addr_q <= host_addr;
      a_din_q <= host_wdata;
      a_bm_q <= {BITS{1'b1}};
    end
    b_addr_q <= bist_addr;
    b_bg_q <= bist_bg;
  end

  // Read tags
  always_ff @(posedge clk) begin
    if (!rst_sram_n) begin
      fn_read_p1 <= 1'b0;
      fn_read_p2 <= 1'b0;
      fn_read_p3 <= 1'b0;
      host_read_p1 <= 1'b0;
      host_read_p2 <= 1'b0;
      host_read_p3 <= 1'b0;
      bist_read_p1 <= 1'b0;
      bist_read_p2 <= 1'b0;
    end else begin
      fn_read_p1 <= fn_gnt && fn_req && !fn_we;
      fn_read_p2 <= fn_read_p1;
      fn_read_p3 <= fn_read_p2;
      host_read_p1 <= host_gnt && host_req && !host_we;
      host_read_p2 <= host_read_p1;
      host_read_p3 <= host_read_p2;
      bist_read_p1 <= bist_ready && bist_men && bist_ren;
      bist_read_p2 <= bist_read_p1;
    end
  end

  // A_DOUT is registered before any logic
  always_ff @(posedge clk) begin
    if (fn_read_p2 || host_read_p2 || bist_read_p2) begin
      rdata_q <= macro_dout;
    end
  end

  assign rdata = rdata_q;
  assign fn_rvalid = fn_read_p3;
  assign host_rvalid = host_read_p3;

  // Macro pins
  logic            pin_men;
  logic            pin_bist_en;
  logic            pin_bist_men;
  logic [BITS-1:0] pin_bm;
  logic [BITS-1:0] pin_bist_din;
  logic [BITS-1:0] pin_ones;

  // Shift neither reads nor writes the array
  assign pin_men = a_men_q && !scan_en;
  assign pin_bist_en = b_sel_q && !scan_en;
  assign pin_bist_men = b_men_q && !scan_en;
  assign pin_ones = {BITS{1'b1}};
  assign pin_bm = MASKED ? a_bm_q : pin_ones;
  assign pin_bist_din = {BITS{b_bg_q}};

  generate
    if (WORDS == 512 && BITS == 64) begin : g_512x64
      RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK (clk), .A_MEN (pin_men), .A_WEN (a_wen_q), .A_REN (a_ren_q),
        .A_ADDR (a_addr_q), .A_DIN (a_din_q), .A_DLY (1'b1), .A_DOUT (macro_dout), .A_BM (pin_bm),
        .A_BIST_CLK (clk), .A_BIST_EN (pin_bist_en), .A_BIST_MEN (pin_bist_men),
        .A_BIST_WEN (b_wen_q), .A_BIST_REN (b_ren_q), .A_BIST_ADDR (b_addr_q),
        .A_BIST_DIN (pin_bist_din), .A_BIST_BM (pin_ones)
      );
    end else if (WORDS == 256 && BITS == 64) begin : g_256x64
      RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK (clk), .A_MEN (pin_men), .A_WEN (a_wen_q), .A_REN (a_ren_q),
        .A_ADDR (a_addr_q), .A_DIN (a_din_q), .A_DLY (1'b1), .A_DOUT (macro_dout), .A_BM (pin_bm),
        .A_BIST_CLK (clk), .A_BIST_EN (pin_bist_en), .A_BIST_MEN (pin_bist_men),
        .A_BIST_WEN (b_wen_q), .A_BIST_REN (b_ren_q), .A_BIST_ADDR (b_addr_q),
        .A_BIST_DIN (pin_bist_din), .A_BIST_BM (pin_ones)
      );
    end else begin : g_256x48
      RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
        .A_CLK (clk), .A_MEN (pin_men), .A_WEN (a_wen_q), .A_REN (a_ren_q),
        .A_ADDR (a_addr_q), .A_DIN (a_din_q), .A_DLY (1'b1), .A_DOUT (macro_dout), .A_BM (pin_bm),
        .A_BIST_CLK (clk), .A_BIST_EN (pin_bist_en), .A_BIST_MEN (pin_bist_men),
        .A_BIST_WEN (b_wen_q), .A_BIST_REN (b_ren_q), .A_BIST_ADDR (b_addr_q),
        .A_BIST_DIN (pin_bist_din), .A_BIST_BM (pin_ones)
      );
    end
  endgenerate

endmodule
