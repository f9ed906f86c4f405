module hog_operand_rf(clk, enable, d, q);
  input clk;
  input enable;
  input [1:0] d;
  output [1:0] q;
  wire gated;
  hog_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(1'b0),
    .gated_clk(gated)
  );
  sg13g2_dfrbpq_1 \q_reg[0]  (
    .Q(q[0]),
    .CLK(gated),
    .D(d[0]),
    .RESET_B(1'b1)
  );
  sg13g2_dfrbpq_1 \q_reg[1]  (
    .Q(q[1]),
    .CLK(clk),
    .D(d[1]),
    .RESET_B(1'b1)
  );
endmodule
