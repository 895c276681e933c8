// A netlist whose hold buffers are a third of its cell area
module bad (input a, input clk, output q);
  wire n1, n2, n3;
  sg13g2_dlygate4sd3_1 hold_0 (.A(a), .X(n1));
  sg13g2_dlygate4sd3_1 hold_1 (.A(n1), .X(n2));
  sg13g2_buf_1 data_0 (.A(n2), .X(n3));
  sg13g2_dfrbpq_1 flop_0 (.CLK(clk), .D(n3), .RESET_B(1'b1), .Q(q));
  sg13g2_fill_8 fill_0 ();
endmodule
