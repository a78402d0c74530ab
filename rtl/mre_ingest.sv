module mre_ingest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cin_valid,
  output logic        cin_ready,
  input  logic [31:0] cin_data,
  input  logic [2:0]  cin_camera,
  input  logic        write_clear,
  input  logic        write_half,
  output logic [63:0] write_counts,
  output logic        ingest_wr_req,
  output logic [1:0]  ingest_wr_bank,
  output logic [8:0]  ingest_wr_addr,
  output logic [31:0] ingest_wr_data,
  input  logic        ingest_wr_ack,
  output logic        evt_beat_drop
);

  logic [1:0]  slot_valid;
  logic [1:0]  slot_valid_next;
  logic        head;
  logic        tail;
  logic [31:0] slot_data [2];
  logic [2:0]  slot_camera [2];
  logic        slot_half [2];
  logic [6:0]  slot_index [2];
  logic        slot_drop [2];
  logic        fresh_valid;
  logic        fresh_slot;
  logic [2:0]  fresh_camera;
  logic [7:0]  fresh_base;
  logic        fresh_drop;
  logic        head_fresh;
  logic        head_drop;
  logic        head_half;
  logic [6:0]  head_index;
  logic        accept;
  logic        pop;
  logic [7:0]  count [8];

  assign accept = cin_valid & cin_ready;

  // index of the beat taken at the last edge
  // a beat taken at the edge of a sync event is counted after the clear, as beat 0 of the new frame
  assign fresh_camera = slot_camera[fresh_slot];
  assign fresh_base = write_clear ? 8'd0 : count[fresh_camera];
  assign fresh_drop = fresh_base[7];
  assign evt_beat_drop = fresh_valid & fresh_drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int camera = 0; camera < 8; camera++) begin
        count[camera] <= 8'd0;
      end
    end else begin
      for (int camera = 0; camera < 8; camera++) begin
        count[camera] <= (write_clear ? 8'd0 : count[camera])
                         + {7'd0, fresh_valid & ~fresh_drop & (fresh_camera == camera[2:0])};
      end
    end
  end

  always_comb begin
    for (int camera = 0; camera < 8; camera++) begin
      write_counts[8*camera +: 8] = count[camera];
    end
  end

  // head of the buffer, with the index of a beat that arrived at the last edge
  assign head_fresh = fresh_valid & (fresh_slot == head);
  assign head_drop = head_fresh ? fresh_drop : slot_drop[head];
  assign head_half = head_fresh ? write_half : slot_half[head];
  assign head_index = head_fresh ? fresh_base[6:0] : slot_index[head];

  assign ingest_wr_req = slot_valid[head] & ~head_drop;
  assign ingest_wr_bank = head_index[1:0];
  assign ingest_wr_addr = {head_half, slot_camera[head], head_index[6:2]};
  assign ingest_wr_data = slot_data[head];

  assign pop = slot_valid[head] & (head_drop | ingest_wr_ack);

  always_comb begin
    slot_valid_next = slot_valid;
    if (pop) begin
      slot_valid_next[head] = 1'b0;
    end
    if (accept) begin
      slot_valid_next[tail] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 2'b00;
      head <= 1'b0;
      tail <= 1'b0;
      fresh_valid <= 1'b0;
      cin_ready <= 1'b0;
    end else begin
      slot_valid <= slot_valid_next;
      head <= head ^ pop;
      tail <= tail ^ accept;
      fresh_valid <= accept;
      cin_ready <= ~(slot_valid_next[0] & slot_valid_next[1]);
    end
  end

  // skid buffer entries
  always_ff @(posedge clk) begin
    fresh_slot <= tail;
    if (accept) begin
      slot_data[tail] <= cin_data;
      slot_camera[tail] <= cin_camera;
    end
    if (fresh_valid) begin
      slot_half[fresh_slot] <= write_half;
      slot_index[fresh_slot] <= fresh_base[6:0];
      slot_drop[fresh_slot] <= fresh_drop;
    end
  end

endmodule
