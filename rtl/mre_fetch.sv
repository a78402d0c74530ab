module mre_fetch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rd_half,
  input  logic         line_fetch_req,
  input  logic [2:0]   line_fetch_camera,
  input  logic [6:0]   line_fetch_index,
  output logic         line_fetch_ack,
  output logic         line_fetch_valid,
  input  logic         tri_fetch_req,
  input  logic [2:0]   tri_fetch_camera,
  input  logic [6:0]   tri_fetch_index,
  output logic         tri_fetch_ack,
  output logic         tri_fetch_valid,
  output logic [31:0]  fetch_data,
  input  logic         ingest_wr_req,
  input  logic [1:0]   ingest_wr_bank,
  input  logic [8:0]   ingest_wr_addr,
  input  logic [31:0]  ingest_wr_data,
  output logic         ingest_wr_ack,
  output logic [3:0]   bank_a_req,
  output logic         bank_a_we,
  output logic [8:0]   bank_a_addr,
  output logic [31:0]  bank_a_wdata,
  input  logic [127:0] bank_a_rdata
);

  logic [2:0] fetch_camera;
  logic [6:0] fetch_index;
  logic [1:0] bank;
  logic [2:0] line_stage;
  logic [2:0] tri_stage;
  logic [1:0] read_bank [3];

  // fixed priority: line unit, triangulation, ingest
  assign line_fetch_ack = line_fetch_req;
  assign tri_fetch_ack = tri_fetch_req & ~line_fetch_req;
  assign ingest_wr_ack = ingest_wr_req & ~line_fetch_req & ~tri_fetch_req;

  assign fetch_camera = line_fetch_req ? line_fetch_camera : tri_fetch_camera;
  assign fetch_index = line_fetch_req ? line_fetch_index : tri_fetch_index;
  assign bank = ingest_wr_ack ? ingest_wr_bank : fetch_index[1:0];

  assign bank_a_we = ingest_wr_ack;
  assign bank_a_addr = ingest_wr_ack ? ingest_wr_addr : {rd_half, fetch_camera, fetch_index[6:2]};
  assign bank_a_wdata = ingest_wr_data;

  always_comb begin
    bank_a_req = 4'b0000;
    bank_a_req[bank] = line_fetch_req | tri_fetch_req | ingest_wr_req;
  end

  // read return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_stage <= 3'b000;
      tri_stage <= 3'b000;
    end else begin
      line_stage <= {line_stage[1:0], line_fetch_ack};
      tri_stage <= {tri_stage[1:0], tri_fetch_ack};
    end
  end

  always_ff @(posedge clk) begin
    read_bank[0] <= fetch_index[1:0];
    read_bank[1] <= read_bank[0];
    read_bank[2] <= read_bank[1];
  end

  assign line_fetch_valid = line_stage[2];
  assign tri_fetch_valid = tri_stage[2];
  assign fetch_data = bank_a_rdata[32*read_bank[2] +: 32];

endmodule
