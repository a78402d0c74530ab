module mre_clock_mux (
  input  logic clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  sg13g2_mux2_2 u_mux (
    .A0(clk),
    .A1(test_clk),
    .S (test_mode),
    .X (clk_out)
  );

endmodule
