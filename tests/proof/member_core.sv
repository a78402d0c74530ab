module member_core #(
  parameter int LANES = 4,
  parameter bit MUTANT = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 frame_start,
  input  logic                 rd_half,

  input  logic                 srch_res_valid,
  input  logic [LANES-1:0]     srch_res_match,
  input  logic [LANES*32-1:0]  srch_res_dist,
  input  logic [LANES*7-1:0]   srch_res_index,
  input  logic [2:0]           srch_res_camera,
  input  logic                 srch_res_line_end,
  input  logic                 srch_src_end,
  input  logic [2:0]           srch_src_camera,
  input  logic [6:0]           srch_src_index,
  input  logic                 srch_cam_end,
  input  logic                 srch_search_end,
  output logic                 srch_cam_go,
  output logic [8:0]           group_count,
  output logic                 search_done,
  output logic                 evt_group_drop,

  input  logic [11:0]          cfg_error_limit,
  input  logic [31:0]          cfg_w_floor,
  input  logic [31:0]          cfg_det_floor,
  input  logic [17:0]          cfg_xmin,
  input  logic [17:0]          cfg_xmax,
  input  logic [17:0]          cfg_ymin,
  input  logic [17:0]          cfg_ymax,
  input  logic [17:0]          cfg_zmin,
  input  logic [17:0]          cfg_zmax,
  output logic                 tri_cal_req,
  output logic [8:0]           tri_cal_addr,
  input  logic                 tri_cal_ack,
  input  logic                 tri_cal_valid,
  input  logic [31:0]          cal_rdata,
  output logic [8:0]           tri_done_count,
  output logic                 plist_wr_valid,
  output logic [7:0]           plist_wr_addr,
  output logic [63:0]          plist_wr_data,
  output logic [8:0]           point_count,
  output logic                 tri_done,
  output logic                 evt_tri_drop,

  input  logic                 line_fetch_req,
  input  logic [2:0]           line_fetch_camera,
  input  logic [6:0]           line_fetch_index,
  output logic                 line_fetch_ack,
  output logic                 line_fetch_valid,
  output logic [31:0]          fetch_data,
  input  logic                 ingest_wr_req,
  input  logic [1:0]           ingest_wr_bank,
  input  logic [8:0]           ingest_wr_addr,
  input  logic [31:0]          ingest_wr_data,
  output logic                 ingest_wr_ack,
  input  logic [3:0]           bank_b_ren,
  input  logic [35:0]          bank_b_addr,
  output logic [127:0]         bank_b_data
);

  logic        gtab_wr_valid;
  logic [7:0]  gtab_wr_addr;
  logic [63:0] gtab_wr_data;
  logic        gtab_rd_req;
  logic [7:0]  gtab_rd_addr;
  logic        gtab_rd_ack;
  logic        gtab_rd_valid;
  logic [63:0] gtab_rd_data;
  logic        release_valid;
  logic [2:0]  release_camera;
  logic [6:0]  release_index;
  logic        tri_fetch_req;
  logic [2:0]  tri_fetch_camera;
  logic [6:0]  tri_fetch_index;
  logic        tri_fetch_ack;
  logic        tri_fetch_valid;

  logic [3:0]   bank_a_req;
  logic         bank_a_we;
  logic [8:0]   bank_a_addr;
  logic [31:0]  bank_a_wdata;
  logic [127:0] bank_a_rdata;

  if (MUTANT) begin : group
    mre_group_mutant #(
      .LANES(LANES)
    ) u_group (.*);
  end else begin : group
    mre_group #(
      .LANES(LANES)
    ) u_group (.*);
  end

  mre_table u_group_table (
    .clk     (clk),
    .rst_n   (rst_n),
    .wr_valid(gtab_wr_valid),
    .wr_addr (gtab_wr_addr),
    .wr_data (gtab_wr_data),
    .rd_req  (gtab_rd_req),
    .rd_addr (gtab_rd_addr),
    .rd_ack  (gtab_rd_ack),
    .rd_valid(gtab_rd_valid),
    .rd_data (gtab_rd_data)
  );

  mre_tri u_tri (.*);

  mre_fetch u_fetch (.*);

  for (genvar bank = 0; bank < 4; bank++) begin : banks
    mre_bank u_bank (
      .clk    (clk),
      .a_req  (bank_a_req[bank]),
      .a_we   (bank_a_we),
      .a_addr (bank_a_addr),
      .a_wdata(bank_a_wdata),
      .a_rdata(bank_a_rdata[32 * bank +: 32]),
      .b_req  (bank_b_ren[bank]),
      .b_addr (bank_b_addr[9 * bank +: 9]),
      .b_rdata(bank_b_data[32 * bank +: 32])
    );
  end

endmodule
