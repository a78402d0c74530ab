module mre_cal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        line_cal_req,
  input  logic [8:0]  line_cal_addr,
  output logic        line_cal_ack,
  output logic        line_cal_valid,
  input  logic        tri_cal_req,
  input  logic [8:0]  tri_cal_addr,
  output logic        tri_cal_ack,
  output logic        tri_cal_valid,
  input  logic        apb_cal_req,
  input  logic        apb_cal_we,
  input  logic [8:0]  apb_cal_addr,
  input  logic [31:0] apb_cal_wdata,
  input  logic [3:0]  apb_cal_strb,
  output logic        apb_cal_ack,
  output logic        apb_cal_valid,
  output logic [31:0] cal_rdata
);

  logic       apb_write;
  logic [8:0] addr;
  logic [2:0] line_stage;
  logic [2:0] tri_stage;
  logic [2:0] apb_stage;

  // fixed priority: line unit, triangulation, apb
  assign line_cal_ack = line_cal_req;
  assign tri_cal_ack = tri_cal_req & ~line_cal_req;
  assign apb_cal_ack = apb_cal_req & ~line_cal_req & ~tri_cal_req;

  assign apb_write = apb_cal_ack & apb_cal_we;

  always_comb begin
    if (line_cal_req) begin
      addr = line_cal_addr;
    end else if (tri_cal_req) begin
      addr = tri_cal_addr;
    end else begin
      addr = apb_cal_addr;
    end
  end

  mre_sram_1p512x32 u_ram (
    .clk  (clk),
    .req  (line_cal_req | tri_cal_req | apb_cal_req),
    .we   (apb_write),
    .addr (addr),
    .wdata(apb_cal_wdata),
    .bmask({{8{apb_cal_strb[3]}}, {8{apb_cal_strb[2]}}, {8{apb_cal_strb[1]}}, {8{apb_cal_strb[0]}}}),
    .rdata(cal_rdata)
  );

  // read return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_stage <= 3'b000;
      tri_stage <= 3'b000;
      apb_stage <= 3'b000;
    end else begin
      line_stage <= {line_stage[1:0], line_cal_ack};
      tri_stage <= {tri_stage[1:0], tri_cal_ack};
      apb_stage <= {apb_stage[1:0], apb_cal_ack & ~apb_cal_we};
    end
  end

  assign line_cal_valid = line_stage[2];
  assign tri_cal_valid = tri_stage[2];
  assign apb_cal_valid = apb_stage[2];

endmodule
