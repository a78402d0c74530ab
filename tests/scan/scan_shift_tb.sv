`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN_BITS = 512;
  localparam int MAX_ERRORS = 5;

  logic clk = 0;
  logic pclk = 0;
  logic test_clk = 0;
  logic rst_n = 1;
  logic presetn = 1;
  logic test_mode = 1;
  logic scan_en = 1;
  logic [7:0] scan_in = 0;
  wire [7:0] scan_out;
  logic cin_valid = 0;
  wire cin_ready;
  logic [63:0] cin_data = 0;
  logic [2:0] cin_camera = 0;
  wire mout_valid;
  logic mout_ready = 0;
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

  always #20.0 test_clk = ~test_clk;

  int length [CHAINS];
  int inverted [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  int total_errors = 0;
  int cycles = 0;

  // each chain gets 0011 and then bits of its own LFSR
  logic stream [CHAINS][$];
  logic [31:0] lfsr [CHAINS];

  function automatic logic next_bit(int chain, int position);
    logic [3:0] head = 4'b0011;
    if (position < 4) return head[3 - position];
    lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
    return lfsr[chain][0];
  endfunction

  initial begin
    int longest;
    bit missing;

    longest = 0;
    missing = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) missing = 1;
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain])) missing = 1;
      if (length[chain] > longest) longest = length[chain];
      lfsr[chain] = 32'h1 + 32'h9E3779B9 * chain;
    end
    if (missing || longest == 0) begin
      $display("error: the chain lengths are missing, give +lengthK=N and +invertedK=P for every chain");
      $display("SCAN FAIL");
      $finish;
    end
    cycles = longest + PATTERN_BITS;

    // bits are driven and sampled at the falling edge, so that the rising edge sees settled data
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge test_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = stream[chain][cycle - length[chain]] ^ inverted[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < MAX_ERRORS) begin
              $display("error: chain %0d, bit %0d of the pattern leaves at cycle %0d as %b, expected %b",
                       chain, cycle - length[chain], cycle, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        stream[chain].push_back(next_bit(chain, cycle));
        scan_in[chain] = stream[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d errors", chain, length[chain], checked[chain], errors[chain]);
      total_errors += errors[chain];
    end
    if (total_errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL: %0d errors", total_errors);
    $finish;
  end

endmodule
