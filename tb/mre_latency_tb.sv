`timescale 1ns / 1ps

module mre_latency_tb;

  localparam int TIMEOUT_CYCLES = 100000;
  localparam logic [15:0] LINE_Y = 16'd16384;

  logic clk = 0;
  logic pclk = 0;
  logic test_clk = 0;
  logic rst_n = 0;
  logic presetn = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [7:0] scan_in = 0;
  wire [7:0] scan_out;
  logic cin_valid = 0;
  wire cin_ready;
  logic [63:0] cin_data = 0;
  logic [2:0] cin_camera = 0;
  wire mout_valid;
  logic mout_ready = 1;
  wire [63:0] mout_data;
  wire mout_last;
  logic frame_sync = 0;
  wire irq;
  logic [11:0] apb_addr = 0;
  logic apb_sel = 0;
  logic apb_enable = 0;
  logic apb_write = 0;
  logic [31:0] apb_wdata = 0;
  logic [3:0] apb_strb = 0;
  logic [2:0] apb_prot = 0;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;

  mre dut (.*);

  always #4.237 clk = ~clk;
  always #10.0 pclk = ~pclk;
  always #20.0 test_clk = ~test_clk;

  longint unsigned cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // launch and flag edges, sampled at the falling edge after them
  longint unsigned launch_cycle = 0;
  longint unsigned flag_cycle = 0;
  bit watching = 0;

  always @(negedge clk) begin
    if (!watching) ;
    else if (launch_cycle == 0 && dut.u_bank0.b_read === 1'b1) launch_cycle = cycle;
    if (watching && flag_cycle == 0 && dut.u_line.lanes[0].lane_unit.match === 1'b1) flag_cycle = cycle;
  end

  task automatic apb_write_word(input logic [11:0] address, input logic [31:0] data);
    @(negedge pclk);
    apb_sel = 1;
    apb_write = 1;
    apb_addr = address;
    apb_wdata = data;
    apb_strb = 4'hF;
    @(negedge pclk);
    apb_enable = 1;
    while (apb_ready !== 1'b1) @(negedge pclk);
    if (apb_slverr !== 1'b0) $display("error: write of %03h ended in PSLVERR", address);
    @(negedge pclk);
    apb_sel = 0;
    apb_enable = 0;
  endtask

  task automatic send_beat(input logic [2:0] camera, input logic [15:0] y, input logic [15:0] x);
    @(negedge clk);
    cin_valid = 1;
    cin_camera = camera;
    cin_data = {32'h0, y, x};
    while (cin_ready !== 1'b1) @(negedge clk);
    @(negedge clk);
    cin_valid = 0;
  endtask

  // one line of camera 0 in camera 1, y = H, with one candidate on it, read by lane 0 from bank 0
  initial begin
    int limit;
    int latency;
    if (!$value$plusargs("limit=%d", limit)) limit = 7;
    #100.0;
    rst_n = 1;
    presetn = 1;
    repeat (4) @(negedge pclk);
    for (int word = 0; word < 252; word++)
      apb_write_word(12'h800 + 12'(4 * word), word == 5 ? 32'h1 : word == 8 ? 32'hFF_FFFF : 32'h0);
    apb_write_word(12'h010, 32'd16);
    apb_write_word(12'h000, 32'd1);
    send_beat(3'd0, 16'd3000, 16'd2000);
    send_beat(3'd1, LINE_Y, 16'd1234);
    @(negedge clk);
    frame_sync = 1;
    watching = 1;
    @(negedge clk);
    frame_sync = 0;
    while ((launch_cycle == 0 || flag_cycle == 0) && cycle < TIMEOUT_CYCLES) @(negedge clk);
    latency = int'(flag_cycle - launch_cycle);
    if (launch_cycle == 0 || flag_cycle == 0) begin
      $display("error: no port B read (cycle %0d) or no match flag (cycle %0d) within %0d cycles",
               launch_cycle, flag_cycle, TIMEOUT_CYCLES);
      $display("BENCH FAIL");
    end else begin
      $display("port B address captured at cycle %0d, match flag registered at cycle %0d: %0d cycles, limit %0d",
               launch_cycle, flag_cycle, latency, limit);
      if (latency > limit) begin
        $display("error: the lane latency of %0d cycles is above the limit of %0d", latency, limit);
        $display("BENCH FAIL");
      end else $display("BENCH PASS");
    end
    $finish;
  end

endmodule
