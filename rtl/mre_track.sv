module mre_track (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        frame_start,
  input  logic [31:0] frame_number,
  input  logic [20:0] cfg_track_gate,
  input  logic [3:0]  cfg_miss_limit,
  input  logic [8:0]  point_count,
  input  logic        tri_done,
  output logic        plist_rd_req,
  output logic [7:0]  plist_rd_addr,
  input  logic        plist_rd_ack,
  input  logic        plist_rd_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // the view mask is not carried into the beat
  input  logic [63:0] plist_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [63:0] beat_data,
  output logic        beat_last,
  output logic        evt_untracked
);

  typedef enum logic [3:0] {
    IDLE,
    NEXT,
    FETCH,
    LOAD,
    SCAN,
    RESOLVE,
    UPDATE,
    BEAT,
    ADVANCE,
    TRAILER
  } state_t;

  // a slot launched at count n is compared at n + 6
  localparam logic [8:0] SCAN_END = 9'd261;

  // the advance takes two cycles a slot and writes slot n back at count n + 2
  localparam logic [8:0] ADVANCE_END = 9'd257;

  // position word: 53..0 position, 57..54 miss count, 58 taken
  localparam int TAKEN_BIT = 58;

  function automatic logic [17:0] clamp(input logic [19:0] value);
    if (value[19:17] == 3'b000 || value[19:17] == 3'b111) begin
      clamp = value[17:0];
    end else begin
      clamp = {value[19], {17{~value[19]}}};
    end
  endfunction

  state_t state;
  logic [8:0] point_index;
  logic [8:0] slot_counter;
  logic phase;
  logic [7:0] retire_slot;
  logic [6:1] in_flight;
  logic found;
  logic free_found;
  logic new_track;
  logic untracked;
  logic [255:0] track_valid;

  logic [2:0][17:0] point;
  logic [20:0] best_distance;
  logic [7:0] best_slot;
  logic [7:0] free_slot;

  logic pipeline_clk;
  logic [2:0][18:0] prediction;
  logic [3:0] misses;
  logic taken;
  logic [2:0][19:0] offset;
  logic [2:0][18:0] folded;
  logic [20:0] distance;

  logic [7:0] table_slot;
  logic slot_valid;
  logic scan_read;
  logic advance_read;
  logic resolve_read;
  logic launch;
  logic free_take;
  logic select;
  logic track_write;
  logic advance_write;
  logic position_request;
  logic position_write;
  logic velocity_request;
  logic [3:0] miss_next;
  logic expired;
  logic [15:0] mark_group;
  logic [15:0] mark_slot;
  logic [63:0] position_data;
  logic [63:0] velocity_data;
  /* verilator lint_off UNUSEDSIGNAL */
  // the upper bits of both table words are zero
  logic [63:0] position_word;
  logic [63:0] velocity_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0][17:0] position;
  logic [2:0][17:0] velocity;

  // slot addressing
  assign retire_slot = slot_counter[7:0] - ((state == ADVANCE) ? 8'd2 : 8'd6);

  always_comb begin
    if (state == ADVANCE && in_flight[5]) begin
      table_slot = retire_slot;
    end else if (state == SCAN || state == ADVANCE) begin
      table_slot = slot_counter[7:0];
    end else begin
      table_slot = best_slot;
    end
  end

  assign slot_valid = track_valid[slot_counter[7:0]];

  // table requests
  assign scan_read = (state == SCAN) & ~slot_counter[8] & slot_valid;
  assign advance_read = (state == ADVANCE) & ~slot_counter[8] & ~phase & slot_valid;
  assign resolve_read = (state == RESOLVE) & found;
  assign launch = scan_read | advance_read | (state == RESOLVE);
  assign track_write = (state == UPDATE) & in_flight[5] & ~untracked;
  assign advance_write = (state == ADVANCE) & in_flight[5];

  assign position_write = track_write | advance_write;
  assign position_request = scan_read | advance_read | resolve_read | position_write;
  assign velocity_request = scan_read | advance_read | track_write;

  assign free_take = (state == SCAN) & ~slot_counter[8] & ~slot_valid & ~free_found;

  // nearest track in the gate
  // best_distance starts at the gate, so an equal distance is taken only before the first
  // hit and a tie keeps the lower slot
  always_comb begin
    if (distance < best_distance) begin
      select = (state == SCAN) & in_flight[6];
    end else if (distance == best_distance) begin
      select = (state == SCAN) & in_flight[6] & ~found;
    end else begin
      select = 1'b0;
    end
  end

  // miss count
  assign miss_next = (misses == 4'd15) ? 4'd15 : misses + 4'd1;
  assign expired = ~taken & (miss_next > cfg_miss_limit);

  // table write data
  always_comb begin
    if (state == ADVANCE) begin
      position_data = {5'd0, 1'b0, taken ? 4'd0 : miss_next, clamp({prediction[2][18], prediction[2]}),
                       clamp({prediction[1][18], prediction[1]}),
                       clamp({prediction[0][18], prediction[0]})};
    end else begin
      position_data = {5'd0, 1'b1, 4'd0, point};
    end
  end

  always_comb begin
    if (new_track) begin
      velocity_data = '0;
    end else begin
      velocity_data = {10'd0, clamp(offset[2]), clamp(offset[1]), clamp(offset[0])};
    end
  end

  mre_sram_1p256x64 u_pos_table (
    .clk  (clk),
    .req  (position_request),
    .we   (position_write),
    .addr (table_slot),
    .wdata(position_data),
    .rdata(position_word)
  );

  mre_sram_1p256x64 u_vel_table (
    .clk  (clk),
    .req  (velocity_request),
    .we   (track_write),
    .addr (table_slot),
    .wdata(velocity_data),
    .rdata(velocity_word)
  );

  // sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (frame_start) begin
      state <= NEXT;
    end else begin
      case (state)
        NEXT: begin
          if (point_index < point_count) begin
            state <= FETCH;
          end else if (tri_done) begin
            state <= ADVANCE;
          end
        end
        FETCH: begin
          if (plist_rd_ack) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          if (plist_rd_valid) begin
            state <= SCAN;
          end
        end
        SCAN: begin
          if (slot_counter == SCAN_END) begin
            state <= RESOLVE;
          end
        end
        RESOLVE: begin
          state <= UPDATE;
        end
        UPDATE: begin
          if (in_flight[5]) begin
            state <= BEAT;
          end
        end
        BEAT: begin
          if (beat_ready) begin
            state <= NEXT;
          end
        end
        ADVANCE: begin
          if (slot_counter == ADVANCE_END && phase) begin
            state <= TRAILER;
          end
        end
        TRAILER: begin
          if (beat_ready) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_index <= '0;
    end else if (frame_start) begin
      point_index <= '0;
    end else if (state == BEAT && beat_ready) begin
      point_index <= point_index + 9'd1;
    end
  end

  // a track already taken in this frame is read but never scored
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_counter <= '0;
      phase <= 1'b0;
      in_flight <= '0;
    end else begin
      if (state == SCAN || (state == ADVANCE && phase)) begin
        slot_counter <= slot_counter + 9'd1;
      end else if (state != ADVANCE) begin
        slot_counter <= '0;
      end
      phase <= (state == ADVANCE) & ~phase;
      in_flight[1] <= launch;
      in_flight[2] <= in_flight[1];
      in_flight[3] <= in_flight[2];
      in_flight[4] <= in_flight[3] & ~(state == SCAN && position_word[TAKEN_BIT]);
      in_flight[5] <= in_flight[4];
      in_flight[6] <= in_flight[5];
    end
  end

  // point outcome
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found <= 1'b0;
      free_found <= 1'b0;
      new_track <= 1'b0;
      untracked <= 1'b0;
    end else if (state == LOAD) begin
      found <= 1'b0;
      free_found <= 1'b0;
    end else if (state == RESOLVE) begin
      new_track <= ~found & free_found;
      untracked <= ~found & ~free_found;
    end else begin
      found <= found | select;
      free_found <= free_found | free_take;
    end
  end

  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      best_distance <= cfg_track_gate;
    end else if (select) begin
      best_distance <= distance;
    end

    if (select) begin
      best_slot <= retire_slot;
    end else if (state == RESOLVE && !found) begin
      best_slot <= free_found ? free_slot : 8'd0;
    end

    if (free_take) begin
      free_slot <= slot_counter[7:0];
    end

    if (state == LOAD && plist_rd_valid) begin
      point <= plist_rd_data[53:0];
    end
  end

  // valid bits
  always_comb begin
    mark_group = '0;
    mark_group[table_slot[7:4]] = 1'b1;
    mark_slot = '0;
    mark_slot[table_slot[3:0]] = (track_write & new_track) | (advance_write & expired);
  end

  for (genvar slot = 0; slot < 256; slot++) begin : g_slot
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        track_valid[slot] <= 1'b0;
      end else if (mark_group[slot / 16] && mark_slot[slot % 16]) begin
        track_valid[slot] <= (state == UPDATE);
      end
    end
  end

  // distance pipeline
  mre_clock_gate u_pipeline_gate (
    .clk        (clk),
    .enable     (state == SCAN || state == UPDATE || state == ADVANCE),
    .test_enable(scan_en),
    .gated_clk  (pipeline_clk)
  );

  // the velocity is forced to zero for the update read-back, so the offset stage yields
  // x - p, and for a taken track in the advance, so its position is written back unchanged
  assign position = position_word[53:0];
  assign velocity = (state == UPDATE || position_word[TAKEN_BIT]) ? 54'd0 : velocity_word[53:0];

  // each magnitude is the ones' complement plus the sign, added in the sum
  for (genvar axis = 0; axis < 3; axis++) begin : g_fold
    assign folded[axis] = offset[axis][18:0] ^ {19{offset[axis][19]}};
  end

  always_ff @(posedge pipeline_clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      prediction[axis] <= {position[axis][17], position[axis]} + {velocity[axis][17], velocity[axis]};
      offset[axis] <= {{2{point[axis][17]}}, point[axis]} - {prediction[axis][18], prediction[axis]};
    end
    misses <= position_word[57:54];
    taken <= position_word[TAKEN_BIT];
    distance <= {2'b00, folded[0]} + {2'b00, folded[1]} + {2'b00, folded[2]}
                + {20'd0, offset[0][19]} + {20'd0, offset[1][19]} + {20'd0, offset[2][19]};
  end

  // point list and beats
  assign plist_rd_req = (state == FETCH);
  assign plist_rd_addr = point_index[7:0];

  assign beat_valid = (state == BEAT) | (state == TRAILER);
  assign beat_last = (state == TRAILER);
  assign beat_data = beat_last ? {23'd0, point_index, frame_number} : {untracked, new_track, best_slot, point};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_untracked <= 1'b0;
    end else begin
      evt_untracked <= (state == UPDATE) & in_flight[5] & untracked;
    end
  end

endmodule
