module mre_tri_divider (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic        divisor_load,
  input  logic [47:0] divisor_value,
  input  logic        start,
  input  logic        error_mode,
  input  logic [60:0] numerator,
  input  logic        negative,
  input  logic [2:0]  tag,
  input  logic        behind,
  input  logic [60:0] error_other,
  output logic        accept,
  output logic        idle,
  output logic        finish,
  output logic        result_error_mode,
  output logic        result_negative,
  output logic        result_behind,
  output logic [2:0]  result_tag,
  output logic [17:0] quotient
);

  logic [49:0] remainder;
  logic [47:0] divisor;
  logic [4:0]  count;
  logic        compare;
  logic [50:0] trial;
  /* verilator lint_off UNUSEDSIGNAL */
  // bit 50 is set only after an overflow, when the quotient is not used
  logic [51:0] difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [62:0] current;

  assign trial = {remainder, quotient[17]};
  assign difference = {1'b0, trial} - {4'b0000, divisor};
  assign current = {remainder, quotient[17:5]};

  // a start at cycle n+4 finds the divider free when accept is high at n
  assign accept = !compare && (count <= 5'd4);
  assign idle = !compare && (count == 5'd0) && !finish;

  always_ff @(posedge gated_clk) begin
    if (divisor_load) begin
      divisor <= divisor_value;
    end

    if (start) begin
      result_error_mode <= error_mode;
      result_negative <= negative;
      result_behind <= behind;
      result_tag <= tag;
      if (error_mode) begin
        remainder <= 50'(numerator >> 13);
        quotient <= {numerator[12:0], 5'b00000};
      end else begin
        // the quotient is H Q / D with H = 2^14
        remainder <= 50'(numerator >> 4);
        quotient <= {numerator[3:0], 14'd0};
      end
    end else if (compare) begin
      // the larger of the two row errors is divided
      if (63'(error_other) > current) begin
        remainder <= 50'(error_other >> 13);
        quotient <= {error_other[12:0], 5'b00000};
      end
    end else if (count != 5'd0) begin
      if (!difference[51]) begin
        remainder <= difference[49:0];
        quotient <= {quotient[16:0], 1'b1};
      end else begin
        remainder <= trial[49:0];
        quotient <= {quotient[16:0], 1'b0};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 5'd0;
      compare <= 1'b0;
      finish <= 1'b0;
    end else begin
      finish <= !start && !compare && (count == 5'd1);
      if (start) begin
        count <= error_mode ? 5'd13 : 5'd18;
        compare <= error_mode;
      end else if (compare) begin
        compare <= 1'b0;
      end else if (count != 5'd0) begin
        count <= count - 5'd1;
      end
    end
  end

endmodule
