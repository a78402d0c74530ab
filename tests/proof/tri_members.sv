module tri_members (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        frame_start,
  input  logic        rd_half,
  input  logic        gtab_wr_valid,
  input  logic [7:0]  gtab_wr_addr,
  input  logic [63:0] gtab_wr_data,
  input  logic [11:0] cfg_error_limit,
  input  logic [31:0] cfg_w_floor,
  input  logic [31:0] cfg_det_floor,
  input  logic [17:0] cfg_xmin,
  input  logic [17:0] cfg_xmax,
  input  logic [17:0] cfg_ymin,
  input  logic [17:0] cfg_ymax,
  input  logic [17:0] cfg_zmin,
  input  logic [17:0] cfg_zmax,
  input  logic [8:0]  group_count,
  input  logic        search_done,
  input  logic        tri_cal_ack,
  input  logic        tri_cal_valid,
  input  logic [31:0] cal_rdata,
  input  logic        line_fetch_req,
  input  logic [2:0]  line_fetch_camera,
  input  logic [6:0]  line_fetch_index,
  input  logic        ingest_wr_req,
  input  logic [1:0]  ingest_wr_bank,
  input  logic [8:0]  ingest_wr_addr,
  input  logic [31:0] ingest_wr_data,
  input  logic [127:0] bank_a_rdata
);

  logic        gtab_rd_req;
  logic [7:0]  gtab_rd_addr;
  logic        gtab_rd_ack;
  logic        gtab_rd_valid;
  logic [63:0] gtab_rd_data;
  logic        tri_fetch_req;
  logic [2:0]  tri_fetch_camera;
  logic [6:0]  tri_fetch_index;
  logic        tri_fetch_ack;
  logic        tri_fetch_valid;
  logic [31:0] fetch_data;
  logic        tri_cal_req;
  logic [8:0]  tri_cal_addr;
  logic        release_valid;
  logic [2:0]  release_camera;
  logic [6:0]  release_index;
  logic [8:0]  tri_done_count;
  logic        plist_wr_valid;
  logic [7:0]  plist_wr_addr;
  logic [63:0] plist_wr_data;
  logic [8:0]  point_count;
  logic        tri_done;
  logic        evt_tri_drop;
  logic        line_fetch_ack;
  logic        line_fetch_valid;
  logic        ingest_wr_ack;
  logic [3:0]  bank_a_req;
  logic        bank_a_we;
  logic [8:0]  bank_a_addr;
  logic [31:0] bank_a_wdata;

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

  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  // properties
  always_comb begin
    if (first)
      assume (!rst_n);
    if (tri_fetch_req && tri_fetch_camera == 3'd0)
      assert (u_tri.entry[7]);
    if (release_valid)
      assert (release_camera != 3'd0);
  end

  // induction lemmas
  localparam logic [4:0] IDLE = 5'd0;
  localparam logic [4:0] TABLE_REQUEST = 5'd1;
  localparam logic [4:0] TABLE_WAIT = 5'd2;
  localparam logic [4:0] VIEW = 5'd3;
  localparam logic [4:0] ROWS_SCAN = 5'd4;
  localparam logic [4:0] ROWS_SCAN_WAIT = 5'd5;
  localparam logic [4:0] ROWS = 5'd6;
  localparam logic [4:0] PRODUCTS = 5'd7;
  localparam logic [4:0] QUOTIENT = 5'd18;
  localparam logic [4:0] QUOTIENT_WAIT = 5'd19;
  localparam logic [4:0] REPROJECT_VIEW = 5'd20;
  localparam logic [4:0] REPROJECT = 5'd21;
  localparam logic [4:0] REPROJECT_WAIT = 5'd22;
  localparam logic [4:0] REMOVE = 5'd23;
  localparam logic [2:0] TARGET_QUOTIENT = 3'd4;
  localparam logic [2:0] TARGET_ERROR = 3'd7;

  logic [4:0] state;
  logic [7:0] members;
  logic [7:0] held;
  logic [7:0] pass_mask;
  logic [7:0] fetch_mask;
  logic       view_pass;
  logic       reproject_pass;
  logic       reproject;
  logic       divider_busy;
  logic [2:0] tag [1:4];
  logic [2:0] target [1:4];

  assign state = u_tri.state;
  assign members = {u_tri.entry[63], u_tri.entry[55], u_tri.entry[47], u_tri.entry[39],
                    u_tri.entry[31], u_tri.entry[23], u_tri.entry[15], u_tri.entry[7]};
  assign held = u_tri.fetch_held ? 8'(1) << u_tri.fetch_camera : 8'd0;
  assign pass_mask = u_tri.pass_mask;
  assign fetch_mask = u_tri.fetch_mask;
  assign view_pass = state >= VIEW && state <= PRODUCTS;
  assign reproject_pass = state == REPROJECT_VIEW || state == REPROJECT;
  assign reproject = reproject_pass || state == REPROJECT_WAIT;
  assign divider_busy = u_tri.u_divider.count != 5'd0 || u_tri.u_divider.compare || u_tri.u_divider.finish;
  assign tag[1] = u_tri.route_1[2:0];
  assign tag[2] = u_tri.route_2[2:0];
  assign tag[3] = u_tri.route_3[2:0];
  assign tag[4] = u_tri.index_4[2:0];
  assign target[1] = u_tri.target_1;
  assign target[2] = u_tri.target_2;
  assign target[3] = u_tri.target_3;
  assign target[4] = u_tri.target_4;

  always_comb begin
    assert (state <= 5'd26);

    // one table read at a time
    assert ((u_group_table.read_stage & (u_group_table.read_stage - 3'd1)) == 3'd0);
    if (u_group_table.read_stage != 3'd0)
      assert (state == TABLE_WAIT);

    // masks within the group
    assert ((u_tri.active & ~members) == 8'd0);
    assert ((pass_mask & ~members) == 8'd0);
    assert ((fetch_mask & ~members) == 8'd0);
    assert ((held & ~members) == 8'd0);
    assert (u_tri.drop_mask[0] == 1'b0);

    // fetch order within a pass
    if (u_tri.fetch_issued)
      assert (u_tri.fetch_held);
    if (u_tri.position_valid)
      assert (u_tri.fetch_held && u_tri.fetch_issued && u_fetch.tri_stage == 3'd0);
    assert ((u_fetch.tri_stage & (u_fetch.tri_stage - 3'd1)) == 3'd0);
    if (u_fetch.tri_stage != 3'd0)
      assert (u_tri.fetch_held && u_tri.fetch_issued && !u_tri.position_valid);
    if (u_tri.fetch_held)
      assert ((fetch_mask & ((held << 1) - 8'd1)) == 8'd0);
    if (state == PRODUCTS)
      assert ((pass_mask & ~(8'(1) << u_tri.view_camera)) == (fetch_mask | held));
    else if (view_pass || reproject_pass)
      assert (pass_mask == (fetch_mask | held));
    else
      assert (fetch_mask == 8'd0 && !u_tri.fetch_held);
    if (state == REPROJECT)
      assert (pass_mask != 8'd0);

    // divider use
    if (state <= TABLE_WAIT || state >= REMOVE)
      assert (u_tri.valid == 4'd0 && !divider_busy);
    if (divider_busy)
      assert (state >= QUOTIENT && state <= REPROJECT_WAIT);
    for (int stage = 1; stage <= 4; stage++)
      if (u_tri.valid[stage - 1] && (target[stage] == TARGET_QUOTIENT || target[stage] == TARGET_ERROR))
        assert (state >= QUOTIENT && state <= REPROJECT_WAIT);

    // worst view of the reprojection
    for (int stage = 1; stage <= 4; stage++)
      if (u_tri.valid[stage - 1] && target[stage] == TARGET_ERROR)
        assert (reproject && members[tag[stage]]);
    if (divider_busy && u_tri.u_divider.result_error_mode)
      assert (reproject && members[u_tri.u_divider.result_tag]);
    if (state == REMOVE)
      assert (u_tri.any_fail);
    if (reproject || state == REMOVE) begin
      if (u_tri.worst_error != 13'd0)
        assert (members[u_tri.worst_camera]);
      if (u_tri.any_fail)
        assert (u_tri.worst_error != 13'd0);
    end
  end

endmodule
