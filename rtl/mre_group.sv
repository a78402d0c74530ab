module mre_group #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 frame_start,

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

  output logic                 gtab_wr_valid,
  output logic [7:0]           gtab_wr_addr,
  output logic [63:0]          gtab_wr_data,
  output logic [8:0]           group_count,
  output logic                 search_done,
  input  logic                 release_valid,
  input  logic [2:0]           release_camera,
  input  logic [6:0]           release_index,
  input  logic [8:0]           tri_done_count,
  output logic                 evt_group_drop
);

  localparam int PAIRS = (LANES + 1) / 2;

  // claimed bits of cameras 1 to 7
  logic [127:0] claimed [1:7];

  typedef enum logic [2:0] {
    BOUNDARY_RUN,
    BOUNDARY_DRAIN,
    BOUNDARY_APPLY,
    BOUNDARY_COPY,
    BOUNDARY_GO
  } boundary_state_t;

  boundary_state_t boundary_state;
  logic [2:0]      next_camera;

  // claim lookup
  logic [2:0]   row_camera;
  logic [127:0] claimed_row;

  assign row_camera = boundary_state == BOUNDARY_COPY ? next_camera : srch_res_camera;

  always_comb begin
    claimed_row = '0;
    for (int camera = 1; camera < 8; camera++)
      if (row_camera == 3'(camera))
        claimed_row = claimed[camera];
  end

  // lane l only sees candidates j = LANES t + l, so the lookup ignores the index
  // bits that are fixed by the lane
  logic [LANES-1:0] qualified;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [6:0] index;
      index = srch_res_index[7 * lane +: 7];
      if (LANES == 4)
        index[1:0] = 2'(lane);
      else if (LANES == 2)
        index[0] = 1'(lane);
      qualified[lane] = srch_res_valid && srch_res_match[lane] && !claimed_row[index];
    end
  end

  // best of each lane pair
  logic [PAIRS-1:0] pair_valid;
  logic [31:0]      pair_dist [PAIRS];
  logic [6:0]       pair_index [PAIRS];
  logic [PAIRS-1:0] pair_valid_next;
  logic [31:0]      pair_dist_next [PAIRS];
  logic [6:0]       pair_index_next [PAIRS];

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      int low;
      int high;
      logic take_high;
      low = 2 * pair;
      high = 2 * pair + 1;
      take_high = 1'b0;
      if (high < LANES)
        take_high = qualified[high]
                  && (!qualified[low] || srch_res_dist[32 * high +: 32] < srch_res_dist[32 * low +: 32]);
      pair_valid_next[pair] = qualified[low] || take_high;
      pair_dist_next[pair] = take_high ? srch_res_dist[32 * high +: 32] : srch_res_dist[32 * low +: 32];
      pair_index_next[pair] = take_high ? srch_res_index[7 * high +: 7] : srch_res_index[7 * low +: 7];
    end
  end

  // control along the selection stages
  logic [2:1] stage_line_end;
  logic [2:1] stage_source_end;
  logic [2:1] stage_camera_end;
  logic [2:1] stage_search_end;
  logic [2:0] stage_camera [2:1];
  logic [2:0] stage_source_camera [2:1];
  logic [6:0] stage_source_index [2:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= '0;
      stage_line_end <= '0;
      stage_source_end <= '0;
      stage_camera_end <= '0;
      stage_search_end <= '0;
    end else begin
      pair_valid <= pair_valid_next;
      stage_line_end <= {stage_line_end[1], srch_res_valid && srch_res_line_end};
      stage_source_end <= {stage_source_end[1], srch_src_end};
      stage_camera_end <= {stage_camera_end[1], srch_cam_end};
      stage_search_end <= {stage_search_end[1], srch_search_end};
    end
  end

  always_ff @(posedge clk) begin
    pair_dist <= pair_dist_next;
    pair_index <= pair_index_next;
    stage_camera[1] <= srch_res_camera;
    stage_source_camera[1] <= srch_src_camera;
    stage_source_index[1] <= srch_src_index;
    stage_camera[2] <= stage_camera[1];
    stage_source_camera[2] <= stage_source_camera[1];
    stage_source_index[2] <= stage_source_index[1];
  end

  // best of the step
  logic        step_valid;
  logic [31:0] step_dist;
  logic [6:0]  step_index;
  logic        step_take_high;

  assign step_take_high = PAIRS > 1 && pair_valid[PAIRS-1]
                        && (!pair_valid[0] || pair_dist[PAIRS-1] < pair_dist[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      step_valid <= 1'b0;
    else
      step_valid <= |pair_valid;
  end

  always_ff @(posedge clk) begin
    step_dist <= step_take_high ? pair_dist[PAIRS-1] : pair_dist[0];
    step_index <= step_take_high ? pair_index[PAIRS-1] : pair_index[0];
  end

  // best of the line
  logic        best_valid;
  logic [31:0] best_dist;
  logic [6:0]  best_index;
  logic        best_take;
  logic        line_valid;
  logic [6:0]  line_index;
  logic [6:0]  line_index_next;
  logic        line_end;
  logic        source_end;
  logic        camera_end;
  logic        search_end;
  logic [2:0]  line_camera;
  logic [2:0]  source_camera;
  logic [6:0]  source_index;

  assign best_take = step_valid && (!best_valid || step_dist < best_dist);
  assign line_index_next = best_take ? step_index : best_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
      line_valid <= 1'b0;
      line_end <= 1'b0;
      source_end <= 1'b0;
      camera_end <= 1'b0;
      search_end <= 1'b0;
    end else begin
      best_valid <= !stage_line_end[2] && (best_valid || step_valid);
      line_valid <= best_valid || step_valid;
      line_end <= stage_line_end[2];
      source_end <= stage_source_end[2];
      camera_end <= stage_camera_end[2];
      search_end <= stage_search_end[2];
    end
  end

  always_ff @(posedge clk) begin
    if (best_take) begin
      best_dist <= step_dist;
      best_index <= step_index;
    end
    line_index <= line_index_next;
    line_camera <= stage_camera[2];
    source_camera <= stage_source_camera[2];
    source_index <= stage_source_index[2];
  end

  // claims are set at each line end rather than when the group is written. The
  // group is then certain to form, and only lines of other cameras follow before
  // it, so the outcome is that of claiming in search order
  logic [127:0] source_row;
  logic [8:0]   group_total;
  logic         table_full;
  logic         source_claimed;
  logic         claim;

  assign table_full = group_total[8];
  assign source_claimed = source_row[source_index];
  assign claim = line_end && line_valid && !source_claimed && !table_full;

  // group entry
  logic [7:0]  member [8];
  logic [7:0]  line_member;
  logic [63:0] entry;
  logic        any_member;

  assign line_member = line_valid ? {1'b1, line_index} : 8'd0;

  always_comb begin
    any_member = 1'b0;
    for (int camera = 0; camera < 8; camera++) begin
      entry[8 * camera +: 8] = member[camera];
      if (line_end && line_camera == 3'(camera))
        entry[8 * camera +: 8] = line_member;
      any_member = any_member || entry[8 * camera + 7];
      if (source_camera == 3'(camera))
        entry[8 * camera +: 8] = {1'b1, source_index};
    end
  end

  logic form;

  assign form = source_end && any_member && !source_claimed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int camera = 0; camera < 8; camera++)
        member[camera] <= 8'd0;
      group_total <= 9'd0;
      group_count <= 9'd0;
      gtab_wr_valid <= 1'b0;
      evt_group_drop <= 1'b0;
    end else if (frame_start) begin
      for (int camera = 0; camera < 8; camera++)
        member[camera] <= 8'd0;
      group_total <= 9'd0;
      group_count <= 9'd0;
      gtab_wr_valid <= 1'b0;
      evt_group_drop <= 1'b0;
    end else begin
      for (int camera = 0; camera < 8; camera++) begin
        if (source_end)
          member[camera] <= 8'd0;
        else if (line_end && line_camera == 3'(camera))
          member[camera] <= line_member;
      end
      gtab_wr_valid <= form && !table_full;
      evt_group_drop <= form && table_full;
      if (form && !table_full)
        group_total <= group_total + 9'd1;
      group_count <= group_total;
    end
  end

  always_ff @(posedge clk) begin
    if (form) begin
      gtab_wr_addr <= group_total[7:0];
      gtab_wr_data <= entry;
    end
  end

  // camera boundary
  logic settled;

  assign settled = group_count == group_total && tri_done_count == group_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary_state <= BOUNDARY_RUN;
      next_camera <= 3'd0;
      srch_cam_go <= 1'b0;
      search_done <= 1'b0;
    end else if (frame_start) begin
      boundary_state <= BOUNDARY_RUN;
      srch_cam_go <= 1'b0;
      search_done <= 1'b0;
    end else begin
      srch_cam_go <= boundary_state == BOUNDARY_GO;
      case (boundary_state)
        BOUNDARY_RUN: begin
          if (camera_end) begin
            next_camera <= source_camera + 3'd1;
            boundary_state <= BOUNDARY_DRAIN;
          end
        end
        BOUNDARY_DRAIN: if (settled) boundary_state <= BOUNDARY_APPLY;
        BOUNDARY_APPLY: boundary_state <= BOUNDARY_COPY;
        BOUNDARY_COPY: boundary_state <= BOUNDARY_GO;
        default: boundary_state <= BOUNDARY_RUN;
      endcase
      if (search_end)
        search_done <= 1'b1;
    end
  end

  // source claimed bits of the camera being scanned
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      source_row <= '0;
    else if (frame_start)
      source_row <= '0;
    else if (boundary_state == BOUNDARY_COPY)
      source_row <= claimed_row;
  end

  // bit updates
  // each 32-bit word of claimed and release bits has its own clock gate, which
  // opens for a clear or for a set within the word. The set pattern is shared
  // by every word, which is exact because no claim meets a clear and no release
  // meets a clear (both clears wait until every group has been triangulated)
  logic [31:0] claim_pattern;
  logic [31:0] release_pattern;
  logic        apply;
  logic        clear;

  assign claim_pattern = {32{claim}} & (32'd1 << line_index[4:0]);
  assign release_pattern = {32{release_valid}} & (32'd1 << release_index[4:0]);
  assign apply = boundary_state == BOUNDARY_APPLY;
  assign clear = apply || frame_start;

  for (genvar camera = 1; camera < 8; camera++) begin : cameras
    for (genvar word = 0; word < 4; word++) begin : words
      logic        claim_enable;
      logic        release_enable;
      logic        claim_clk;
      logic        release_clk;
      logic [31:0] claimed_word;
      logic [31:0] released_word;

      assign claimed[camera][32 * word +: 32] = claimed_word;

      assign claim_enable = clear || claim && line_camera == 3'(camera) && line_index[6:5] == 2'(word);
      assign release_enable = clear || release_valid && release_camera == 3'(camera) && release_index[6:5] == 2'(word);

      mre_clock_gate claim_gate (
        .clk         (clk),
        .enable      (claim_enable),
        .test_enable (scan_en),
        .gated_clk   (claim_clk)
      );

      mre_clock_gate release_gate (
        .clk         (clk),
        .enable      (release_enable),
        .test_enable (scan_en),
        .gated_clk   (release_clk)
      );

      always_ff @(posedge claim_clk or negedge rst_n) begin
        if (!rst_n)
          claimed_word <= '0;
        else
          claimed_word <= (claimed_word & ~({32{apply}} & released_word) & ~{32{frame_start}}) | claim_pattern;
      end

      always_ff @(posedge release_clk or negedge rst_n) begin
        if (!rst_n)
          released_word <= '0;
        else
          released_word <= (released_word & ~{32{clear}}) | release_pattern;
      end
    end
  end

endmodule
