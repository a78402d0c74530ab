module mre_bank (
  input  logic        clk,
  input  logic        a_req,
  input  logic        a_we,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_wdata,
  output logic [31:0] a_rdata,
  input  logic        b_req,
  input  logic [8:0]  b_addr,
  output logic [31:0] b_rdata
);

  logic        a_enable;
  logic        a_write;
  logic        a_read;
  logic [8:0]  a_macro_addr;
  logic [31:0] a_macro_wdata;
  logic [31:0] a_macro_rdata;
  logic        a_read_pending;
  logic        b_read;
  logic [8:0]  b_macro_addr;
  logic [31:0] b_macro_rdata;
  logic        b_read_pending;

  // input registers
  always_ff @(posedge clk) begin
    a_enable <= a_req;
    a_write <= a_req & a_we;
    a_read <= a_req & ~a_we;
    a_macro_addr <= a_addr;
    a_macro_wdata <= a_wdata;
    b_read <= b_req;
    b_macro_addr <= b_addr;
  end

  // port b only reads
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (a_enable),
    .A_WEN      (a_write),
    .A_REN      (a_read),
    .A_ADDR     (a_macro_addr),
    .A_DIN      (a_macro_wdata),
    .A_DLY      (1'b1),
    .A_DOUT     (a_macro_rdata),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN (32'd0),
    .A_BIST_BM  (32'd0),
    .B_CLK      (clk),
    .B_MEN      (b_read),
    .B_WEN      (1'b0),
    .B_REN      (b_read),
    .B_ADDR     (b_macro_addr),
    .B_DIN      (32'd0),
    .B_DLY      (1'b1),
    .B_DOUT     (b_macro_rdata),
    .B_BM       ({32{1'b1}}),
    .B_BIST_CLK (1'b0),
    .B_BIST_EN  (1'b0),
    .B_BIST_MEN (1'b0),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (1'b0),
    .B_BIST_ADDR(9'd0),
    .B_BIST_DIN (32'd0),
    .B_BIST_BM  (32'd0)
  );

  // output registers
  always_ff @(posedge clk) begin
    a_read_pending <= a_read;
    b_read_pending <= b_read;
    if (a_read_pending) begin
      a_rdata <= a_macro_rdata;
    end
    if (b_read_pending) begin
      b_rdata <= b_macro_rdata;
    end
  end

endmodule
