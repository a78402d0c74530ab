module mre_tri_multiplier (
  input  logic               clk,
  input  logic signed [23:0] operand_a,
  input  logic signed [23:0] operand_b,
  input  logic signed [24:0] operand_c,
  input  logic [1:0]         shift_c,
  output logic signed [47:0] product
);

  logic signed [42:0] addend;
  logic signed [42:0] partial_low;
  logic signed [32:0] partial_middle;
  logic signed [31:0] partial_high;

  always_comb begin
    case (shift_c)
      2'd0: addend = 43'(operand_c) <<< 4;
      2'd1: addend = 43'(operand_c) <<< 14;
      default: addend = 43'(operand_c) <<< 18;
    endcase
  end

  // three byte slices of operand_b
  always_ff @(posedge clk) begin
    partial_low <= 43'(operand_a * $signed({1'b0, operand_b[7:0]})) + addend;
    partial_middle <= operand_a * $signed({1'b0, operand_b[15:8]});
    partial_high <= operand_a * $signed(operand_b[23:16]);
  end

  always_ff @(posedge clk) begin
    product <= 48'(partial_low) + (48'(partial_middle) <<< 8) + (48'(partial_high) <<< 16);
  end

endmodule
