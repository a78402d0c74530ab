`timescale 1ns / 1ps

module mre_tb;

  localparam int STIM_DEPTH = 1 << 17;
  localparam int EXPECT_DEPTH = 1 << 15;
  localparam logic [64:0] SENTINEL = {65{1'b1}};
  localparam real RESET_NS = 60.0;
  localparam real PCLK_HALF = 10.0;
  localparam int APB_TIMEOUT = 200;
  localparam int DRAIN_CYCLES = 200;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] IRQ_STATUS = 12'h008;
  localparam logic [11:0] IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] DIST_THRESHOLD = 12'h010;
  localparam logic [11:0] ID = 12'h05C;
  localparam logic [11:0] CAL_BASE = 12'h800;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_APB_WRITE = 8'h01;
  localparam logic [7:0] OP_APB_READ = 8'h02;
  localparam logic [7:0] OP_BEAT = 8'h03;
  localparam logic [7:0] OP_SYNC = 8'h04;
  localparam logic [7:0] OP_WAIT_TRAILERS = 8'h05;
  localparam logic [7:0] OP_IDLE = 8'h06;
  localparam logic [7:0] OP_READY = 8'h07;

  // design ports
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

  // clocks
  real clk_period = 8.474;

  int clk_stretch = 1;

  // +clk_stretch=N slows clk N times against pclk, so that core responses lag the apb side
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 8.474;
    if (!$value$plusargs("clk_stretch=%d", clk_stretch)) clk_stretch = 1;
    clk_period = clk_period * clk_stretch;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  always #(PCLK_HALF) pclk = ~pclk;
  always #20.0 test_clk = ~test_clk;

  // run state
  string test_name = "";
  string case_name = "";
  string case_folder = "tests/cases";
  int errors = 0;
  int max_errors = 1;
  longint unsigned cycle = 0;
  longint unsigned progress_cycle = 0;
  longint unsigned watchdog_cycles = 600000;
  longint unsigned max_cycles = 20000000;
  bit checks_on = 0;
  bit print_figure = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // progress
  int stim_count = 0;
  int expect_count = 0;
  int op_index = 0;
  int operations = 0;
  int expect_index = 0;
  int trailers = 0;
  int outstanding = 0;
  int unsigned next_frame_number = 0;
  longint unsigned frame_start [int unsigned];
  longint unsigned worst_frame = 0;
  int frames_measured = 0;

  task automatic finish_run();
    if (print_figure && frames_measured > 0) $display("FIGURE frame_cycles %0d", worst_frame);
    $display("summary: test %s, case %s, %0d operations, %0d of %0d marker beats checked, %0d trailers, %0d frames timed (worst %0d cycles), %0d errors",
             test_name, case_name, operations, expect_index, expect_count, trailers, frames_measured, worst_frame, errors);
    if (errors == 0 && print_figure && frames_measured == 0) begin
      $display("error: the workload timed no frame");
      errors++;
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  task automatic fail(input string message);
    $display("error at %0t (cycle %0d, operation %0d): %s", $realtime, cycle, op_index, message);
    errors++;
    if (errors >= max_errors) finish_run();
  endtask

  function automatic string reset_name(input bit core, input bit apb);
    string name;
    name = core ? "rst_n" : "";
    if (core && apb) name = {name, " and "};
    if (apb) name = {name, "presetn"};
    return name;
  endfunction

  task automatic note(input string message);
    $display("note at %0t (cycle %0d): %s", $realtime, cycle, message);
  endtask

  // register shadow
  logic [31:0] shadow [24];
  bit enabled = 0;

  function automatic logic [31:0] writable_bits(input logic [11:0] address);
    case (address)
      12'h000: return 32'h0000_0001;
      12'h00C: return 32'h0000_001F;
      12'h010: return 32'h0000_FFFF;
      12'h014: return 32'h3FFF_FFFF;
      12'h018: return 32'h0000_0FFF;
      12'h01C, 12'h020: return 32'hFFFF_FFFF;
      12'h024, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h038: return 32'h0003_FFFF;
      12'h03C: return 32'h001F_FFFF;
      12'h040: return 32'h0000_000F;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] strobe_bits(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  function automatic void note_write(input logic [11:0] address, input logic [3:0] strobe, input logic [31:0] data);
    logic [31:0] mask;
    mask = strobe_bits(strobe) & writable_bits(address);
    if (address < 12'h060) shadow[address[6:2]] = (shadow[address[6:2]] & ~mask) | (data & mask);
    if (address == CTRL && strobe[0]) enabled = data[0];
  endfunction

  // frame timing
  function automatic void note_sync();
    if (enabled && outstanding == 0) begin
      frame_start[next_frame_number] = cycle + 1;
      next_frame_number++;
      outstanding = 1;
    end
  endfunction

  function automatic void note_trailer(input logic [31:0] frame_number);
    longint unsigned cycles;
    if (outstanding > 0) outstanding--;
    if (frame_start.exists(frame_number)) begin
      cycles = cycle + 1 - frame_start[frame_number];
      frames_measured++;
      if (cycles > worst_frame) worst_frame = cycles;
      frame_start.delete(frame_number);
    end
  endfunction

  // a core reset clears what the bench knows of the core
  always @(negedge rst_n) begin
    foreach (shadow[index]) shadow[index] = 0;
    enabled = 0;
    outstanding = 0;
    next_frame_number = 0;
    frame_start.delete();
  end

  // expected marker beats
  logic [95:0] stim [STIM_DEPTH];
  logic [64:0] expected [EXPECT_DEPTH];

  function automatic string describe(input logic [64:0] beat);
    if (beat === SENTINEL) return "no beat (end of the list)";
    if (beat[64]) return $sformatf("trailer %h: frame %0d, %0d points", beat, beat[31:0], beat[40:32]);
    return $sformatf("point %h: x %0d y %0d z %0d track %0d new %0b untracked %0b", beat,
                     $signed(beat[17:0]), $signed(beat[35:18]), $signed(beat[53:36]), beat[61:54], beat[62], beat[63]);
  endfunction

  task automatic load_case(input string name);
    string path;
    int file;
    foreach (stim[index]) stim[index] = '1;
    foreach (expected[index]) expected[index] = SENTINEL;
    path = {case_folder, "/", name, ".stim"};
    file = $fopen(path, "r");
    if (file == 0) fail({"cannot read ", path});
    $fclose(file);
    $readmemh(path, stim);
    path = {case_folder, "/", name, ".expect"};
    file = $fopen(path, "r");
    if (file == 0) fail({"cannot read ", path});
    $fclose(file);
    $readmemh(path, expected);
    stim_count = 0;
    while (stim_count < STIM_DEPTH && stim[stim_count][95:88] != OP_END) begin
      if ($isunknown(stim[stim_count]) || stim[stim_count][95:88] > OP_READY) begin
        fail($sformatf("%s.stim line %0d is no operation (the list needs an END)", name, stim_count + 1));
        break;
      end
      stim_count++;
    end
    expect_count = 0;
    while (expect_count < EXPECT_DEPTH && expected[expect_count] !== SENTINEL) expect_count++;
    if (expect_count == EXPECT_DEPTH) fail({name, ".expect has no end line"});
    note($sformatf("case %s: %0d operations and %0d marker beats", name, stim_count, expect_count));
  endtask

  // marker sink
  int ready_percent = 0;
  logic [31:0] ready_state = 32'h1234_5678;
  bit beat_held = 0;
  logic [64:0] held_beat = 0;

  task automatic take_beat(input logic [64:0] beat);
    logic [64:0] want;
    want = expected[expect_index];
    if ($isunknown(beat)) fail($sformatf("marker beat %0d has unknown bits: %h", expect_index, beat));
    else if (want === SENTINEL) fail($sformatf("marker beat after the last expected one: %s", describe(beat)));
    else if (beat !== want)
      fail($sformatf("marker beat %0d mismatch: got %s, expected %s", expect_index, describe(beat), describe(want)));
    if (want !== SENTINEL) expect_index++;
    if (beat[64] === 1'b1) begin
      trailers++;
      note_trailer(beat[31:0]);
    end
    progress_cycle = cycle;
  endtask

  always @(negedge clk) begin
    if (checks_on) begin
      if (rst_n !== 1'b1) begin
        if (mout_valid !== 1'b0) fail("mout_valid is not low during rst_n");
        if (cin_ready !== 1'b0) fail("cin_ready is not low during rst_n");
        beat_held = 0;
      end else begin
        if ($isunknown({mout_valid, cin_ready, irq})) fail("cin_ready, mout_valid or irq is unknown");
        if (beat_held && (mout_valid !== 1'b1 || {mout_last, mout_data} !== held_beat))
          fail($sformatf("a held marker beat changed before it was taken: %s", describe(held_beat)));
        ready_state = ready_state ^ (ready_state << 13);
        ready_state = ready_state ^ (ready_state >> 17);
        ready_state = ready_state ^ (ready_state << 5);
        mout_ready = (ready_state % 100) >= ready_percent;
        beat_held = 0;
        if (mout_valid === 1'b1) begin
          if (mout_ready) take_beat({mout_last, mout_data});
          else begin
            beat_held = 1;
            held_beat = {mout_last, mout_data};
          end
        end
      end
      if (cycle - progress_cycle > watchdog_cycles)
        fail($sformatf("watchdog: no progress in %0d cycles", watchdog_cycles));
      if (cycle > max_cycles) fail($sformatf("the run exceeded %0d cycles", max_cycles));
    end
  end

  always @(negedge pclk) begin
    if (checks_on) begin
      if (presetn !== 1'b1 && apb_ready !== 1'b0) fail("apb_ready is not low during presetn");
      if (presetn === 1'b1 && $isunknown(apb_ready)) fail("apb_ready is unknown");
    end
  end

  // apb master
  bit apb_locked = 0;
  bit presetn_fell = 0;
  event apb_setup;
  int apb_access_cycles = 0;

  always @(negedge presetn) begin
    apb_sel = 0;
    apb_enable = 0;
    presetn_fell = 1;
  end

  // completed stays 0 for a transfer that presetn abandoned
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [3:0] strobe,
                            input logic [31:0] wdata, output bit completed, output logic error,
                            output logic [31:0] rdata);
    int waited;
    completed = 0;
    error = 0;
    rdata = 0;
    while (apb_locked) @(negedge pclk);
    apb_locked = 1;
    @(negedge pclk);
    if (presetn !== 1'b1) begin
      apb_locked = 0;
      return;
    end
    presetn_fell = 0;
    apb_sel = 1;
    apb_enable = 0;
    apb_write = write;
    apb_addr = address;
    apb_strb = write ? strobe : 4'h0;
    apb_wdata = write ? wdata : ~wdata;
    apb_prot = apb_prot + 3'd1;
    ->apb_setup;
    @(negedge pclk);
    if (!presetn_fell) apb_enable = 1;
    waited = 0;
    while (!presetn_fell && apb_ready !== 1'b1 && waited < APB_TIMEOUT) begin
      @(negedge pclk);
      waited++;
    end
    if (waited >= APB_TIMEOUT) fail($sformatf("apb transfer at %03h got no apb_ready in %0d cycles", address, APB_TIMEOUT));
    if (!presetn_fell && apb_ready === 1'b1) begin
      error = apb_slverr;
      rdata = apb_rdata;
      @(negedge pclk);
      completed = !presetn_fell;
      apb_sel = 0;
      apb_enable = 0;
      apb_access_cycles = waited + 1;
      if (completed && ($isunknown(error) || (!write && !error && $isunknown(rdata))))
        fail($sformatf("apb transfer at %03h ended with unknown bits: slverr %b rdata %h", address, error, rdata));
    end
    apb_locked = 0;
    progress_cycle = cycle;
  endtask

  function automatic string outcome(input logic error);
    return error ? "PSLVERR" : "OKAY";
  endfunction

  task automatic apb_write_expect(input logic [11:0] address, input logic [3:0] strobe, input logic [31:0] data,
                                  input logic want_error);
    bit completed;
    logic error;
    logic [31:0] rdata;
    apb_access(1, address, strobe, data, completed, error, rdata);
    if (!completed) fail($sformatf("apb write %03h did not complete", address));
    else if (error !== want_error)
      fail($sformatf("apb write %03h = %h (strobe %b): got %s, expected %s", address, data, strobe, outcome(error), outcome(want_error)));
    else if (!error) note_write(address, strobe, data);
  endtask

  task automatic apb_read_expect(input logic [11:0] address, input logic [31:0] want, input logic want_error,
                                 input bit check_data);
    bit completed;
    logic error;
    logic [31:0] rdata;
    apb_access(0, address, 4'h0, $urandom, completed, error, rdata);
    if (!completed) fail($sformatf("apb read %03h did not complete", address));
    else if (error !== want_error)
      fail($sformatf("apb read %03h: got %s, expected %s", address, outcome(error), outcome(want_error)));
    else if ((check_data || want_error) && rdata !== want)
      fail($sformatf("apb read %03h mismatch: got %h, expected %h", address, rdata, want));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit completed;
    logic error;
    apb_access(0, address, 4'h0, 0, completed, error, data);
    if (!completed || error) fail($sformatf("apb read %03h: got %s", address, completed ? outcome(error) : "no response"));
  endtask

  // centroid source
  bit beat_aligned = 0;
  int beats_sent = 0;

  // returns at the falling edge after the transfer with cin_valid still high
  task automatic send_beat(input logic [2:0] camera, input logic [63:0] data);
    if (!beat_aligned) @(negedge clk);
    cin_valid = 1;
    cin_camera = camera;
    cin_data = data;
    while (cin_ready !== 1'b1) @(negedge clk);
    @(negedge clk);
    beat_aligned = 1;
    beats_sent++;
    progress_cycle = cycle;
  endtask

  task automatic end_beats();
    if (cin_valid) begin
      if (!beat_aligned) @(negedge clk);
      cin_valid = 0;
    end
  endtask

  // sync events two cycles apart at least, so that each one is a rising edge
  task automatic send_sync();
    if (!beat_aligned) @(negedge clk);
    cin_valid = 0;
    frame_sync = 1;
    note_sync();
    @(negedge clk);
    frame_sync = 0;
    @(negedge clk);
    beat_aligned = 1;
  endtask

  // case player
  int syncs_played = 0;
  bit stop_request = 0;
  bit player_done = 0;

  task automatic play();
    logic [95:0] op;
    player_done = 0;
    beat_aligned = 0;
    for (op_index = 0; op_index < stim_count && !stop_request; op_index++) begin
      op = stim[op_index];
      if (op[95:88] != OP_BEAT) begin
        end_beats();
        beat_aligned = beat_aligned && op[95:88] inside {OP_SYNC, OP_WAIT_TRAILERS, OP_IDLE, OP_READY};
      end
      case (op[95:88])
        OP_APB_WRITE: apb_write_expect(op[75:64], op[83:80], op[31:0], op[87]);
        OP_APB_READ: apb_read_expect(op[75:64], op[31:0], op[87], !op[86]);
        OP_BEAT: send_beat(op[82:80], op[63:0]);
        OP_SYNC: begin
          send_sync();
          syncs_played++;
        end
        OP_WAIT_TRAILERS:
          while (trailers < int'(op[31:0]) && !stop_request) begin
            @(negedge clk);
            beat_aligned = 1;
          end
        OP_IDLE:
          for (longint count = 0; count < longint'(op[31:0]) && !stop_request; count++) begin
            @(negedge clk);
            beat_aligned = 1;
          end
        OP_READY: ready_percent = int'(op[87:80]);
        default: fail($sformatf("operation %h is unknown", op[95:88]));
      endcase
      operations++;
      progress_cycle = cycle;
    end
    end_beats();
    player_done = 1;
  endtask

  task automatic await_beats();
    while (expect_index < expect_count) @(negedge clk);
    repeat (DRAIN_CYCLES) @(negedge clk);
  endtask

  task automatic restart_sink();
    expect_index = 0;
    trailers = 0;
    ready_percent = 0;
  endtask

  // resets
  task automatic initial_reset();
    #1.0;
    rst_n = 0;
    presetn = 0;
    #25.0;
    checks_on = 1;
    #75.0;
    rst_n = 1;
    presetn = 1;
    repeat (4) @(negedge pclk);
    progress_cycle = cycle;
  endtask

  task automatic check_reset_values(input logic [11:0] skip);
    logic [31:0] data;
    for (logic [11:0] address = 0; address <= 12'h058; address += 4)
      if (address != skip) apb_read_expect(address, address == STATUS ? 32'h2 : 32'h0, 0, 1);
    apb_read(ID, data);
    if (data[31:8] !== 24'h4D5201 || data[7:0] < 2 || data[7:0] > 4) fail($sformatf("ID reads %h", data));
  endtask

  task automatic check_shadow();
    for (logic [11:0] address = 0; address <= 12'h040; address += 4)
      if (writable_bits(address) != 0) apb_read_expect(address, shadow[address[6:2]], 0, 1);
  endtask

  `include "mre_tb_resets.svh"

  // run selection
  initial begin
    $timeformat(-9, 3, " ns", 0);
    foreach (shadow[index]) shadow[index] = 0;
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("case=%s", case_name)) case_name = test_name.substr(0, 5) == "reset_" ? "review" : test_name;
    if (test_name == "") test_name = case_name;
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    print_figure = test_name == "workload";
    if (test_name == "") begin
      $display("error: give +test=NAME or +case=NAME");
      errors++;
    end else case (test_name)
      "reset_core": run_reset_core();
      "reset_apb": run_reset_apb();
      "reset_both": run_reset_both();
      "reset_crossing": run_reset_crossing();
      default: begin
        load_case(case_name);
        initial_reset();
        play();
        await_beats();
      end
    endcase
    finish_run();
  end

endmodule
