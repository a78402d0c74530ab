// holds a four-input nand and a delay cell, so the banned-cell report must fail on it
module banned_cells (a, b, c, d, clk, rst_n, q);
  input a, b, c, d, clk, rst_n;
  output q;
  wire n1, n2, n3;

  sg13g2_nand4_1 u_nand (.A(a), .B(b), .C(c), .D(d), .Y(n1));
  sg13g2_dlygate4sd1_1 u_delay (.A(n1), .X(n2));
  sg13g2_inv_1 u_inv (.A(n2), .Y(n3));
  sg13g2_dfrbpq_1 u_flop (.CLK(clk), .RESET_B(rst_n), .D(n3), .Q(q));
endmodule
