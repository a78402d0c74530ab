module member59 #(
  parameter int LANES = 4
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
  input  logic [11:0]          cfg_error_limit,
  input  logic [31:0]          cfg_w_floor,
  input  logic [31:0]          cfg_det_floor,
  input  logic [17:0]          cfg_xmin,
  input  logic [17:0]          cfg_xmax,
  input  logic [17:0]          cfg_ymin,
  input  logic [17:0]          cfg_ymax,
  input  logic [17:0]          cfg_zmin,
  input  logic [17:0]          cfg_zmax,
  input  logic                 tri_cal_ack,
  input  logic                 tri_cal_valid,
  input  logic [31:0]          cal_rdata,
  input  logic                 line_fetch_req,
  input  logic [2:0]           line_fetch_camera,
  input  logic [6:0]           line_fetch_index,
  input  logic                 ingest_wr_req,
  input  logic [1:0]           ingest_wr_bank,
  input  logic [8:0]           ingest_wr_addr,
  input  logic [31:0]          ingest_wr_data,
  input  logic [3:0]           bank_b_ren,
  input  logic [35:0]          bank_b_addr
);

  // copies
  member_core #(
    .LANES (LANES),
    .MUTANT(1'b0)
  ) good (
    .*,
    .srch_cam_go     (),
    .group_count     (),
    .search_done     (),
    .evt_group_drop  (),
    .tri_cal_req     (),
    .tri_cal_addr    (),
    .tri_done_count  (),
    .plist_wr_valid  (),
    .plist_wr_addr   (),
    .plist_wr_data   (),
    .point_count     (),
    .tri_done        (),
    .evt_tri_drop    (),
    .line_fetch_ack  (),
    .line_fetch_valid(),
    .fetch_data      (),
    .ingest_wr_ack   (),
    .bank_b_data     ()
  );

  member_core #(
    .LANES (LANES),
    .MUTANT(1'b1)
  ) mutant (
    .*,
    .srch_cam_go     (),
    .group_count     (),
    .search_done     (),
    .evt_group_drop  (),
    .tri_cal_req     (),
    .tri_cal_addr    (),
    .tri_done_count  (),
    .plist_wr_valid  (),
    .plist_wr_addr   (),
    .plist_wr_data   (),
    .point_count     (),
    .tri_done        (),
    .evt_tri_drop    (),
    .line_fetch_ack  (),
    .line_fetch_valid(),
    .fetch_data      (),
    .ingest_wr_ack   (),
    .bank_b_data     ()
  );

  // equal except bit 3, which may differ only where bit 7 is clear
  function automatic logic related(input logic [63:0] good_word, input logic [63:0] mutant_word);
    related = ((good_word ^ mutant_word) & ~64'h8) == 64'd0
           && (good_word[3] == mutant_word[3] || !good_word[7]);
  endfunction

  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  // environment
  always_comb begin
    if (first)
      assume (!rst_n);

    // the line unit's guarantee (proof line_camera)
    if (srch_res_valid)
      assume (srch_res_camera != 3'd0);

    // triangulation's guarantees (proof tri_members)
    if (good.tri_fetch_req && good.tri_fetch_camera == 3'd0)
      assume (good.u_tri.entry[7]);
    if (good.release_valid)
      assume (good.release_camera != 3'd0);

    // read data of the macros
    assume (related(good.u_group_table.u_ram.macro_rdata, mutant.u_group_table.u_ram.macro_rdata));
  end

  // outputs
  always_comb begin
    assert (good.srch_cam_go == mutant.srch_cam_go);
    assert (good.group_count == mutant.group_count);
    assert (good.search_done == mutant.search_done);
    assert (good.evt_group_drop == mutant.evt_group_drop);
    assert (good.tri_cal_req == mutant.tri_cal_req);
    assert (good.tri_cal_addr == mutant.tri_cal_addr);
    assert (good.tri_done_count == mutant.tri_done_count);
    assert (good.plist_wr_valid == mutant.plist_wr_valid);
    assert (good.plist_wr_addr == mutant.plist_wr_addr);
    assert (good.plist_wr_data == mutant.plist_wr_data);
    assert (good.point_count == mutant.point_count);
    assert (good.tri_done == mutant.tri_done);
    assert (good.evt_tri_drop == mutant.evt_tri_drop);
    assert (good.line_fetch_ack == mutant.line_fetch_ack);
    assert (good.line_fetch_valid == mutant.line_fetch_valid);
    assert (good.fetch_data == mutant.fetch_data);
    assert (good.ingest_wr_ack == mutant.ingest_wr_ack);
    assert (good.bank_b_data == mutant.bank_b_data);
  end

  // macro inputs, which the wrappers connect straight to these registers
  always_comb begin
    assert (good.u_group_table.u_ram.macro_enable == mutant.u_group_table.u_ram.macro_enable);
    if (good.u_group_table.u_ram.macro_enable) begin
      assert (good.u_group_table.u_ram.macro_write == mutant.u_group_table.u_ram.macro_write);
      assert (good.u_group_table.u_ram.macro_read == mutant.u_group_table.u_ram.macro_read);
      assert (good.u_group_table.u_ram.macro_addr == mutant.u_group_table.u_ram.macro_addr);
      assert (related(good.u_group_table.u_ram.macro_wdata, mutant.u_group_table.u_ram.macro_wdata));
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : banks
    always_comb begin
      assume (good.banks[bank].u_bank.a_macro_rdata == mutant.banks[bank].u_bank.a_macro_rdata);
      assume (good.banks[bank].u_bank.b_macro_rdata == mutant.banks[bank].u_bank.b_macro_rdata);
      if (first)
        assume (good.banks[bank].u_bank.a_macro_addr == mutant.banks[bank].u_bank.a_macro_addr);
      assert (good.banks[bank].u_bank.a_enable == mutant.banks[bank].u_bank.a_enable);
      if (good.banks[bank].u_bank.a_enable) begin
        assert (good.banks[bank].u_bank.a_write == mutant.banks[bank].u_bank.a_write);
        assert (good.banks[bank].u_bank.a_read == mutant.banks[bank].u_bank.a_read);
        assert (good.banks[bank].u_bank.a_macro_addr == mutant.banks[bank].u_bank.a_macro_addr);
        assert (good.banks[bank].u_bank.a_macro_wdata == mutant.banks[bank].u_bank.a_macro_wdata);
      end
      assert (good.banks[bank].u_bank.b_read == mutant.banks[bank].u_bank.b_read);
      if (good.banks[bank].u_bank.b_read)
        assert (good.banks[bank].u_bank.b_macro_addr == mutant.banks[bank].u_bank.b_macro_addr);
    end
  end

  // the copies start alike
  `define START(name) if (first) assume (good.name == mutant.name);

  // the lemmas of the induction, left out where only the outputs are checked
`ifdef OUTPUTS_ONLY
  `define SAME(name) `START(name)
`else
  `define SAME(name) `START(name) assert (good.name == mutant.name);
`endif

  // state of the two copies
  always_comb begin
    `include "registers.svh"
  end

  always_comb begin
    for (int camera = 1; camera < 8; camera++)
      if (first)
        assume (good.group.u_group.member[camera] == mutant.group.u_group.member[camera]);
    `START(group.u_group.gtab_wr_data)
    `START(u_group_table.u_ram.macro_wdata)
    `START(u_group_table.u_ram.rdata)
    `START(u_tri.entry)
  end

`ifndef OUTPUTS_ONLY
  always_comb begin
    for (int camera = 1; camera < 8; camera++)
      assert (good.group.u_group.member[camera] == mutant.group.u_group.member[camera]);
    assert (good.group.u_group.member[0] == 8'd0);
    assert ((mutant.group.u_group.member[0] & 8'hF7) == 8'd0);
    assert (related(good.group.u_group.gtab_wr_data, mutant.group.u_group.gtab_wr_data));
    assert (related(good.u_group_table.u_ram.macro_wdata, mutant.u_group_table.u_ram.macro_wdata));
    assert (related(good.u_group_table.u_ram.rdata, mutant.u_group_table.u_ram.rdata));
    assert (related(good.u_tri.entry, mutant.u_tri.entry));

    // no line of camera 0 reaches the member words
    for (int stage = 1; stage <= 2; stage++)
      if (good.group.u_group.stage_line_end[stage])
        assert (good.group.u_group.stage_camera[stage] != 3'd0);
    if (good.group.u_group.line_end)
      assert (good.group.u_group.line_camera != 3'd0);
  end
`endif

endmodule
