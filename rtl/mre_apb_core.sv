module mre_apb_core #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req,
  input  logic [9:0]  req_addr,
  input  logic        req_write,
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_strb,
  output logic        ack,
  output logic [31:0] resp_rdata,
  output logic        resp_error,
  output logic        apb_cal_req,
  output logic        apb_cal_we,
  output logic [8:0]  apb_cal_addr,
  output logic [31:0] apb_cal_wdata,
  output logic [3:0]  apb_cal_strb,
  input  logic        apb_cal_ack,
  input  logic        apb_cal_valid,
  input  logic [31:0] cal_rdata,
  input  logic        busy,
  input  logic        wr_half,
  input  logic [31:0] frame_count,
  input  logic        frame_done,
  input  logic        evt_overrun,
  input  logic        evt_beat_drop,
  input  logic        evt_group_drop,
  input  logic        evt_tri_drop,
  input  logic        evt_untracked,
  output logic        cfg_enable,
  output logic [15:0] cfg_dist_threshold,
  output logic [29:0] cfg_line_floor,
  output logic [11:0] cfg_error_limit,
  output logic [31:0] cfg_w_floor,
  output logic [31:0] cfg_det_floor,
  output logic [17:0] cfg_xmin,
  output logic [17:0] cfg_xmax,
  output logic [17:0] cfg_ymin,
  output logic [17:0] cfg_ymax,
  output logic [17:0] cfg_zmin,
  output logic [17:0] cfg_zmax,
  output logic [20:0] cfg_track_gate,
  output logic [3:0]  cfg_miss_limit,
  output logic        irq
);

  localparam logic [31:0] ID = {24'h4D5201, 8'(LANES)};

  logic        req_sync;
  logic        req_held;
  logic [1:0]  warm;
  logic        armed;
  logic        start;
  logic        cal_open;
  logic        cal_region;
  logic        cal_read_wait;
  logic        register_write;
  logic [31:0] write_mask;
  logic [31:0] read_data;
  logic [31:0] written;
  logic [4:0]  irq_status_next;
  logic [4:0]  irq_status;
  logic [4:0]  irq_enable;
  logic [4:0]  irq_events;
  logic [4:0]  irq_clear;
  logic [15:0] beat_drops;
  logic [15:0] group_drops;
  logic [15:0] tri_drops;
  logic [15:0] overruns;
  logic [15:0] untracked;

  mre_sync u_req_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .async_in(req),
    .sync_out(req_sync)
  );

  // after reset a request is taken only once req has been seen low through the synchronizer.
  // it must also stand at the synchronizer output on two edges, because a request that an apb
  // reset cuts off before it reaches the output must have no effect.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      warm <= 2'b00;
      armed <= 1'b0;
      req_held <= 1'b0;
    end else begin
      warm <= {warm[0], 1'b1};
      armed <= armed | (warm[1] & ~req_sync);
      req_held <= req_sync;
    end
  end

  assign cal_open = ~cfg_enable & ~busy;
  assign cal_region = req_addr[9];
  assign start = armed & req_sync & req_held & ~ack & ~apb_cal_req & ~cal_read_wait;
  assign register_write = start & ~cal_region & req_write;
  assign write_mask = {{8{req_strb[3]}}, {8{req_strb[2]}}, {8{req_strb[1]}}, {8{req_strb[0]}}};

  // calibration port
  // the held request reaches the ram input registers only while the request stands, because
  // those registers load in every cycle and must not sample apb-domain data unqualified
  assign apb_cal_we = apb_cal_req & req_write;
  assign apb_cal_addr = req_addr[8:0] & {9{apb_cal_req}};
  assign apb_cal_wdata = req_wdata & {32{apb_cal_req}};
  assign apb_cal_strb = req_strb & {4{apb_cal_req}};

  // handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
      apb_cal_req <= 1'b0;
      cal_read_wait <= 1'b0;
    end else begin
      apb_cal_req <= (start & cal_region & cal_open) | (apb_cal_req & ~apb_cal_ack);
      cal_read_wait <= (apb_cal_ack & ~req_write) | (cal_read_wait & ~apb_cal_valid);
      if (start & (~cal_region | ~cal_open)) begin
        ack <= 1'b1;
      end else if (apb_cal_ack & req_write) begin
        ack <= 1'b1;
      end else if (apb_cal_valid) begin
        ack <= 1'b1;
      end else if (~req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // response, held without reset for the other domain
  always_ff @(posedge clk) begin
    if (start) begin
      resp_rdata <= (cal_region | req_write) ? 32'd0 : read_data;
      resp_error <= cal_region & ~cal_open;
    end else if (apb_cal_valid) begin
      resp_rdata <= cal_rdata;
    end
  end

  // register read
  always_comb begin
    read_data = 32'd0;
    case (req_addr[8:0])
      9'h00: read_data = {31'd0, cfg_enable};
      9'h01: read_data = {29'd0, wr_half, cal_open, busy};
      9'h02: read_data = {27'd0, irq_status};
      9'h03: read_data = {27'd0, irq_enable};
      9'h04: read_data = {16'd0, cfg_dist_threshold};
      9'h05: read_data = {2'd0, cfg_line_floor};
      9'h06: read_data = {20'd0, cfg_error_limit};
      9'h07: read_data = cfg_w_floor;
      9'h08: read_data = cfg_det_floor;
      9'h09: read_data = {14'd0, cfg_xmin};
      9'h0A: read_data = {14'd0, cfg_xmax};
      9'h0B: read_data = {14'd0, cfg_ymin};
      9'h0C: read_data = {14'd0, cfg_ymax};
      9'h0D: read_data = {14'd0, cfg_zmin};
      9'h0E: read_data = {14'd0, cfg_zmax};
      9'h0F: read_data = {11'd0, cfg_track_gate};
      9'h10: read_data = {28'd0, cfg_miss_limit};
      9'h11: read_data = frame_count;
      9'h12: read_data = {16'd0, beat_drops};
      9'h13: read_data = {16'd0, group_drops};
      9'h14: read_data = {16'd0, tri_drops};
      9'h15: read_data = {16'd0, overruns};
      9'h16: read_data = {16'd0, untracked};
      9'h17: read_data = ID;
      default: read_data = 32'd0;
    endcase
  end

  // register write, honouring the strobes
  assign written = (read_data & ~write_mask) | (req_wdata & write_mask);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      irq_enable <= 5'd0;
      cfg_dist_threshold <= 16'd0;
      cfg_line_floor <= 30'd0;
      cfg_error_limit <= 12'd0;
      cfg_w_floor <= 32'd0;
      cfg_det_floor <= 32'd0;
      cfg_xmin <= 18'd0;
      cfg_xmax <= 18'd0;
      cfg_ymin <= 18'd0;
      cfg_ymax <= 18'd0;
      cfg_zmin <= 18'd0;
      cfg_zmax <= 18'd0;
      cfg_track_gate <= 21'd0;
      cfg_miss_limit <= 4'd0;
    end else if (register_write) begin
      case (req_addr[8:0])
        9'h00: cfg_enable <= written[0];
        9'h03: irq_enable <= written[4:0];
        9'h04: cfg_dist_threshold <= written[15:0];
        9'h05: cfg_line_floor <= written[29:0];
        9'h06: cfg_error_limit <= written[11:0];
        9'h07: cfg_w_floor <= written;
        9'h08: cfg_det_floor <= written;
        9'h09: cfg_xmin <= written[17:0];
        9'h0A: cfg_xmax <= written[17:0];
        9'h0B: cfg_ymin <= written[17:0];
        9'h0C: cfg_ymax <= written[17:0];
        9'h0D: cfg_zmin <= written[17:0];
        9'h0E: cfg_zmax <= written[17:0];
        9'h0F: cfg_track_gate <= written[20:0];
        9'h10: cfg_miss_limit <= written[3:0];
        default: ;
      endcase
    end
  end

  // interrupt status, an event in the cycle of a clear wins
  assign irq_events = {evt_untracked, evt_group_drop, evt_beat_drop, evt_overrun, frame_done};
  assign irq_clear = (register_write && req_addr[8:0] == 9'h02) ? (req_wdata[4:0] & write_mask[4:0]) : 5'd0;

  assign irq_status_next = (irq_status & ~irq_clear) | irq_events;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 5'd0;
      irq <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq <= |(irq_status_next & irq_enable);
    end
  end

  // saturating event counters
  function automatic logic [15:0] count_up(input logic [15:0] current, input logic event_seen);
    count_up = (event_seen && current != 16'hFFFF) ? current + 16'd1 : current;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_drops <= 16'd0;
      group_drops <= 16'd0;
      tri_drops <= 16'd0;
      overruns <= 16'd0;
      untracked <= 16'd0;
    end else begin
      beat_drops <= count_up(beat_drops, evt_beat_drop);
      group_drops <= count_up(group_drops, evt_group_drop);
      tri_drops <= count_up(tri_drops, evt_tri_drop);
      overruns <= count_up(overruns, evt_overrun);
      untracked <= count_up(untracked, evt_untracked);
    end
  end

endmodule
