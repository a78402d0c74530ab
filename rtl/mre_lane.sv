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

  localparam int WIDTH = 37;
  localparam int DIGITS = 9;
  localparam int ROWS = 2 * DIGITS + 1;
  localparam int LEVELS = 6;

  // each booth row is added as its 18-bit value plus 2^17, and this constant
  // takes the 2^17 of all rows back out
  localparam logic [WIDTH-1:0] ROW_BIAS = 37'h1a_aaac_0000;

  logic gated_clk;

  mre_clock_gate clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // radix-4 booth digits of the unsigned operands, recoded before the register
  // to keep the recode and its fan-out out of the tree stage. The top digit of
  // a 16-bit operand is bit 15 alone
  function automatic logic [DIGITS*3-3:0] booth_digits(input logic [15:0] value);
    logic [17:0] window;
    window = {value, 2'b00} >> 1;
    for (int digit = 0; digit < DIGITS - 1; digit++) begin
      logic [2:0] bits;
      bits = window[2 * digit +: 3];
      booth_digits[digit] = bits[1] ^ bits[0];
      booth_digits[DIGITS + digit] = bits[2] ? !bits[1] && !bits[0] : bits[1] && bits[0];
      booth_digits[2 * DIGITS - 1 + digit] = bits[2];
    end
    booth_digits[DIGITS-1] = value[15];
  endfunction

  // operand select
  logic [DIGITS-1:0] x_one;
  logic [DIGITS-2:0] x_two;
  logic [DIGITS-2:0] x_negative;
  logic [DIGITS-1:0] y_one;
  logic [DIGITS-2:0] y_two;
  logic [DIGITS-2:0] y_negative;
  logic              valid_select;

  always_ff @(posedge gated_clk) begin
    {x_negative, x_two, x_one} <= booth_digits(operand[15:0]);
    {y_negative, y_two, y_one} <= booth_digits(operand[31:16]);
    valid_select <= operand_valid;
  end

  // booth row as its 18-bit value plus 2^17
  function automatic logic [17:0] booth_row(input logic signed [15:0] coefficient, input logic one, input logic two,
                                            input logic negative);
    logic [17:0] multiple;
    if (one)
      multiple = 18'(coefficient);
    else if (two)
      multiple = 18'(coefficient) << 1;
    else
      multiple = 18'd0;
    booth_row = multiple ^ {!negative, {17{negative}}};
  endfunction

  // booth rows and offset
  logic [WIDTH-1:0] rows [ROWS];

  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      if (digit < DIGITS - 1) begin
        rows[digit] = WIDTH'(booth_row(coefficient_x, x_one[digit], x_two[digit], x_negative[digit])) << (2 * digit);
        rows[DIGITS + digit] = WIDTH'(booth_row(coefficient_y, y_one[digit], y_two[digit], y_negative[digit]))
                             << (2 * digit);
      end else begin
        rows[digit] = WIDTH'(booth_row(coefficient_x, x_one[digit], 1'b0, 1'b0)) << (2 * digit);
        rows[DIGITS + digit] = WIDTH'(booth_row(coefficient_y, y_one[digit], 1'b0, 1'b0)) << (2 * digit);
      end
      if (digit > 0) begin
        rows[digit][2 * digit - 2] = x_negative[digit - 1];
        rows[DIGITS + digit][2 * digit - 2] = y_negative[digit - 1];
      end
    end
    rows[0] = rows[0] | ROW_BIAS;
    rows[ROWS-1] = WIDTH'(offset);
  end

  // carry-save tree, three rows to two per level
  logic [WIDTH-1:0] tree_sum;
  logic [WIDTH-1:0] tree_carry;

  always_comb begin
    logic [WIDTH-1:0] level [ROWS];
    logic [WIDTH-1:0] next [ROWS];
    int count;
    int kept;
    level = rows;
    count = ROWS;
    for (int depth = 0; depth < LEVELS; depth++) begin
      next = level;
      kept = 0;
      for (int group = 0; group < ROWS / 3; group++) begin
        if (3 * group + 2 < count) begin
          next[kept] = level[3 * group] ^ level[3 * group + 1] ^ level[3 * group + 2];
          next[kept + 1] = ((level[3 * group] & level[3 * group + 1]) | (level[3 * group] & level[3 * group + 2])
                         | (level[3 * group + 1] & level[3 * group + 2])) << 1;
          kept = kept + 2;
        end
      end
      for (int row = 0; row < ROWS; row++) begin
        if (row >= 3 * (count / 3) && row < count) begin
          next[kept] = level[row];
          kept = kept + 1;
        end
      end
      level = next;
      count = kept;
    end
    tree_sum = level[0];
    tree_carry = level[1];
  end

  logic [WIDTH-1:0] sum_rows;
  logic [WIDTH-1:0] carry_rows;
  logic             valid_rows;

  always_ff @(posedge gated_clk) begin
    sum_rows <= tree_sum;
    carry_rows <= tree_carry;
    valid_rows <= valid_select;
  end

  // line value d, low half with its carry
  logic [18:0] low_value;
  logic        low_carry;
  logic [17:0] high_partial;
  logic        valid_low;

  always_ff @(posedge gated_clk) begin
    {low_carry, low_value} <= 20'(sum_rows[18:0]) + 20'(carry_rows[18:0]);
    high_partial <= sum_rows[36:19] + carry_rows[36:19];
    valid_low <= valid_rows;
  end

  // high half and low half of |d|
  // |d| of a negative d is ~(d - 1), which flips every bit above the lowest one
  logic [17:0] high_sum;
  logic        negative;
  logic [18:0] low_flip;
  logic [18:0] low_magnitude;
  logic [17:0] high_value;
  logic        low_nonzero;
  logic        valid_value;

  assign high_sum = high_partial + 18'(low_carry);
  assign negative = high_sum[17];

  always_comb begin
    logic below;
    below = 1'b0;
    for (int position = 0; position < 19; position++) begin
      low_flip[position] = below;
      below = below | low_value[position];
    end
  end

  always_ff @(posedge gated_clk) begin
    low_magnitude <= low_value ^ ({19{negative}} & low_flip);
    high_value <= high_sum;
    low_nonzero <= |low_value;
    valid_value <= valid_low;
  end

  // magnitude and threshold compare
  logic [17:0]      high_flip;
  logic [WIDTH-1:0] magnitude;
  logic             near;

  always_comb begin
    logic below;
    below = low_nonzero;
    for (int position = 0; position < 18; position++) begin
      high_flip[position] = below;
      below = below | high_value[position];
    end
  end

  assign magnitude = {high_value ^ ({18{high_value[17]}} & high_flip), low_magnitude};
  assign near = magnitude[36:32] == 5'd0 && magnitude[31:0] <= threshold;

  always_ff @(posedge gated_clk) begin
    match <= valid_value && !degenerate && near;
    distance <= magnitude[31:0];
  end

endmodule
