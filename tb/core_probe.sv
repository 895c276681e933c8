// Core configuration probe

// Copy the core's configuration register into the bench
// The reset sweeps compare it with the old and the new configuration. Only the RTL bench builds
// this file, because a netlist has no ring module.
module core_cfg_probe (input cocoon_pkg::cfg_t cfg_q);
  initial cocoon_tb.core_probe_on = 1'b1;
  always_comb cocoon_tb.core_cfg_seen = cfg_q;
endmodule

bind ring core_cfg_probe u_core_cfg_probe (.cfg_q(cfg_q));

// Transfer probe
// No ring register that the core copies or reads at a take may change while the core's take of
// the current level of request_q is open: from the level's change until the core's
// acknowledgment equals it and the take has passed the request synchronizer and both delay
// stages. A core held in reset copies nothing. The probe reads the registers at each rising
// ring_clk edge, before the edge's updates, so a change that it sees was made at the edge before,
// and it judges that change by the state of the take at that edge.
module ring_take_probe #(parameter int BITS = 1) (
  input logic            ring_clk,
  input logic            rst_n,
  input logic            request_q,
  input logic            request_stage1,
  input logic            request_sync,
  input logic            request_seen_q,
  input logic            take_d1_q,
  input logic            take_d2_q,
  input logic            ack_q,
  input logic [BITS-1:0] copied
);
  logic [BITS-1:0] copied_before;
  bit              open_before = 1'b0;
  bit              level_before = 1'b0;
  bit              ack_before = 1'b0;
  bit              started = 1'b0;

  initial cocoon_tb.take_probe_on = 1'b1;

  always @(posedge ring_clk) begin
    if (started && open_before && copied !== copied_before) begin
      cocoon_tb.take_changes++;
      if (cocoon_tb.take_changes <= 4) begin
        $display("[%0t] ERROR ring register changed while the core's take of request level %0d was open (acknowledgment %0d):%s",
                 $time, level_before, ack_before, cocoon_tb.ring_copied_fields(copied ^ copied_before));
      end
    end
    copied_before = copied;
    open_before = rst_n && (request_q != ack_q || request_stage1 != request_seen_q || request_sync != request_seen_q
                            || take_d1_q || take_d2_q);
    level_before = request_q;
    ack_before = ack_q;
    started = 1'b1;
  end
endmodule

bind ring ring_take_probe #(.BITS(171 + 14 + 2 + 4 + 9 + 64 + 3)) u_take_probe (
  .ring_clk       (ring_clk),
  .rst_n          (rst_n),
  .request_q      (request_q),
  .request_stage1 (u_sync_request.stage1_q),
  .request_sync   (request_sync),
  .request_seen_q (request_seen_q),
  .take_d1_q      (take_d1_q),
  .take_d2_q      (take_d2_q),
  .ack_q          (ack_q),
  .copied         ({cfg_shadow_q, bist_enable_q, mem_op_q, mem_sel_q, mem_addr_q, mem_data_q,
                    xfer_cfg_q, xfer_cmd_q, xfer_cmd_toggle_q})
);
