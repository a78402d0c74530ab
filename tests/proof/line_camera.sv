module line_camera #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 frame_sync,
  input  logic                 cfg_enable,
  input  logic [63:0]          write_counts,
  input  logic                 frame_done,
  input  logic [15:0]          cfg_dist_threshold,
  input  logic [29:0]          cfg_line_floor,
  input  logic                 line_fetch_ack,
  input  logic                 line_fetch_valid,
  input  logic [31:0]          fetch_data,
  input  logic                 line_cal_ack,
  input  logic                 line_cal_valid,
  input  logic [31:0]          cal_rdata,
  input  logic [127:0]         bank_b_data,
  input  logic                 srch_cam_go
);

  logic                 sync_event;
  logic                 write_half_next;
  logic                 frame_start;
  logic                 busy;
  logic                 rd_half;
  logic                 wr_half;
  logic [63:0]          frame_counts;
  logic [31:0]          frame_number;
  logic [31:0]          frame_count;
  logic [23:0]          frame_cycles;
  logic                 evt_overrun;

  logic                 line_fetch_req;
  logic [2:0]           line_fetch_camera;
  logic [6:0]           line_fetch_index;
  logic                 line_cal_req;
  logic [8:0]           line_cal_addr;
  logic [3:0]           bank_b_ren;
  logic [35:0]          bank_b_addr;
  logic                 srch_res_valid;
  logic [LANES-1:0]     srch_res_match;
  logic [LANES*32-1:0]  srch_res_dist;
  logic [LANES*7-1:0]   srch_res_index;
  logic [2:0]           srch_res_camera;
  logic                 srch_res_line_end;
  logic                 srch_src_end;
  logic [2:0]           srch_src_camera;
  logic [6:0]           srch_src_index;
  logic                 srch_cam_end;
  logic                 srch_search_end;

  mre_ctrl u_ctrl (.*);

  mre_line #(
    .LANES(LANES)
  ) u_line (.*);

  logic first = 1'b1;

  always_ff @(posedge clk)
    first <= 1'b0;

  always_comb begin
    if (first)
      assume (!rst_n);
    assert (!srch_res_valid || srch_res_camera != 3'd0);
  end

  // induction lemmas, source to result
  logic [2:0] source_state;
  logic       later_occupied;

  assign source_state = u_line.line_unit.source_state;

  always_comb begin
    later_occupied = 1'b0;
    for (int camera = 1; camera < 8; camera++)
      if (u_line.line_unit.occupied[camera] && 3'(camera) > u_line.line_unit.source_camera)
        later_occupied = 1'b1;
  end

  always_comb begin
    if (source_state >= 3'd2 && source_state <= 3'd6 && !u_line.line_unit.source_marker) begin
      assert (u_line.line_unit.candidate_camera != 3'd0);
      if (!frame_start)
        assert (later_occupied);
    end
    if (u_line.line_unit.root_state != 3'd0 && !u_line.line_unit.job_marker)
      assert (u_line.line_unit.job_camera != 3'd0);
    if (u_line.scan_active && !u_line.scan_marker)
      assert (u_line.scan_camera != 3'd0);
    for (int stage = 1; stage <= 8; stage++)
      if (u_line.pipe_result[stage])
        assert (u_line.pipe_camera[stage] != 3'd0);
  end

endmodule
