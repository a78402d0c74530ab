`timescale 1ns / 1ps

module frame_split;

  mre_tb bench ();

  localparam int TERMS = 6;
  localparam int STATES = 32;

  // terms in the order of the table
  localparam int START = 0;
  localparam int SEARCH = 1;
  localparam int BUBBLE = 2;
  localparam int LINE_WAIT = 3;
  localparam int BOUNDARY = 4;
  localparam int DRAIN = 5;

  string term_name [TERMS] = '{"start", "search", "line_bubbles", "line_unit_waits", "boundary_waits", "drain"};

  int log_file;
  bit open = 0;
  bit scanning = 0;
  bit ended = 0;
  bit resuming = 0;
  int frame_number = 0;
  longint unsigned cycles = 0;
  longint unsigned term_cycles [TERMS];
  longint unsigned state_cycles [TERMS][STATES];
  longint unsigned state_entries [STATES];
  string state_name [STATES];
  int previous_state = 0;
  int boundary_index = 0;
  longint unsigned boundary_cycles [8];
  longint unsigned cal_conflicts = 0;
  longint unsigned fetch_conflicts = 0;

  initial begin
    string path;
    if (!$value$plusargs("split_log=%s", path)) path = "frame_split.log";
    log_file = $fopen(path, "w");
    if (log_file == 0) $fatal(1, "frame_split: cannot write %s", path);
  end

  final begin
    if (open) $fwrite(log_file, "open %0d %0d\n", frame_number, cycles);
    $fclose(log_file);
  end

  task automatic clear_counts();
    cycles = 0;
    scanning = 0;
    ended = 0;
    resuming = 0;
    boundary_index = 0;
    cal_conflicts = 0;
    fetch_conflicts = 0;
    foreach (term_cycles[term]) term_cycles[term] = 0;
    foreach (boundary_cycles[index]) boundary_cycles[index] = 0;
    for (int term = 0; term < TERMS; term++)
      for (int state = 0; state < STATES; state++) state_cycles[term][state] = 0;
    foreach (state_entries[state]) state_entries[state] = 0;
  endtask

  task automatic write_frame(input longint unsigned timer);
    $fwrite(log_file, "frame %0d cycles %0d timer %0d\n", frame_number, cycles, timer);
    for (int term = 0; term < TERMS; term++)
      $fwrite(log_file, "term %0d %s %0d\n", frame_number, term_name[term], term_cycles[term]);
    for (int index = 0; index < boundary_index; index++)
      $fwrite(log_file, "boundary %0d %0d %0d\n", frame_number, index, boundary_cycles[index]);
    for (int term = 0; term < TERMS; term++)
      for (int state = 0; state < STATES; state++)
        if (state_cycles[term][state] != 0)
          $fwrite(log_file, "tri %0d %s %s %0d\n", frame_number, term_name[term], state_name[state], state_cycles[term][state]);
    for (int state = 0; state < STATES; state++)
      if (state_entries[state] != 0)
        $fwrite(log_file, "entries %0d %s %0d\n", frame_number, state_name[state], state_entries[state]);
    $fwrite(log_file, "conflicts %0d calibration %0d fetch %0d\n", frame_number, cal_conflicts, fetch_conflicts);
    $fwrite(log_file, "end %0d\n", frame_number);
    $fflush(log_file);
  endtask

  // sampled at the falling edge, so that each sample is the cycle that ends at the next rising edge
  always @(negedge bench.clk) begin
    int term;
    int state;
    if (bench.rst_n !== 1'b1) begin
      open = 0;
    end else begin
      // frame_done follows the trailer edge by one cycle, so this cycle is not part of the frame
      if (open && bench.dut.u_out.frame_done === 1'b1) begin
        write_frame(longint'(bench.dut.u_ctrl.frame_timer));
        open = 0;
      end

      if (bench.dut.u_ctrl.start === 1'b1) begin
        if (open) $fwrite(log_file, "restart %0d %0d\n", frame_number, cycles);
        clear_counts();
        open = 1;
        frame_number = int'(bench.dut.u_ctrl.frame_count);
      end

      if (open) begin
        if (bench.dut.u_line.issue_step === 1'b1) begin
          term = SEARCH;
          scanning = 1;
          resuming = 0;
        end else if (!scanning) begin
          term = START;
        end else if (ended) begin
          term = DRAIN;
        end else if (bench.dut.u_line.scan_active && bench.dut.u_line.scan_marker && bench.dut.u_line.scan_search_end) begin
          term = DRAIN;
          ended = 1;
        end else if (bench.dut.u_line.camera_end_issue || bench.dut.u_line.camera_wait || resuming) begin
          term = BOUNDARY;
          if (bench.dut.u_line.camera_end_issue) begin
            resuming = 1;
            boundary_index++;
          end
          boundary_cycles[boundary_index - 1]++;
        end else if (!bench.dut.u_line.scan_active && bench.dut.u_line.job_valid && !bench.dut.u_line.job_marker) begin
          term = BUBBLE;
        end else begin
          term = LINE_WAIT;
        end

        state = int'(bench.dut.u_tri.state);
        state_name[state] = bench.dut.u_tri.state.name();
        if (state != previous_state) state_entries[state]++;
        state_cycles[term][state]++;
        term_cycles[term]++;
        cycles++;
        if (bench.dut.u_tri.tri_cal_req && bench.dut.u_line.line_cal_req) cal_conflicts++;
        if (bench.dut.u_tri.tri_fetch_req && bench.dut.u_line.line_fetch_req) fetch_conflicts++;
      end
      previous_state = int'(bench.dut.u_tri.state);
    end
  end

endmodule
