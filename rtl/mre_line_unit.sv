module mre_line_unit (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               frame_start,
  input  logic [63:0]        frame_counts,
  input  logic [15:0]        cfg_dist_threshold,
  input  logic [29:0]        cfg_line_floor,

  output logic               line_fetch_req,
  output logic [2:0]         line_fetch_camera,
  output logic [6:0]         line_fetch_index,
  input  logic               line_fetch_ack,
  input  logic               line_fetch_valid,
  input  logic [31:0]        fetch_data,

  output logic               line_cal_req,
  output logic [8:0]         line_cal_addr,
  input  logic               line_cal_ack,
  input  logic               line_cal_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // only the signed 24-bit field of a calibration word is used
  input  logic [31:0]        cal_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic               job_valid,
  output logic               job_marker,
  output logic [2:0]         job_camera,
  output logic [2:0]         job_source_camera,
  output logic [6:0]         job_source_index,
  output logic               job_source_end,
  output logic               job_camera_end,
  output logic               job_search_end,
  output logic signed [15:0] job_coefficient_x,
  output logic signed [15:0] job_coefficient_y,
  output logic signed [35:0] job_offset,
  output logic [31:0]        job_threshold,
  output logic               job_degenerate,
  input  logic               job_take,
  input  logic               job_free
);

  // camera counts
  logic [7:0] occupied;

  always_comb begin
    for (int camera = 0; camera < 8; camera++)
      occupied[camera] = frame_counts[8 * camera +: 8] != 8'd0;
  end

  function automatic logic [2:0] next_occupied(input logic [7:0] cameras, input logic [2:0] after);
    next_occupied = 3'd0;
    for (int camera = 7; camera > 0; camera--)
      if (cameras[camera] && 3'(camera) > after)
        next_occupied = 3'(camera);
  endfunction

  function automatic logic later_occupied(input logic [7:0] cameras, input logic [2:0] after);
    later_occupied = 1'b0;
    for (int camera = 1; camera < 8; camera++)
      if (cameras[camera] && 3'(camera) > after)
        later_occupied = 1'b1;
  endfunction

  // source order
  typedef enum logic [2:0] {
    SOURCE_IDLE,
    SOURCE_START,
    SOURCE_FETCH,
    SOURCE_REQUEST,
    SOURCE_COLLECT,
    SOURCE_SHIFT,
    SOURCE_HANDOFF
  } source_state_t;

  source_state_t source_state;
  logic [2:0]    source_camera;
  logic [6:0]    source_index;
  logic [2:0]    candidate_camera;
  logic          source_marker;
  logic [3:0]    request_count;
  logic          collect_done;
  logic          shifted;

  logic [7:0] source_count;
  logic       source_last;
  logic       candidate_last;
  logic       handoff;

  assign source_count = later_occupied(occupied, source_camera) ? frame_counts[8 * source_camera +: 8] : 8'd0;
  assign source_last = 8'(source_index) + 8'd1 == source_count;
  assign candidate_last = !later_occupied(occupied, candidate_camera);

  // calibration address 9p + word
  logic [4:0] pair_base;
  logic [4:0] pair;
  logic [8:0] pair_address;

  always_comb begin
    case (source_camera)
      3'd0: pair_base = 5'd0;
      3'd1: pair_base = 5'd7;
      3'd2: pair_base = 5'd13;
      3'd3: pair_base = 5'd18;
      3'd4: pair_base = 5'd22;
      3'd5: pair_base = 5'd25;
      default: pair_base = 5'd27;
    endcase
  end

  assign pair = pair_base + 5'(candidate_camera) - 5'(source_camera) - 5'd1;
  assign pair_address = {pair, 3'b000} + 9'(pair);

  assign line_fetch_req = source_state == SOURCE_FETCH;
  assign line_fetch_camera = source_camera;
  assign line_fetch_index = source_index;
  assign line_cal_req = source_state == SOURCE_REQUEST;
  assign line_cal_addr = pair_address + 9'(request_count);

  // accumulators and normalizing shift
  // the third row is kept as l2 H, 14 bits wider, so that the shift loses
  // nothing that the offset keeps
  logic signed [41:0] line_x;
  logic signed [41:0] line_y;
  logic signed [55:0] line_offset;
  logic               wide;
  logic               wide_by_eight;

  function automatic logic fits_above(input logic [41:0] value, input int bit_index);
    logic [41:0] difference;
    difference = value ^ (value >> 1);
    fits_above = 1'b1;
    for (int position = 0; position < 41; position++)
      if (position >= bit_index && difference[position])
        fits_above = 1'b0;
  endfunction

  assign wide = !fits_above(line_x, 15) || !fits_above(line_y, 15);
  assign wide_by_eight = !fits_above(line_x, 22) || !fits_above(line_y, 22);

  logic stage_empty;

  assign handoff = source_state == SOURCE_HANDOFF && stage_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source_state <= SOURCE_IDLE;
      source_camera <= 3'd0;
      source_index <= 7'd0;
      candidate_camera <= 3'd0;
      source_marker <= 1'b0;
      request_count <= 4'd0;
      shifted <= 1'b0;
    end else if (frame_start) begin
      source_state <= SOURCE_START;
      source_camera <= 3'd0;
      source_index <= 7'd0;
    end else begin
      case (source_state)
        SOURCE_START: begin
          candidate_camera <= next_occupied(occupied, source_camera);
          source_marker <= source_count == 8'd0;
          source_state <= source_count == 8'd0 ? SOURCE_HANDOFF : SOURCE_FETCH;
        end

        SOURCE_FETCH: begin
          request_count <= 4'd0;
          if (line_fetch_ack)
            source_state <= SOURCE_REQUEST;
        end

        SOURCE_REQUEST: begin
          if (line_cal_ack) begin
            request_count <= request_count + 4'd1;
            if (request_count == 4'd8)
              source_state <= SOURCE_COLLECT;
          end
        end

        SOURCE_COLLECT: begin
          shifted <= 1'b0;
          if (collect_done)
            source_state <= SOURCE_SHIFT;
        end

        SOURCE_SHIFT: begin
          if (wide)
            shifted <= 1'b1;
          else
            source_state <= SOURCE_HANDOFF;
        end

        SOURCE_HANDOFF: begin
          if (stage_empty) begin
            request_count <= 4'd0;
            if (source_marker) begin
              source_state <= source_camera == 3'd6 ? SOURCE_IDLE : SOURCE_START;
              source_camera <= source_camera + 3'd1;
              source_index <= 7'd0;
            end else if (!candidate_last) begin
              candidate_camera <= next_occupied(occupied, candidate_camera);
              source_state <= SOURCE_REQUEST;
            end else if (source_last) begin
              source_marker <= 1'b1;
            end else begin
              source_index <= source_index + 7'd1;
              candidate_camera <= next_occupied(occupied, source_camera);
              source_state <= SOURCE_FETCH;
            end
          end
        end

        default: ;
      endcase
    end
  end

  // source centroid
  logic [15:0] source_x;
  logic [15:0] source_y;

  always_ff @(posedge clk) begin
    if (line_fetch_valid) begin
      source_x <= fetch_data[15:0];
      source_y <= fetch_data[31:16];
    end
  end

  // calibration word order
  logic [1:0] receive_row;
  logic [1:0] receive_column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receive_row <= 2'd0;
      receive_column <= 2'd0;
    end else if (frame_start) begin
      receive_row <= 2'd0;
      receive_column <= 2'd0;
    end else if (line_cal_valid) begin
      if (receive_column == 2'd2) begin
        receive_column <= 2'd0;
        receive_row <= receive_row == 2'd2 ? 2'd0 : receive_row + 2'd1;
      end else begin
        receive_column <= receive_column + 2'd1;
      end
    end
  end

  // shared multiplier, calibration words and squares
  typedef enum logic [2:0] {
    ROOT_EMPTY,
    ROOT_SQUARE_X,
    ROOT_SQUARE_Y,
    ROOT_SUM,
    ROOT_ITERATE,
    ROOT_READY,
    ROOT_HELD
  } root_state_t;

  root_state_t root_state;

  logic signed [15:0] held_coefficient_x;
  logic signed [15:0] held_coefficient_y;
  logic [15:0]        square_operand;

  assign square_operand = root_state == ROOT_SQUARE_X
                        ? (held_coefficient_x[15] ? 16'(-held_coefficient_x) : 16'(held_coefficient_x))
                        : (held_coefficient_y[15] ? 16'(-held_coefficient_y) : 16'(held_coefficient_y));

  logic signed [23:0] multiplier_word;
  logic [15:0]        multiplier_operand;
  logic               issue_valid;
  logic               issue_square;
  logic [1:0]         issue_row;
  logic               issue_row_end;
  logic               issue_last;

  logic               square_issue;

  assign square_issue = root_state == ROOT_SQUARE_X || root_state == ROOT_SQUARE_Y;

  // squares are issued in the two cycles after a handoff. The next calibration
  // word cannot arrive before the fourth cycle, because requests start after the
  // handoff and data returns three cycles after the ack, so the two never meet
  always_ff @(posedge clk) begin
    if (line_cal_valid) begin
      multiplier_word <= cal_rdata[23:0];
      case (receive_column)
        2'd0: multiplier_operand <= source_x;
        2'd1: multiplier_operand <= source_y;
        default: multiplier_operand <= 16'h4000;
      endcase
      issue_row <= receive_row;
      issue_row_end <= receive_column == 2'd2;
      issue_last <= receive_row == 2'd2 && receive_column == 2'd2;
    end else begin
      multiplier_word <= {8'd0, square_operand};
      multiplier_operand <= square_operand;
      issue_row_end <= root_state == ROOT_SQUARE_Y;
      issue_last <= root_state == ROOT_SQUARE_Y;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_square <= 1'b0;
    end else begin
      issue_valid <= line_cal_valid;
      issue_square <= !line_cal_valid && square_issue;
    end
  end

  // radix-4 booth rows of the operand, each with its sign bit inverted, so that
  // one constant row removes the 2^24 that every row carries
  localparam int DIGITS = 9;
  localparam logic [41:0] ROW_BIAS = 42'h2aa_ab00_0000;

  function automatic logic [24:0] booth_row(input logic signed [23:0] word, input logic [2:0] window);
    logic        one;
    logic        two;
    logic [24:0] multiple;
    one = window[1] ^ window[0];
    two = window[2] ? !window[1] && !window[0] : window[1] && window[0];
    if (one)
      multiple = 25'(word);
    else if (two)
      multiple = 25'(word) << 1;
    else
      multiple = 25'd0;
    booth_row = multiple ^ {!window[2], {24{window[2]}}};
  endfunction

  logic [17:0] operand_window;
  logic [41:0] rows [DIGITS+1];

  assign operand_window = {2'b00, multiplier_operand};

  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      logic [2:0] bits;
      bits = digit == 0 ? {operand_window[1:0], 1'b0} : operand_window[2 * digit + 1 -: 3];
      rows[digit] = 42'(booth_row(multiplier_word, bits)) << (2 * digit);
      if (digit > 0)
        rows[digit][2 * digit - 2] = operand_window[2 * digit - 1];
    end
    rows[DIGITS] = ROW_BIAS;
  end

  // carry-save tree, ten rows to two in five levels
  logic [41:0] tree_sum;
  logic [41:0] tree_carry;

  always_comb begin
    logic [41:0] level [DIGITS+1];
    logic [41:0] next [DIGITS+1];
    int count;
    int kept;
    level = rows;
    count = DIGITS + 1;
    for (int depth = 0; depth < 5; depth++) begin
      next = level;
      kept = 0;
      for (int group = 0; group < (DIGITS + 1) / 3; group++) begin
        if (3 * group + 2 < count) begin
          next[kept] = level[3 * group] ^ level[3 * group + 1] ^ level[3 * group + 2];
          next[kept + 1] = ((level[3 * group] & level[3 * group + 1]) | (level[3 * group] & level[3 * group + 2])
                         | (level[3 * group + 1] & level[3 * group + 2])) << 1;
          kept = kept + 2;
        end
      end
      for (int row = 0; row < DIGITS + 1; row++) begin
        if (row >= 3 * (count / 3) && row < count) begin
          next[kept] = level[row];
          kept = kept + 1;
        end
      end
      level = next;
      count = kept;
    end
    tree_sum = level[0];
    tree_carry = level[1];
  end

  logic [41:0] partial_sum;
  logic [41:0] partial_carry;
  logic        partial_valid;
  logic        partial_square;
  logic [1:0]  partial_row;
  logic        partial_row_end;
  logic        partial_last;

  always_ff @(posedge clk) begin
    partial_sum <= tree_sum;
    partial_carry <= tree_carry;
    partial_row <= issue_row;
    partial_row_end <= issue_row_end;
    partial_last <= issue_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_square <= 1'b0;
    end else begin
      partial_valid <= issue_valid;
      partial_square <= issue_square;
    end
  end

  // a row is summed in three 14-bit segments, one cycle apart, each with the
  // two carries of the segment below. A segment restarts from zero after the
  // last product of a row, so that no clear waits in front of its adder
  function automatic logic [15:0] segment_add(input logic [13:0] accumulator, input logic [13:0] sum_row,
                                              input logic [13:0] carry_row, input logic row_carry_in,
                                              input logic adder_carry_in);
    logic [13:0] half_sum;
    logic [13:0] half_carry;
    logic [14:0] total;
    half_sum = accumulator ^ sum_row ^ carry_row;
    half_carry = (accumulator & sum_row) | (accumulator & carry_row) | (sum_row & carry_row);
    total = 15'(half_sum) + 15'({half_carry[12:0], row_carry_in}) + 15'(adder_carry_in);
    segment_add = {half_carry[13], total};
  endfunction

  logic [13:0] low_accumulator;
  logic [15:0] low_total;

  assign low_total = segment_add(low_accumulator, partial_sum[13:0], partial_carry[13:0], 1'b0, 1'b0);

  always_ff @(posedge clk) begin
    if (frame_start || partial_row_end && (partial_valid || partial_square))
      low_accumulator <= 14'd0;
    else if (partial_valid || partial_square)
      low_accumulator <= low_total[13:0];
  end

  // middle segment
  logic [27:0] middle_sum;
  logic [27:0] middle_carry;
  logic [1:0]  middle_carry_in;
  logic        middle_valid;
  logic        middle_square;
  logic [1:0]  middle_row;
  logic        middle_row_end;
  logic        middle_last;

  always_ff @(posedge clk) begin
    middle_sum <= partial_sum[41:14];
    middle_carry <= partial_carry[41:14];
    middle_carry_in <= low_total[15:14];
    middle_row <= partial_row;
    middle_row_end <= partial_row_end;
    middle_last <= partial_last;
  end

  logic [13:0] middle_accumulator;
  logic [15:0] middle_total;

  assign middle_total = segment_add(middle_accumulator, middle_sum[13:0], middle_carry[13:0], middle_carry_in[1],
                                    middle_carry_in[0]);

  always_ff @(posedge clk) begin
    if (frame_start || middle_row_end && (middle_valid || middle_square))
      middle_accumulator <= 14'd0;
    else if (middle_valid || middle_square)
      middle_accumulator <= middle_total[13:0];
  end

  // high segment
  logic [13:0] high_sum;
  logic [13:0] high_carry;
  logic [1:0]  high_carry_in;
  logic        high_valid;
  logic        high_square;
  logic [1:0]  high_row;
  logic        high_row_end;
  logic        high_last;

  always_ff @(posedge clk) begin
    high_sum <= middle_sum[27:14];
    high_carry <= middle_carry[27:14];
    high_carry_in <= middle_total[15:14];
    high_row <= middle_row;
    high_row_end <= middle_row_end;
    high_last <= middle_last;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_valid <= 1'b0;
      middle_square <= 1'b0;
      high_valid <= 1'b0;
      high_square <= 1'b0;
    end else begin
      middle_valid <= partial_valid;
      middle_square <= partial_square;
      high_valid <= middle_valid;
      high_square <= middle_square;
    end
  end

  logic [13:0] high_accumulator;
  logic [13:0] high_total;

  assign high_total = 14'(segment_add(high_accumulator, high_sum, high_carry, high_carry_in[1], high_carry_in[0]));

  always_ff @(posedge clk) begin
    if (frame_start || high_row_end && (high_valid || high_square))
      high_accumulator <= 14'd0;
    else if (high_valid || high_square)
      high_accumulator <= high_total;
  end

  // row registers, then normalize
  always_ff @(posedge clk) begin
    if (source_state == SOURCE_SHIFT) begin
      if (wide) begin
        line_x <= wide_by_eight ? line_x >>> 8 : line_x >>> 1;
        line_y <= wide_by_eight ? line_y >>> 8 : line_y >>> 1;
        line_offset <= wide_by_eight ? line_offset >>> 8 : line_offset >>> 1;
      end
    end else begin
      if (partial_valid && partial_row_end) begin
        case (partial_row)
          2'd0: line_x[13:0] <= low_total[13:0];
          2'd1: line_y[13:0] <= low_total[13:0];
          default: line_offset[27:0] <= {low_total[13:0], 14'd0};
        endcase
      end
      if (middle_valid && middle_row_end) begin
        case (middle_row)
          2'd0: line_x[27:14] <= middle_total[13:0];
          2'd1: line_y[27:14] <= middle_total[13:0];
          default: line_offset[41:28] <= middle_total[13:0];
        endcase
      end
      if (high_valid && high_row_end) begin
        case (high_row)
          2'd0: line_x[41:28] <= high_total;
          2'd1: line_y[41:28] <= high_total;
          default: line_offset[55:42] <= high_total;
        endcase
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      collect_done <= 1'b0;
    else
      collect_done <= high_valid && high_last;
  end

  // offset saturated to 36 bits
  logic signed [35:0] saturated_offset;

  always_comb begin
    if (line_offset[55:35] == 21'd0 || line_offset[55:35] == {21{1'b1}})
      saturated_offset = line_offset[35:0];
    else
      saturated_offset = {line_offset[55], {35{!line_offset[55]}}};
  end

  // squares, root and threshold
  logic        held_shift_zero;
  logic [31:0] square_sum;
  logic [16:0] remainder;
  logic [15:0] root;
  logic [3:0]  root_count;

  // threshold as high * 2^17 + carry * 2^17 + low, so that no carry runs
  // through all 32 bits in one cycle
  logic [16:0] threshold_low;
  logic [1:0]  threshold_carry;
  logic [14:0] threshold_high;
  logic [18:0] threshold_added;

  assign threshold_added = {threshold_low, 1'b0} + 19'(cfg_dist_threshold);

  logic [18:0] widened;
  logic [18:0] subtrahend;
  logic        root_bit;
  logic [16:0] trial;

  assign stage_empty = root_state == ROOT_EMPTY;
  assign widened = {remainder, square_sum[31:30]};
  assign subtrahend = {1'b0, root, 2'b01};
  assign root_bit = widened >= subtrahend;
  assign trial = 17'(widened - subtrahend);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_state <= ROOT_EMPTY;
      job_marker <= 1'b0;
      job_source_end <= 1'b0;
      job_camera_end <= 1'b0;
      job_search_end <= 1'b0;
      root_count <= 4'd0;
    end else if (frame_start) begin
      root_state <= ROOT_EMPTY;
    end else begin
      case (root_state)
        ROOT_EMPTY: begin
          if (handoff) begin
            job_marker <= source_marker;
            job_source_end <= !source_marker && candidate_last;
            job_camera_end <= source_marker && source_camera != 3'd6;
            job_search_end <= source_marker && source_camera == 3'd6;
            root_state <= source_marker ? ROOT_READY : ROOT_SQUARE_X;
          end
        end

        ROOT_SQUARE_X: root_state <= ROOT_SQUARE_Y;

        ROOT_SQUARE_Y: root_state <= ROOT_SUM;

        ROOT_SUM: begin
          root_count <= 4'd0;
          if (high_square && high_last)
            root_state <= ROOT_ITERATE;
        end

        ROOT_ITERATE: begin
          root_count <= root_count + 4'd1;
          if (root_count == 4'd15)
            root_state <= ROOT_READY;
        end

        ROOT_READY: begin
          if (job_take)
            root_state <= job_marker ? ROOT_EMPTY : ROOT_HELD;
        end

        ROOT_HELD: begin
          if (job_free)
            root_state <= ROOT_EMPTY;
        end

        default: root_state <= ROOT_EMPTY;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (handoff) begin
      job_camera <= candidate_camera;
      job_source_camera <= source_camera;
      job_source_index <= source_index;
      held_coefficient_x <= line_x[15:0];
      held_coefficient_y <= line_y[15:0];
      job_offset <= saturated_offset;
      held_shift_zero <= !shifted;
    end

    if (root_state == ROOT_SUM) begin
      remainder <= 17'd0;
      root <= 16'd0;
      threshold_low <= 17'd0;
      threshold_carry <= 2'd0;
      threshold_high <= 15'd0;
    end

    if (partial_square && partial_last)
      square_sum[13:0] <= low_total[13:0];
    if (middle_square && middle_last)
      square_sum[27:14] <= middle_total[13:0];
    if (high_square && high_last)
      square_sum[31:28] <= high_total[3:0];

    if (root_state == ROOT_ITERATE) begin
      if (root_count == 4'd0)
        job_degenerate <= held_shift_zero && square_sum < 32'(cfg_line_floor);
      square_sum <= square_sum << 2;
      threshold_high <= 15'(threshold_high + 15'(threshold_carry)) << 1;
      if (root_bit) begin
        remainder <= trial;
        root <= {root[14:0], 1'b1};
        threshold_low <= threshold_added[16:0];
        threshold_carry <= threshold_added[18:17];
      end else begin
        remainder <= {remainder[14:0], square_sum[31:30]};
        root <= {root[14:0], 1'b0};
        threshold_low <= {threshold_low[15:0], 1'b0};
        threshold_carry <= {1'b0, threshold_low[16]};
      end
    end
  end

  assign job_threshold = {15'(threshold_high + 15'(threshold_carry)), threshold_low};
  assign job_valid = root_state == ROOT_READY;
  assign job_coefficient_x = held_coefficient_x;
  assign job_coefficient_y = held_coefficient_y;

endmodule
