module mre_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wr_valid,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_req,
  input  logic [7:0]  rd_addr,
  output logic        rd_ack,
  output logic        rd_valid,
  output logic [63:0] rd_data
);

  logic [2:0] read_stage;

  // the writer goes first
  assign rd_ack = rd_req & ~wr_valid;

  mre_sram_1p256x64 u_ram (
    .clk  (clk),
    .req  (wr_valid | rd_req),
    .we   (wr_valid),
    .addr (wr_valid ? wr_addr : rd_addr),
    .wdata(wr_data),
    .rdata(rd_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage <= 3'b000;
    end else begin
      read_stage <= {read_stage[1:0], rd_ack};
    end
  end

  assign rd_valid = read_stage[2];

endmodule
