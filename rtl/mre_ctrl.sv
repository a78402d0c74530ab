module mre_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_sync,
  input  logic        cfg_enable,
  input  logic [63:0] write_counts,
  input  logic        frame_done,
  output logic        sync_event,
  output logic        write_half_next,
  output logic        frame_start,
  output logic        busy,
  output logic        rd_half,
  output logic        wr_half,
  output logic [63:0] frame_counts,
  output logic [31:0] frame_number,
  output logic [31:0] frame_count,
  output logic        evt_overrun
);

  logic sync_pin;
  logic sync_previous;
  logic running;
  logic start;

  // sync event at the pin register
  assign sync_event = sync_pin & ~sync_previous;

  // the trailer edge already ends the frame, so a sync there starts the next one
  assign running = busy & ~frame_done;
  assign start = sync_event & ~running & cfg_enable;
  assign evt_overrun = sync_event & running;

  assign write_half_next = wr_half ^ start;
  assign rd_half = ~wr_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_pin <= 1'b0;
      sync_previous <= 1'b0;
      busy <= 1'b0;
      wr_half <= 1'b0;
      frame_start <= 1'b0;
      frame_count <= 32'd0;
    end else begin
      sync_pin <= frame_sync;
      sync_previous <= sync_pin;
      busy <= start | running;
      wr_half <= write_half_next;
      frame_start <= start;
      frame_count <= frame_count + {31'd0, start};
    end
  end

  // frame values
  always_ff @(posedge clk) begin
    if (start) begin
      frame_counts <= write_counts;
      frame_number <= frame_count;
    end
  end

endmodule
