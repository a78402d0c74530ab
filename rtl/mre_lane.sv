module mre_lane (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               enable,
  input  logic [31:0]        operand,
  input  logic               operand_valid,
  input  logic signed [15:0] coefficient_x,
  input  logic signed [15:0] coefficient_y,
  input  logic signed [35:0] offset,
  input  logic [31:0]        threshold,
  input  logic               degenerate,
  output logic               match,
  output logic [31:0]        distance
);

  logic gated_clk;

  mre_clock_gate clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // operand select
  logic [15:0] x;
  logic [15:0] y;
  logic        valid_select;

  always_ff @(posedge gated_clk) begin
    x <= operand[15:0];
    y <= operand[31:16];
    valid_select <= operand_valid;
  end

  // partial products, one per operand byte
  logic signed [23:0] x_low_product;
  logic signed [23:0] x_high_product;
  logic signed [23:0] y_low_product;
  logic signed [23:0] y_high_product;
  logic               valid_product;

  always_ff @(posedge gated_clk) begin
    x_low_product <= coefficient_x * $signed({1'b0, x[7:0]});
    x_high_product <= coefficient_x * $signed({1'b0, x[15:8]});
    y_low_product <= coefficient_y * $signed({1'b0, y[7:0]});
    y_high_product <= coefficient_y * $signed({1'b0, y[15:8]});
    valid_product <= valid_select;
  end

  // line value d
  logic signed [36:0] line_sum;
  logic signed [36:0] line_value;
  logic               valid_sum;

  assign line_sum = 37'(x_low_product) + (37'(x_high_product) <<< 8) + 37'(y_low_product)
                  + (37'(y_high_product) <<< 8) + 37'(offset);

  always_ff @(posedge gated_clk) begin
    line_value <= line_sum;
    valid_sum <= valid_product;
  end

  // magnitude and threshold compare
  // a negative d is compared in ones' complement, ~d < T being |d| <= T, so the
  // compare does not wait for the increment
  logic        negative;
  logic [36:0] magnitude_ones;
  logic        near;

  assign negative = line_value[36];
  assign magnitude_ones = line_value ^ {37{negative}};
  assign near = (magnitude_ones[36:32] == 5'd0)
                & (negative ? (magnitude_ones[31:0] < threshold) : (magnitude_ones[31:0] <= threshold));

  always_ff @(posedge gated_clk) begin
    match <= valid_sum & ~degenerate & near;
    distance <= magnitude_ones[31:0] + 32'(negative);
  end

endmodule
