module mre_tri (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        frame_start,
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
  output logic        gtab_rd_req,
  output logic [7:0]  gtab_rd_addr,
  input  logic        gtab_rd_ack,
  input  logic        gtab_rd_valid,
  input  logic [63:0] gtab_rd_data,
  output logic        tri_fetch_req,
  output logic [2:0]  tri_fetch_camera,
  output logic [6:0]  tri_fetch_index,
  input  logic        tri_fetch_ack,
  input  logic        tri_fetch_valid,
  input  logic [31:0] fetch_data,
  output logic        tri_cal_req,
  output logic [8:0]  tri_cal_addr,
  input  logic        tri_cal_ack,
  input  logic        tri_cal_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // only the signed 24-bit field of a calibration word is used
  input  logic [31:0] cal_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        release_valid,
  output logic [2:0]  release_camera,
  output logic [6:0]  release_index,
  output logic [8:0]  tri_done_count,
  output logic        plist_wr_valid,
  output logic [7:0]  plist_wr_addr,
  output logic [63:0] plist_wr_data,
  output logic [8:0]  point_count,
  output logic        tri_done,
  output logic        evt_tri_drop
);

  typedef enum logic [4:0] {
    IDLE,
    TABLE_REQUEST,
    TABLE_WAIT,
    VIEW,
    ROWS_SCAN,
    ROWS_SCAN_WAIT,
    ROWS,
    ROWS_WAIT,
    PRODUCTS,
    SUMS_SCAN,
    SUMS_SCAN_WAIT,
    SUMS,
    SUMS_WAIT,
    COFACTORS_SCAN,
    COFACTORS_SCAN_WAIT,
    COFACTORS,
    COFACTORS_WAIT,
    DETERMINANT,
    DETERMINANT_WAIT,
    QUOTIENT,
    QUOTIENT_WAIT,
    REPROJECT_VIEW,
    REPROJECT,
    REPROJECT_WAIT,
    REMOVE,
    DROP,
    POINT,
    COUNT
  } state_t;

  typedef enum logic [2:0] {
    A_ZERO,
    A_U,
    A_V,
    A_FILE,
    A_POINT,
    A_POINT_16
  } a_select_t;

  typedef enum logic [2:0] {
    B_ZERO,
    B_WORD,
    B_FILE,
    B_W_LOW,
    B_W_HIGH
  } b_select_t;

  // the constant column is scaled by 16 (rows), H = 2^14 (w) or 16 H (pu, pv)
  typedef enum logic [1:0] {
    SHIFT_4,
    SHIFT_14,
    SHIFT_18
  } c_shift_t;

  typedef enum logic [1:0] {
    BASE_ZERO,
    BASE_ACCUMULATOR,
    BASE_SUM
  } base_t;

  typedef enum logic [2:0] {
    TARGET_NONE,
    TARGET_MASK,
    TARGET_FILE,
    TARGET_DETERMINANT,
    TARGET_QUOTIENT,
    TARGET_W,
    TARGET_E,
    TARGET_ERROR
  } target_t;

  state_t state;
  logic [4:0] step;
  logic [1:0] axis;

  logic        working;
  logic        datapath_clk;

  mre_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (working),
    .test_enable(scan_en),
    .gated_clk  (datapath_clk)
  );

  assign working = (state != IDLE);

  // group and view masks
  logic [63:0] entry;
  logic [7:0]  active;
  logic [7:0]  pass_mask;
  logic [7:0]  drop_mask;
  logic        removing;
  logic        first_view;
  logic [8:0]  group_index;

  function automatic logic [2:0] lowest(input logic [7:0] mask);
    lowest = 3'd0;
    for (int c = 7; c >= 0; c--) begin
      if (mask[c]) begin
        lowest = 3'(c);
      end
    end
  endfunction

  function automatic logic [6:0] member_index(input logic [63:0] group, input logic [2:0] camera);
    member_index = group[{camera, 3'b000} +: 7];
  endfunction

  logic [2:0] view_camera;
  logic [7:0] view_bit;
  logic [2:0] drop_camera;
  logic [3:0] active_count;

  assign view_camera = lowest(pass_mask);
  assign view_bit = 8'(1) << view_camera;
  assign drop_camera = lowest(drop_mask);

  always_comb begin
    active_count = 4'd0;
    for (int c = 0; c < 8; c++) begin
      active_count = active_count + 4'(active[c]);
    end
  end

  // view data requests
  logic [7:0]  fetch_mask;
  logic        fetch_held;
  logic        fetch_issued;
  logic [2:0]  fetch_camera;
  logic        position_valid;
  logic [15:0] view_u;
  logic [15:0] view_v;

  logic [7:0]  cal_mask;
  logic        cal_held;
  logic [3:0]  cal_issued;
  logic [3:0]  cal_arrived;
  logic [2:0]  cal_camera;
  logic [23:0] word [12];

  logic        pass_start;
  logic [7:0]  start_mask;
  logic [7:0]  members;
  logic        release_words;
  logic        release_position;
  logic        view_ready;

  assign view_ready = position_valid && (cal_arrived == 4'd12);

  assign tri_fetch_req = fetch_held && !fetch_issued;
  assign tri_fetch_camera = fetch_camera;
  assign tri_fetch_index = member_index(entry, fetch_camera);

  assign tri_cal_req = cal_held && (cal_issued != 4'd12);
  assign tri_cal_addr = 9'd252 + 9'd12 * 9'(cal_camera) + 9'(cal_issued);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_mask <= 8'd0;
      fetch_held <= 1'b0;
      fetch_issued <= 1'b0;
      fetch_camera <= 3'd0;
      position_valid <= 1'b0;
      cal_mask <= 8'd0;
      cal_held <= 1'b0;
      cal_issued <= 4'd0;
      cal_arrived <= 4'd0;
      cal_camera <= 3'd0;
    end else begin
      if (pass_start) begin
        fetch_mask <= start_mask;
      end else if (!fetch_held && (fetch_mask != 8'd0)) begin
        fetch_camera <= lowest(fetch_mask);
        fetch_mask <= fetch_mask & ~(8'(1) << lowest(fetch_mask));
        fetch_held <= 1'b1;
      end
      if (tri_fetch_req && tri_fetch_ack) begin
        fetch_issued <= 1'b1;
      end
      if (tri_fetch_valid) begin
        position_valid <= 1'b1;
      end
      if (release_position) begin
        fetch_held <= 1'b0;
        fetch_issued <= 1'b0;
        position_valid <= 1'b0;
      end

      if (pass_start) begin
        cal_mask <= start_mask;
      end else if (!cal_held && (cal_mask != 8'd0)) begin
        cal_camera <= lowest(cal_mask);
        cal_mask <= cal_mask & ~(8'(1) << lowest(cal_mask));
        cal_held <= 1'b1;
        cal_issued <= 4'd0;
      end
      if (tri_cal_req && tri_cal_ack) begin
        cal_issued <= cal_issued + 4'd1;
      end
      if (tri_cal_valid) begin
        cal_arrived <= cal_arrived + 4'd1;
      end
      if (release_words) begin
        cal_held <= 1'b0;
        cal_arrived <= 4'd0;
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (tri_fetch_valid) begin
      view_u <= fetch_data[15:0];
      view_v <= fetch_data[31:16];
    end
    if (tri_cal_valid) begin
      word[cal_arrived] <= cal_rdata[23:0];
    end
    if (gtab_rd_valid) begin
      entry <= gtab_rd_data;
    end
  end

  // operation issue
  logic        issue;
  a_select_t   a_select;
  logic [3:0]  a_index;
  b_select_t   b_select;
  logic [3:0]  b_index;
  logic        c_enable;
  logic        c_negate;
  logic [3:0]  c_index;
  c_shift_t    c_shift;
  base_t       base_select;
  logic        sum_write;
  logic        negate;
  logic        high_part;
  logic        last;
  target_t       target;
  logic [3:0]  target_index;

  logic        pipeline_empty;
  logic        w_pending;
  logic        divide_pending;
  logic        divider_accept;
  logic        divider_idle;

  logic [3:0]  pair;
  logic        row;
  logic [1:0]  pair_j;
  logic [1:0]  pair_k;

  assign row = (step >= 5'd9);
  assign pair = row ? 4'(step - 5'd9) : step[3:0];

  always_comb begin
    case (pair)
      4'd0: {pair_j, pair_k} = {2'd0, 2'd0};
      4'd1: {pair_j, pair_k} = {2'd0, 2'd1};
      4'd2: {pair_j, pair_k} = {2'd0, 2'd2};
      4'd3: {pair_j, pair_k} = {2'd0, 2'd3};
      4'd4: {pair_j, pair_k} = {2'd1, 2'd1};
      4'd5: {pair_j, pair_k} = {2'd1, 2'd2};
      4'd6: {pair_j, pair_k} = {2'd1, 2'd3};
      4'd7: {pair_j, pair_k} = {2'd2, 2'd2};
      default: {pair_j, pair_k} = {2'd2, 2'd3};
    endcase
  end

  // file holds N00 N01 N02 h0 N11 N12 h1 N22 h2 at 0 to 8 and K00 K01 K02 K11 K12 K22 at 9 to 14
  logic [3:0] cofactor_a;
  logic [3:0] cofactor_b;

  always_comb begin
    case (step[3:0])
      4'd0: {cofactor_a, cofactor_b} = {4'd4, 4'd7};
      4'd1: {cofactor_a, cofactor_b} = {4'd5, 4'd5};
      4'd2: {cofactor_a, cofactor_b} = {4'd2, 4'd5};
      4'd3: {cofactor_a, cofactor_b} = {4'd1, 4'd7};
      4'd4: {cofactor_a, cofactor_b} = {4'd1, 4'd5};
      4'd5: {cofactor_a, cofactor_b} = {4'd2, 4'd4};
      4'd6: {cofactor_a, cofactor_b} = {4'd0, 4'd7};
      4'd7: {cofactor_a, cofactor_b} = {4'd2, 4'd2};
      4'd8: {cofactor_a, cofactor_b} = {4'd1, 4'd2};
      4'd9: {cofactor_a, cofactor_b} = {4'd0, 4'd5};
      4'd10: {cofactor_a, cofactor_b} = {4'd0, 4'd4};
      default: {cofactor_a, cofactor_b} = {4'd1, 4'd1};
    endcase
  end

  logic [3:0] adjugate_index;
  logic [3:0] right_index;

  always_comb begin
    case ({axis, step[1:0]})
      4'b00_00: adjugate_index = 4'd9;
      4'b00_01: adjugate_index = 4'd10;
      4'b00_10: adjugate_index = 4'd11;
      4'b01_00: adjugate_index = 4'd10;
      4'b01_01: adjugate_index = 4'd12;
      4'b01_10: adjugate_index = 4'd13;
      4'b10_00: adjugate_index = 4'd11;
      4'b10_01: adjugate_index = 4'd13;
      default: adjugate_index = 4'd14;
    endcase
    case (step[1:0])
      2'd0: right_index = 4'd3;
      2'd1: right_index = 4'd6;
      default: right_index = 4'd8;
    endcase
  end

  always_comb begin
    issue = 1'b0;
    a_select = A_ZERO;
    a_index = 4'd0;
    b_select = B_ZERO;
    b_index = 4'd0;
    c_enable = 1'b0;
    c_negate = 1'b0;
    c_index = 4'd0;
    c_shift = SHIFT_4;
    base_select = BASE_ZERO;
    sum_write = 1'b0;
    negate = 1'b0;
    high_part = 1'b0;
    last = 1'b0;
    target = TARGET_NONE;
    target_index = 4'd0;

    case (state)
      // A[q][k] = u P[2][k] - 16 P[q][k]
      ROWS_SCAN,
      ROWS: begin
        issue = 1'b1;
        a_select = step[2] ? A_V : A_U;
        b_select = B_WORD;
        b_index = 4'd8 + {2'b00, step[1:0]};
        c_enable = 1'b1;
        c_negate = 1'b1;
        c_index = {1'b0, step[2:0]};
        last = 1'b1;
        target = (state == ROWS) ? TARGET_FILE : TARGET_MASK;
        target_index = {1'b0, step[2:0]};
      end

      PRODUCTS: begin
        issue = 1'b1;
        a_select = A_FILE;
        a_index = {1'b0, row, pair_j};
        b_select = B_FILE;
        b_index = {1'b0, row, pair_k};
        base_select = (first_view && !row) ? BASE_ZERO : BASE_SUM;
        sum_write = 1'b1;
        negate = (pair_k == 2'd3) ^ removing;
      end

      SUMS_SCAN,
      SUMS: begin
        issue = 1'b1;
        base_select = BASE_SUM;
        sum_write = 1'b1;
        last = 1'b1;
        target = (state == SUMS) ? TARGET_FILE : TARGET_MASK;
        target_index = step[3:0];
      end

      COFACTORS_SCAN,
      COFACTORS: begin
        issue = 1'b1;
        a_select = A_FILE;
        a_index = cofactor_a;
        b_select = B_FILE;
        b_index = cofactor_b;
        base_select = step[0] ? BASE_ACCUMULATOR : BASE_ZERO;
        negate = step[0];
        last = step[0];
        target = (state == COFACTORS) ? TARGET_FILE : TARGET_MASK;
        target_index = 4'd9 + 4'(step[3:1]);
      end

      DETERMINANT: begin
        issue = 1'b1;
        a_select = A_FILE;
        a_index = {2'b00, step[1:0]};
        b_select = B_FILE;
        b_index = 4'd9 + {2'b00, step[1:0]};
        base_select = (step == 5'd0) ? BASE_ZERO : BASE_ACCUMULATOR;
        last = (step == 5'd2);
        target = TARGET_DETERMINANT;
      end

      QUOTIENT: begin
        issue = (step != 5'd2) || (divider_accept && !divide_pending);
        a_select = A_FILE;
        a_index = adjugate_index;
        b_select = B_FILE;
        b_index = right_index;
        base_select = (step == 5'd0) ? BASE_ZERO : BASE_ACCUMULATOR;
        last = (step == 5'd2);
        target = TARGET_QUOTIENT;
        target_index = {2'b00, axis};
      end

      // w, then 16 pu - u w, then 16 pv - v w
      REPROJECT: begin
        issue = 1'b1;
        case (step[3:0])
          4'd0, 4'd3, 4'd8: begin
            a_select = (step[3:0] == 4'd0) ? A_POINT : A_POINT_16;
            a_index = 4'd0;
            b_select = B_WORD;
            b_index = (step[3:0] == 4'd0) ? 4'd8 : (step[3:0] == 4'd3) ? 4'd0 : 4'd4;
          end
          4'd1, 4'd4, 4'd9: begin
            a_select = (step[3:0] == 4'd1) ? A_POINT : A_POINT_16;
            a_index = 4'd1;
            b_select = B_WORD;
            b_index = (step[3:0] == 4'd1) ? 4'd9 : (step[3:0] == 4'd4) ? 4'd1 : 4'd5;
            base_select = BASE_ACCUMULATOR;
          end
          4'd2, 4'd5, 4'd10: begin
            a_select = (step[3:0] == 4'd2) ? A_POINT : A_POINT_16;
            a_index = 4'd2;
            b_select = B_WORD;
            b_index = (step[3:0] == 4'd2) ? 4'd10 : (step[3:0] == 4'd5) ? 4'd2 : 4'd6;
            c_enable = 1'b1;
            c_index = b_index + 4'd1;
            c_shift = (step[3:0] == 4'd2) ? SHIFT_14 : SHIFT_18;
            base_select = BASE_ACCUMULATOR;
            last = (step[3:0] == 4'd2);
            target = TARGET_W;
          end
          4'd6, 4'd11: begin
            issue = !w_pending;
            a_select = (step[3:0] == 4'd6) ? A_U : A_V;
            b_select = B_W_LOW;
            base_select = BASE_ACCUMULATOR;
            negate = 1'b1;
          end
          4'd7: begin
            a_select = A_U;
            b_select = B_W_HIGH;
            base_select = BASE_ACCUMULATOR;
            negate = 1'b1;
            high_part = 1'b1;
            last = 1'b1;
            target = TARGET_E;
          end
          default: begin
            issue = divider_accept && !divide_pending;
            a_select = A_V;
            b_select = B_W_HIGH;
            base_select = BASE_ACCUMULATOR;
            negate = 1'b1;
            high_part = 1'b1;
            last = 1'b1;
            target = TARGET_ERROR;
            target_index = {1'b0, view_camera};
          end
        endcase
      end

      default: begin
      end
    endcase
  end

  // operand select
  logic signed [23:0] file [15];
  logic signed [17:0] point [3];
  logic [42:0]        w_value;
  logic signed [23:0] select_a;
  logic signed [23:0] select_b;
  logic signed [24:0] select_c;

  always_comb begin
    case (a_select)
      A_U: select_a = {8'd0, view_u};
      A_V: select_a = {8'd0, view_v};
      A_FILE: select_a = file[a_index];
      A_POINT: select_a = 24'(point[a_index[1:0]]);
      A_POINT_16: select_a = 24'($signed({point[a_index[1:0]], 4'b0000}));
      default: select_a = 24'd0;
    endcase
    case (b_select)
      B_WORD: select_b = word[b_index];
      B_FILE: select_b = file[b_index];
      B_W_LOW: select_b = {1'b0, w_value[22:0]};
      B_W_HIGH: select_b = 24'($signed(w_value[42:23]));
      default: select_b = 24'd0;
    endcase
    if (!c_enable) begin
      select_c = 25'd0;
    end else if (c_negate) begin
      select_c = -25'($signed(word[c_index]));
    end else begin
      select_c = 25'($signed(word[c_index]));
    end
  end

  // multiply and accumulate pipeline
  logic signed [23:0] operand_a;
  logic signed [23:0] operand_b;
  logic signed [24:0] operand_c;
  c_shift_t           operand_shift;
  logic signed [47:0] product;

  logic [3:0] valid;
  base_t      base_1;
  base_t      base_2;
  base_t      base_3;
  logic [2:0] mode_1;
  logic [2:0] mode_2;
  logic [2:0] mode_3;
  logic [4:0] route_1;
  logic [4:0] route_2;
  logic [4:0] route_3;
  target_t      target_1;
  target_t      target_2;
  target_t      target_3;
  target_t      target_4;
  logic       last_4;
  logic [3:0] index_4;

  assign pipeline_empty = (valid == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 4'd0;
    end else begin
      valid <= {valid[2:0], issue};
    end
  end

  // mode_n holds sum_write, negate and high_part, route_n holds last and the target index
  always_ff @(posedge datapath_clk) begin
    operand_a <= select_a;
    operand_b <= select_b;
    operand_c <= select_c;
    operand_shift <= c_shift;
    base_1 <= base_select;
    base_2 <= base_1;
    base_3 <= base_2;
    mode_1 <= {sum_write, negate, high_part};
    mode_2 <= mode_1;
    mode_3 <= mode_2;
    route_1 <= {last, target_index};
    route_2 <= route_1;
    route_3 <= route_2;
    target_1 <= target;
    target_2 <= target_1;
    target_3 <= target_2;
    target_4 <= target_3;
    {last_4, index_4} <= route_3;
  end

  mre_tri_multiplier u_multiplier (
    .clk      (datapath_clk),
    .operand_a(operand_a),
    .operand_b(operand_b),
    .operand_c(operand_c),
    .shift_c  (operand_shift),
    .product  (product)
  );

  logic signed [61:0] accumulator;
  logic signed [39:0] sum [9];
  logic signed [61:0] addend;
  logic signed [61:0] base_value;
  logic signed [61:0] total;

  always_comb begin
    addend = mode_3[0] ? (62'(product) <<< 23) : 62'(product);
    case (base_3)
      BASE_ACCUMULATOR: base_value = accumulator;
      BASE_SUM: base_value = 62'(sum[0]);
      default: base_value = 62'd0;
    endcase
    total = mode_3[1] ? (base_value - addend) : (base_value + addend);
  end

  // the sums rotate one place per operation, so the head is always the next sum used
  always_ff @(posedge datapath_clk) begin
    if (valid[2]) begin
      accumulator <= total;
      if (mode_3[2]) begin
        for (int i = 0; i < 8; i++) begin
          sum[i] <= sum[i + 1];
        end
        sum[8] <= total[39:0];
      end
    end
  end

  // write back
  logic        write_back;
  logic        shift_done;
  logic [60:0] magnitude;
  logic [48:0] sign_change;
  logic [48:0] width_mask;
  logic [4:0]  shift_amount;
  logic [23:0] shifted;
  logic [4:0]  shift_width;
  logic [4:0]  shift_next;
  logic [60:0] e_value;
  logic        behind;
  logic        det_fail;
  logic        point_fail;

  assign write_back = valid[3] && last_4;
  assign shift_done = pipeline_empty && (state == ROWS_SCAN_WAIT || state == SUMS_SCAN_WAIT || state == COFACTORS_SCAN_WAIT);
  assign magnitude = accumulator[61] ? 61'(-accumulator) : accumulator[60:0];
  assign sign_change = accumulator[48:0] ^ accumulator[49:1];
  assign shifted = 24'($signed(accumulator[49:0]) >>> shift_amount);

  // smallest shift that brings every value seen into shift_width bits
  always_comb begin
    logic [5:0] top;
    top = 6'd1;
    for (int i = 0; i < 49; i++) begin
      if (width_mask[i]) begin
        top = 6'(i + 2);
      end
    end
    shift_width = (state == ROWS_SCAN_WAIT) ? 5'd18 : 5'd24;
    shift_next = (top > 6'(shift_width)) ? 5'(top - 6'(shift_width)) : 5'd0;
  end

  always_ff @(posedge datapath_clk) begin
    if (shift_done) begin
      shift_amount <= shift_next;
      width_mask <= 49'd0;
    end else if (state == TABLE_WAIT) begin
      width_mask <= 49'd0;
    end else if (write_back && target_4 == TARGET_MASK) begin
      width_mask <= width_mask | sign_change;
    end

    if (write_back && target_4 == TARGET_FILE) begin
      file[index_4] <= shifted;
    end
    if (write_back && target_4 == TARGET_W) begin
      w_value <= accumulator[42:0];
    end
    if (write_back && target_4 == TARGET_E) begin
      e_value <= magnitude;
    end
  end

  // divider
  logic        divider_finish;
  logic        result_error_mode;
  logic        result_negative;
  logic        result_behind;
  logic [2:0]  result_tag;
  logic [17:0] quotient;
  logic        divider_start;
  logic        divisor_load;
  logic [47:0] divisor_value;

  assign divider_start = write_back && (target_4 == TARGET_QUOTIENT || target_4 == TARGET_ERROR);
  assign divisor_load = write_back && (target_4 == TARGET_DETERMINANT || target_4 == TARGET_ERROR);
  assign divisor_value = (target_4 == TARGET_ERROR) ? 48'(w_value) : accumulator[47:0];

  mre_tri_divider u_divider (
    .clk              (clk),
    .gated_clk        (datapath_clk),
    .rst_n            (rst_n),
    .divisor_load     (divisor_load),
    .divisor_value    (divisor_value),
    .start            (divider_start),
    .error_mode       (target_4 == TARGET_ERROR),
    .numerator        (magnitude),
    .negative         (accumulator[61]),
    .tag              (index_4[2:0]),
    .behind           (behind),
    .error_other      (e_value),
    .accept           (divider_accept),
    .idle             (divider_idle),
    .finish           (divider_finish),
    .result_error_mode(result_error_mode),
    .result_negative  (result_negative),
    .result_behind    (result_behind),
    .result_tag       (result_tag),
    .quotient         (quotient)
  );

  // view errors and the worst view
  logic [12:0] view_error;
  logic [12:0] worst_error;
  logic [2:0]  worst_camera;
  logic        any_fail;

  always_comb begin
    if (result_behind) begin
      view_error = 13'd4096;
    end else if (quotient[12]) begin
      view_error = 13'd4095;
    end else begin
      view_error = {1'b0, quotient[11:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_pending <= 1'b0;
      divide_pending <= 1'b0;
      behind <= 1'b0;
      det_fail <= 1'b0;
      point_fail <= 1'b0;
      worst_error <= 13'd0;
      worst_camera <= 3'd0;
      any_fail <= 1'b0;
    end else begin
      if (issue && target == TARGET_W && last) begin
        w_pending <= 1'b1;
      end else if (write_back && target_4 == TARGET_W) begin
        w_pending <= 1'b0;
      end
      if (issue && last && (target == TARGET_QUOTIENT || target == TARGET_ERROR)) begin
        divide_pending <= 1'b1;
      end else if (divider_start) begin
        divide_pending <= 1'b0;
      end

      if (write_back && target_4 == TARGET_W) begin
        behind <= accumulator[61] || (accumulator <= 62'(cfg_w_floor));
      end

      if (state == TABLE_WAIT || state == REMOVE) begin
        det_fail <= 1'b0;
        point_fail <= 1'b0;
      end else begin
        if (write_back && target_4 == TARGET_DETERMINANT) begin
          det_fail <= accumulator[61] || (accumulator < 62'({cfg_det_floor, 16'd0}));
        end
        if (divider_finish && !result_error_mode && quotient[17]) begin
          point_fail <= 1'b1;
        end
      end

      if (state == QUOTIENT_WAIT) begin
        worst_error <= 13'd0;
        any_fail <= 1'b0;
      end else if (divider_finish && result_error_mode) begin
        if (view_error > 13'(cfg_error_limit)) begin
          any_fail <= 1'b1;
        end
        if (view_error > worst_error) begin
          worst_error <= view_error;
          worst_camera <= result_tag;
        end
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (divider_finish && !result_error_mode) begin
      point[result_tag[1:0]] <= result_negative ? -18'(quotient[16:0]) : 18'(quotient[16:0]);
    end
  end

  logic in_box;

  assign in_box = ($signed(point[0]) >= $signed(cfg_xmin)) && ($signed(point[0]) <= $signed(cfg_xmax))
               && ($signed(point[1]) >= $signed(cfg_ymin)) && ($signed(point[1]) <= $signed(cfg_ymax))
               && ($signed(point[2]) >= $signed(cfg_zmin)) && ($signed(point[2]) <= $signed(cfg_zmax));

  // sequencer
  logic drained;

  assign drained = pipeline_empty && divider_idle;
  assign members = {gtab_rd_data[63], gtab_rd_data[55], gtab_rd_data[47], gtab_rd_data[39],
                    gtab_rd_data[31], gtab_rd_data[23], gtab_rd_data[15], gtab_rd_data[7]};
  assign pass_start = (state == TABLE_WAIT && gtab_rd_valid)
                   || (state == REMOVE)
                   || (state == QUOTIENT_WAIT && drained && !point_fail);

  always_comb begin
    case (state)
      TABLE_WAIT: start_mask = members;
      REMOVE: start_mask = 8'(1) << worst_camera;
      default: start_mask = active;
    endcase
  end
  assign release_words = (state == ROWS && step == 5'd7) || (state == REPROJECT && step == 5'd10);
  assign release_position = (state == ROWS && step == 5'd7) || (state == REPROJECT && step == 5'd12 && issue);

  assign gtab_rd_req = (state == TABLE_REQUEST);
  assign gtab_rd_addr = group_index[7:0];
  assign release_index = member_index(entry, release_camera);
  assign plist_wr_data = {2'b00, active, point[2], point[1], point[0]};
  assign tri_done = search_done && (tri_done_count == group_count) && (state == IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= 5'd0;
      axis <= 2'd0;
      active <= 8'd0;
      pass_mask <= 8'd0;
      drop_mask <= 8'd0;
      removing <= 1'b0;
      first_view <= 1'b0;
      group_index <= 9'd0;
      tri_done_count <= 9'd0;
      point_count <= 9'd0;
      release_valid <= 1'b0;
      release_camera <= 3'd0;
      plist_wr_valid <= 1'b0;
      plist_wr_addr <= 8'd0;
      evt_tri_drop <= 1'b0;
    end else begin
      release_valid <= 1'b0;
      plist_wr_valid <= 1'b0;
      evt_tri_drop <= 1'b0;
      if (issue) begin
        step <= step + 5'd1;
      end

      case (state)
        IDLE: begin
          if (group_index < group_count) begin
            state <= TABLE_REQUEST;
          end
        end

        TABLE_REQUEST: begin
          if (gtab_rd_ack) begin
            state <= TABLE_WAIT;
          end
        end

        TABLE_WAIT: begin
          if (gtab_rd_valid) begin
            active <= members;
            pass_mask <= members;
            removing <= 1'b0;
            first_view <= 1'b1;
            state <= VIEW;
          end
        end

        // normal equations, one view at a time
        VIEW: begin
          step <= 5'd0;
          if (pass_mask == 8'd0) begin
            state <= SUMS_SCAN;
          end else if (view_ready) begin
            state <= ROWS_SCAN;
          end
        end

        ROWS_SCAN: begin
          if (step == 5'd7) begin
            state <= ROWS_SCAN_WAIT;
          end
        end

        ROWS_SCAN_WAIT: begin
          step <= 5'd0;
          if (pipeline_empty) begin
            state <= ROWS;
          end
        end

        ROWS: begin
          if (step == 5'd7) begin
            state <= ROWS_WAIT;
          end
        end

        ROWS_WAIT: begin
          step <= 5'd0;
          if (pipeline_empty) begin
            state <= PRODUCTS;
          end
        end

        PRODUCTS: begin
          if (step == 5'd17) begin
            pass_mask <= pass_mask & ~view_bit;
            first_view <= 1'b0;
            state <= VIEW;
          end
        end

        // solve
        SUMS_SCAN: begin
          if (step == 5'd8) begin
            state <= SUMS_SCAN_WAIT;
          end
        end

        SUMS_SCAN_WAIT: begin
          step <= 5'd0;
          if (pipeline_empty) begin
            state <= SUMS;
          end
        end

        SUMS: begin
          if (step == 5'd8) begin
            state <= SUMS_WAIT;
          end
        end

        SUMS_WAIT: begin
          step <= 5'd0;
          if (pipeline_empty) begin
            state <= COFACTORS_SCAN;
          end
        end

        COFACTORS_SCAN: begin
          if (step == 5'd11) begin
            state <= COFACTORS_SCAN_WAIT;
          end
        end

        COFACTORS_SCAN_WAIT: begin
          step <= 5'd0;
          if (pipeline_empty) begin
            state <= COFACTORS;
          end
        end

        COFACTORS: begin
          if (step == 5'd11) begin
            state <= COFACTORS_WAIT;
          end
        end

        COFACTORS_WAIT: begin
          step <= 5'd0;
          if (pipeline_empty) begin
            state <= DETERMINANT;
          end
        end

        DETERMINANT: begin
          if (step == 5'd2) begin
            state <= DETERMINANT_WAIT;
          end
        end

        DETERMINANT_WAIT: begin
          step <= 5'd0;
          axis <= 2'd0;
          if (pipeline_empty) begin
            if (det_fail) begin
              drop_mask <= active & 8'hFE;
              evt_tri_drop <= 1'b1;
              state <= DROP;
            end else begin
              state <= QUOTIENT;
            end
          end
        end

        QUOTIENT: begin
          if (step == 5'd2 && issue) begin
            step <= 5'd0;
            axis <= axis + 2'd1;
            if (axis == 2'd2) begin
              state <= QUOTIENT_WAIT;
            end
          end
        end

        QUOTIENT_WAIT: begin
          if (drained) begin
            if (point_fail) begin
              drop_mask <= active & 8'hFE;
              evt_tri_drop <= 1'b1;
              state <= DROP;
            end else begin
              pass_mask <= active;
              state <= REPROJECT_VIEW;
            end
          end
        end

        // reprojection, one view at a time
        REPROJECT_VIEW: begin
          step <= 5'd0;
          if (pass_mask == 8'd0) begin
            state <= REPROJECT_WAIT;
          end else if (view_ready) begin
            state <= REPROJECT;
          end
        end

        REPROJECT: begin
          if (step == 5'd12 && issue) begin
            pass_mask <= pass_mask & ~view_bit;
            state <= REPROJECT_VIEW;
          end
        end

        REPROJECT_WAIT: begin
          if (drained) begin
            if (!any_fail && in_box) begin
              state <= POINT;
            end else if (any_fail && active_count > 4'd2) begin
              state <= REMOVE;
            end else begin
              drop_mask <= active & 8'hFE;
              evt_tri_drop <= 1'b1;
              state <= DROP;
            end
          end
        end

        // the worst view leaves the sums and the group is solved again
        REMOVE: begin
          active <= active & ~(8'(1) << worst_camera);
          pass_mask <= 8'(1) << worst_camera;
          removing <= 1'b1;
          first_view <= 1'b0;
          release_valid <= (worst_camera != 3'd0);
          release_camera <= worst_camera;
          state <= VIEW;
        end

        DROP: begin
          if (drop_mask == 8'd0) begin
            state <= COUNT;
          end else begin
            drop_mask <= drop_mask & ~(8'(1) << drop_camera);
            release_valid <= 1'b1;
            release_camera <= drop_camera;
          end
        end

        POINT: begin
          plist_wr_valid <= 1'b1;
          plist_wr_addr <= point_count[7:0];
          point_count <= point_count + 9'd1;
          state <= COUNT;
        end

        COUNT: begin
          tri_done_count <= tri_done_count + 9'd1;
          group_index <= group_index + 9'd1;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase

      if (frame_start) begin
        group_index <= 9'd0;
        tri_done_count <= 9'd0;
        point_count <= 9'd0;
      end
    end
  end

endmodule
