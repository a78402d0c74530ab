`timescale 1ns / 1ps

module xcheck_tb;

  localparam real RESET_NS = 60.0;
  localparam int CHECK_CYCLES = 400;
  localparam int MAX_ERRORS = 10;
  localparam int APB_TIMEOUT = 50;

  logic clk = 0;
  logic pclk = 0;
  logic test_clk = 0;
  logic rst_n = 1;
  logic presetn = 1;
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

  // control outputs
  wire [13:0] control = {cin_ready, mout_valid, mout_last, apb_ready, apb_slverr, irq, scan_out};
  string names [14] = '{"cin_ready", "mout_valid", "mout_last", "apb_ready", "apb_slverr", "irq",
                        "scan_out[7]", "scan_out[6]", "scan_out[5]", "scan_out[4]", "scan_out[3]",
                        "scan_out[2]", "scan_out[1]", "scan_out[0]"};

  // the netlist's scan_out carries the last flop of each chain, a data register without
  // reset, so netlist runs leave it out with +no_scan_out
  int checked_outputs = 14;

  bit checking = 0;
  int samples = 0;
  int errors = 0;
  int transfer_errors = 0;

  task automatic sample(input string clock);
    if (!checking) return;
    samples++;
    for (int bit_index = 0; bit_index < checked_outputs; bit_index++) begin
      if ($isunknown(control[13 - bit_index])) begin
        if (errors < MAX_ERRORS) begin
          $display("error: %s is %b at %0.3f ns (%s edge)", names[bit_index], control[13 - bit_index], $realtime, clock);
        end
        errors++;
      end
    end
  endtask

  always @(negedge clk) sample("clk");
  always @(negedge pclk) sample("pclk");

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    int wait_cycles;
    @(negedge pclk);
    apb_sel = 1;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    apb_strb = write ? 4'hF : 4'h0;
    @(negedge pclk);
    apb_enable = 1;
    wait_cycles = 0;
    while (apb_ready !== 1'b1 && wait_cycles < APB_TIMEOUT) begin
      @(negedge pclk);
      wait_cycles++;
    end
    if (apb_ready !== 1'b1) begin
      $display("error: no response to the transfer at %h", address);
      transfer_errors++;
    end
    apb_sel = 0;
    apb_enable = 0;
    apb_write = 0;
    apb_strb = 0;
  endtask

  initial begin
    string skip;
    if (!$value$plusargs("skip_reset=%s", skip)) skip = "none";
    if ($test$plusargs("no_scan_out")) checked_outputs = 6;

    // both resets at their minimum length, from a state that is unknown everywhere
    #12.0;
    if (skip != "rst_n" && skip != "both") rst_n = 0;
    if (skip != "presetn" && skip != "both") presetn = 0;
    #(RESET_NS);
    rst_n = 1;
    presetn = 1;
    checking = 1;

    // a few transfers, so that the register paths run with defined inputs
    repeat (10) @(negedge pclk);
    apb_transfer(0, 12'h05C, 0);
    apb_transfer(1, 12'h00C, 32'h1F);
    apb_transfer(0, 12'h008, 0);
    apb_transfer(0, 12'h004, 0);
    apb_transfer(1, 12'h008, 32'h1F);
    repeat (CHECK_CYCLES) @(negedge pclk);

    $display("%0d samples of %0d control outputs after reset, %0d unknown, %0d transfers without response",
             samples, checked_outputs, errors, transfer_errors);
    if (skip != "none") $display("reset skipped: %s", skip);
    if (errors == 0 && transfer_errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  end

endmodule
