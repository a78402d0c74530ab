module mre_sram_1p256x64 (
  input  logic        clk,
  input  logic        req,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        macro_enable;
  logic        macro_write;
  logic        macro_read;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata;
  logic        read_pending;

  // input register
  always_ff @(posedge clk) begin
    macro_enable <= req;
    macro_write <= req & we;
    macro_read <= req & ~we;
    macro_addr <= addr;
    macro_wdata <= wdata;
  end

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (macro_enable),
    .A_WEN      (macro_write),
    .A_REN      (macro_read),
    .A_ADDR     (macro_addr),
    .A_DIN      (macro_wdata),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_rdata),
    .A_BM       ({64{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN (64'd0),
    .A_BIST_BM  (64'd0)
  );

  // output register
  always_ff @(posedge clk) begin
    read_pending <= macro_read;
    if (read_pending) begin
      rdata <= macro_rdata;
    end
  end

endmodule
