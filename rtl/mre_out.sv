module mre_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic [63:0] beat_data,
  input  logic        beat_last,
  output logic        mout_valid,
  input  logic        mout_ready,
  output logic [63:0] mout_data,
  output logic        mout_last,
  output logic        frame_done
);

  logic        accept;
  logic        advance;
  logic        load_valid;
  logic        skid_valid;
  logic        skid_valid_next;
  logic [63:0] skid_data;
  logic        skid_last;

  assign accept = beat_valid & beat_ready;
  assign advance = mout_ready | ~mout_valid;
  assign load_valid = skid_valid | accept;

  // the skid entry holds a beat accepted while the output stalls
  assign skid_valid_next = ~advance & load_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mout_valid <= 1'b0;
      mout_last <= 1'b0;
      skid_valid <= 1'b0;
      beat_ready <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      if (advance) begin
        mout_valid <= load_valid;
        mout_last <= load_valid & (skid_valid ? skid_last : beat_last);
      end
      skid_valid <= skid_valid_next;
      beat_ready <= ~skid_valid_next;
      frame_done <= mout_valid & mout_ready & mout_last;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      mout_data <= skid_valid ? skid_data : beat_data;
    end
    if (~skid_valid) begin
      skid_data <= beat_data;
      skid_last <= beat_last;
    end
  end

endmodule
