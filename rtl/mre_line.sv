module mre_line #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 frame_start,
  input  logic [63:0]          frame_counts,
  input  logic                 rd_half,
  input  logic [15:0]          cfg_dist_threshold,
  input  logic [29:0]          cfg_line_floor,

  output logic                 line_fetch_req,
  output logic [2:0]           line_fetch_camera,
  output logic [6:0]           line_fetch_index,
  input  logic                 line_fetch_ack,
  input  logic                 line_fetch_valid,
  input  logic [31:0]          fetch_data,

  output logic                 line_cal_req,
  output logic [8:0]           line_cal_addr,
  input  logic                 line_cal_ack,
  input  logic                 line_cal_valid,
  input  logic [31:0]          cal_rdata,

  output logic [3:0]           bank_b_ren,
  output logic [35:0]          bank_b_addr,
  input  logic [127:0]         bank_b_data,

  output logic                 srch_res_valid,
  output logic [LANES-1:0]     srch_res_match,
  output logic [LANES*32-1:0]  srch_res_dist,
  output logic [LANES*7-1:0]   srch_res_index,
  output logic [2:0]           srch_res_camera,
  output logic                 srch_res_line_end,
  output logic                 srch_src_end,
  output logic [2:0]           srch_src_camera,
  output logic [6:0]           srch_src_index,
  output logic                 srch_cam_end,
  output logic                 srch_search_end,
  input  logic                 srch_cam_go
);

  localparam int DEPTH = 8;

  // line unit
  logic               job_valid;
  logic               job_marker;
  logic [2:0]         job_camera;
  logic [2:0]         job_source_camera;
  logic [6:0]         job_source_index;
  logic               job_source_end;
  logic               job_camera_end;
  logic               job_search_end;
  logic signed [15:0] job_coefficient_x;
  logic signed [15:0] job_coefficient_y;
  logic signed [35:0] job_offset;
  logic [31:0]        job_threshold;
  logic               job_degenerate;
  logic               job_take;
  logic               job_free;

  mre_line_unit line_unit (
    .clk                (clk),
    .rst_n              (rst_n),
    .frame_start        (frame_start),
    .frame_counts       (frame_counts),
    .cfg_dist_threshold (cfg_dist_threshold),
    .cfg_line_floor     (cfg_line_floor),
    .line_fetch_req     (line_fetch_req),
    .line_fetch_camera  (line_fetch_camera),
    .line_fetch_index   (line_fetch_index),
    .line_fetch_ack     (line_fetch_ack),
    .line_fetch_valid   (line_fetch_valid),
    .fetch_data         (fetch_data),
    .line_cal_req       (line_cal_req),
    .line_cal_addr      (line_cal_addr),
    .line_cal_ack       (line_cal_ack),
    .line_cal_valid     (line_cal_valid),
    .cal_rdata          (cal_rdata),
    .job_valid          (job_valid),
    .job_marker         (job_marker),
    .job_camera         (job_camera),
    .job_source_camera  (job_source_camera),
    .job_source_index   (job_source_index),
    .job_source_end     (job_source_end),
    .job_camera_end     (job_camera_end),
    .job_search_end     (job_search_end),
    .job_coefficient_x  (job_coefficient_x),
    .job_coefficient_y  (job_coefficient_y),
    .job_offset         (job_offset),
    .job_threshold      (job_threshold),
    .job_degenerate     (job_degenerate),
    .job_take           (job_take),
    .job_free           (job_free)
  );

  // step pipeline by age
  logic [DEPTH:1]     pipe_result;
  logic [6:1]         pipe_first;
  logic [DEPTH:1]     pipe_line_end;
  logic [DEPTH:1]     pipe_source_end;
  logic [DEPTH:1]     pipe_camera_end;
  logic [DEPTH:1]     pipe_search_end;
  logic [2:0]         pipe_camera [DEPTH:1];
  logic [6:0]         pipe_step [DEPTH:1];
  logic [2:0]         pipe_source_camera [DEPTH:1];
  logic [6:0]         pipe_source_index [DEPTH:1];
  logic [LANES-1:0]   pipe_lane_valid [3:1];
  logic [1:0]         pipe_rotation [3:1];

  // scanner
  logic       scan_active;
  logic       scan_marker;
  logic [2:0] scan_camera;
  logic [7:0] scan_count;
  logic [6:0] scan_step;
  logic       scan_first;
  logic       scan_source_end;
  logic       scan_camera_end;
  logic       scan_search_end;
  logic [2:0] scan_source_camera;
  logic [6:0] scan_source_index;
  logic       camera_wait;

  logic [7:0] scan_base;
  logic       scan_last;
  logic       issue_step;

  assign scan_base = 8'(scan_step) * 8'(LANES);
  assign scan_last = scan_marker || scan_base + 8'(LANES) >= scan_count;
  assign issue_step = scan_active && !scan_marker;

  // a line may not start within four cycles of the last step of a line of the
  // same camera, so that the claim of that line reaches the lookup in time
  logic claim_hazard;

  always_comb begin
    claim_hazard = scan_active && !scan_marker && scan_last && scan_camera == job_camera;
    for (int stage = 1; stage <= 2; stage++)
      if (pipe_result[stage] && pipe_line_end[stage] && pipe_camera[stage] == job_camera)
        claim_hazard = 1'b1;
  end

  logic camera_end_issue;

  assign camera_end_issue = scan_active && scan_marker && scan_camera_end;
  assign job_take = job_valid && !camera_wait && !camera_end_issue && (!scan_active || scan_last)
                  && (job_marker || !claim_hazard);
  assign job_free = pipe_result[6] && pipe_first[6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_active <= 1'b0;
      scan_marker <= 1'b0;
      scan_first <= 1'b0;
      scan_source_end <= 1'b0;
      scan_camera_end <= 1'b0;
      scan_search_end <= 1'b0;
      camera_wait <= 1'b0;
    end else if (frame_start) begin
      scan_active <= 1'b0;
      camera_wait <= 1'b0;
    end else begin
      if (job_take) begin
        scan_active <= 1'b1;
        scan_marker <= job_marker;
        scan_first <= 1'b1;
        scan_source_end <= job_source_end;
        scan_camera_end <= job_camera_end;
        scan_search_end <= job_search_end;
      end else if (scan_active) begin
        scan_first <= 1'b0;
        if (scan_last)
          scan_active <= 1'b0;
      end

      if (camera_end_issue)
        camera_wait <= 1'b1;
      else if (srch_cam_go)
        camera_wait <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_take) begin
      scan_camera <= job_camera;
      scan_count <= frame_counts[8 * job_camera +: 8];
      scan_step <= 7'd0;
      scan_source_camera <= job_source_camera;
      scan_source_index <= job_source_index;
    end else if (issue_step) begin
      scan_step <= scan_step + 7'd1;
    end
  end

  // bank addresses
  logic [1:0]       rotation;
  logic [LANES-1:0] lane_valid;

  assign rotation = scan_base[1:0];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      lane_valid[lane] = scan_base + 8'(lane) < scan_count;

    for (int bank = 0; bank < 4; bank++) begin
      logic [1:0] lane_offset;
      logic [7:0] candidate;
      lane_offset = 2'(bank) - rotation;
      candidate = scan_base + 8'(lane_offset);
      bank_b_ren[bank] = issue_step && 3'(lane_offset) < 3'(LANES) && candidate < scan_count;
      bank_b_addr[9 * bank +: 9] = {rd_half, scan_camera, candidate[6:2]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_result <= '0;
      pipe_first <= '0;
      pipe_line_end <= '0;
      pipe_source_end <= '0;
      pipe_camera_end <= '0;
      pipe_search_end <= '0;
    end else begin
      pipe_result <= {pipe_result[DEPTH-1:1], issue_step};
      pipe_first <= {pipe_first[5:1], scan_first};
      pipe_line_end <= {pipe_line_end[DEPTH-1:1], issue_step && scan_last};
      pipe_source_end <= {pipe_source_end[DEPTH-1:1], issue_step && scan_last && scan_source_end};
      pipe_camera_end <= {pipe_camera_end[DEPTH-1:1], camera_end_issue};
      pipe_search_end <= {pipe_search_end[DEPTH-1:1], scan_active && scan_marker && scan_search_end};
    end
  end

  always_ff @(posedge clk) begin
    pipe_camera[1] <= scan_camera;
    pipe_step[1] <= scan_step;
    pipe_source_camera[1] <= scan_source_camera;
    pipe_source_index[1] <= scan_source_index;
    pipe_lane_valid[1] <= lane_valid;
    pipe_rotation[1] <= rotation;
    for (int stage = 2; stage <= DEPTH; stage++) begin
      pipe_camera[stage] <= pipe_camera[stage-1];
      pipe_step[stage] <= pipe_step[stage-1];
      pipe_source_camera[stage] <= pipe_source_camera[stage-1];
      pipe_source_index[stage] <= pipe_source_index[stage-1];
    end
    for (int stage = 2; stage <= 3; stage++) begin
      pipe_lane_valid[stage] <= pipe_lane_valid[stage-1];
      pipe_rotation[stage] <= pipe_rotation[stage-1];
    end
  end

  // line coefficients by stage
  logic signed [15:0] coefficient_x;
  logic signed [15:0] coefficient_y;
  logic signed [35:0] offset;
  logic [31:0]        threshold;
  logic               degenerate;

  always_ff @(posedge clk) begin
    if (pipe_result[3] && pipe_first[3]) begin
      coefficient_x <= job_coefficient_x;
      coefficient_y <= job_coefficient_y;
      offset <= job_offset;
    end
    if (pipe_result[6] && pipe_first[6]) begin
      threshold <= job_threshold;
      degenerate <= job_degenerate;
    end
  end

  // lanes
  logic lane_enable;

  assign lane_enable = |pipe_result[7:3];

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic [1:0]  bank;
    logic [31:0] operand;

    assign bank = pipe_rotation[3] + 2'(lane);
    assign operand = bank_b_data[32 * bank +: 32];

    mre_lane lane_unit (
      .clk           (clk),
      .scan_en       (scan_en),
      .enable        (lane_enable),
      .operand       (operand),
      .operand_valid (pipe_lane_valid[3][lane]),
      .coefficient_x (coefficient_x),
      .coefficient_y (coefficient_y),
      .offset        (offset),
      .threshold     (threshold),
      .degenerate    (degenerate),
      .match         (srch_res_match[lane]),
      .distance      (srch_res_dist[32 * lane +: 32])
    );

    assign srch_res_index[7 * lane +: 7] = 7'(pipe_step[DEPTH] * 7'(LANES) + 7'(lane));
  end

  // results
  assign srch_res_valid = pipe_result[DEPTH];
  assign srch_res_camera = pipe_camera[DEPTH];
  assign srch_res_line_end = pipe_line_end[DEPTH];
  assign srch_src_end = pipe_source_end[DEPTH];
  assign srch_src_camera = pipe_source_camera[DEPTH];
  assign srch_src_index = pipe_source_index[DEPTH];
  assign srch_cam_end = pipe_camera_end[DEPTH];
  assign srch_search_end = pipe_search_end[DEPTH];

endmodule
