  int reset_sync = 1;
  int reset_delay = 500;
  logic [31:0] id_value = 0;

  // background traffic
  bit apb_traffic_on = 0;
  bit beat_traffic_on = 0;
  bit apb_traffic_done = 1;
  bit beat_traffic_done = 1;
  bit busy_seen = 0;
  int traffic_beats = 0;
  longint unsigned first_beat_cycle = 1;

  task automatic apb_traffic();
    bit completed;
    logic error;
    logic [31:0] data;
    bit status_next;
    apb_traffic_done = 0;
    status_next = 0;
    while (apb_traffic_on && rst_n === 1'b1 && presetn === 1'b1) begin
      apb_access(0, status_next ? STATUS : ID, 4'h0, 0, completed, error, data);
      if (completed && error && data !== 0) fail($sformatf("a read that ended in PSLVERR returned %h", data));
      if (completed && !error && !status_next && data !== id_value) fail($sformatf("ID reads %h during traffic", data));
      if (completed && !error && status_next && data[0]) busy_seen = 1;
      status_next = !status_next;
    end
    apb_traffic_done = 1;
  endtask

  // one beat every four cycles, so that a reset of 60 ns always holds one back
  task automatic beat_traffic();
    beat_traffic_done = 0;
    while (beat_traffic_on && traffic_beats < 400) begin
      send_beat(traffic_beats[2:0], {32'h0, 16'(4000 + 37 * traffic_beats), 16'(5000 + 53 * traffic_beats)});
      if (first_beat_cycle == 0) first_beat_cycle = cycle;
      traffic_beats++;
      end_beats();
      repeat (3) @(negedge clk);
    end
    beat_traffic_done = 1;
  endtask

  task automatic play_until_trigger();
    void'($value$plusargs("reset_sync=%d", reset_sync));
    void'($value$plusargs("reset_delay=%d", reset_delay));
    fork
      play();
    join_none
    wait (syncs_played >= reset_sync || player_done);
    if (syncs_played < reset_sync) fail($sformatf("the case ended before its sync number %0d", reset_sync));
    repeat (reset_delay) @(negedge clk);
    stop_request = 1;
    wait (player_done);
    stop_request = 0;
    @(negedge clk);
  endtask

  // the case again from the start, or the one named by +replay
  task automatic replay_case();
    string name;
    if ($value$plusargs("replay=%s", name)) load_case(name);
    restart_sink();
    syncs_played = 0;
    play();
    await_beats();
  endtask

  task automatic check_irq();
    logic [31:0] status;
    apb_read(IRQ_STATUS, status);
    if (status[4:0] == 0) note("IRQ_STATUS is clear after the case, so irq is seen only low");
    apb_write_expect(IRQ_ENABLE, 4'hF, 32'h1F, 0);
    repeat (8) @(negedge clk);
    if (irq !== (status[4:0] != 0)) fail($sformatf("irq is %b with IRQ_STATUS %h and every enable set", irq, status));
    apb_write_expect(IRQ_STATUS, 4'hF, status, 0);
    apb_read_expect(IRQ_STATUS, 0, 0, 1);
    repeat (8) @(negedge clk);
    if (irq !== 1'b0) fail("irq stays high after IRQ_STATUS was cleared");
    apb_write_expect(IRQ_ENABLE, 4'hF, 32'h0, 0);
  endtask

  // a reset of one or both domains while beats, transfers and a frame are running
  task automatic reset_mid_traffic(input bit core, input bit apb);
    longint unsigned rise_cycle;
    longint unsigned first_beat_cycles;
    int trailers_before;
    logic [31:0] data;
    load_case(case_name);
    initial_reset();
    apb_read(ID, id_value);
    play_until_trigger();
    busy_seen = 0;
    apb_traffic_on = 1;
    beat_traffic_on = 1;
    fork
      apb_traffic();
      beat_traffic();
    join_none
    for (int count = 0; count < 5000 && !busy_seen; count++) @(negedge clk);
    if (!busy_seen) fail("STATUS never showed BUSY, so no frame was running when the reset came");
    trailers_before = trailers;
    @(posedge apb_enable);
    #1.0;
    note($sformatf("%s asserted for %0.1f ns, as a transfer enters its access phase, with beats offered and a frame running",
                   reset_name(core, apb), RESET_NS));
    apb_traffic_on = 0;
    if (core) rst_n = 0;
    if (apb) presetn = 0;
    #(RESET_NS);
    first_beat_cycle = 0;
    rst_n = 1;
    presetn = 1;
    rise_cycle = cycle;
    if (core) core_reset_end();
    if (apb_locked) note("the transfer in flight at the reset has not ended yet");

    // first transfer, then first beat
    if (core) begin
      apb_write_expect(DIST_THRESHOLD, 4'hF, 32'h0000_A5C3, 0);
      apb_read_expect(DIST_THRESHOLD, 32'h0000_A5C3, 0, 1);
    end else apb_read_expect(ID, id_value, 0, 1);
    if (first_beat_cycle == 0) @(first_beat_cycle);
    first_beat_cycles = first_beat_cycle - rise_cycle;
    beat_traffic_on = 0;
    if (core) begin
      note($sformatf("first beat after the reset taken %0d cycles after its release", first_beat_cycles));
      if (first_beat_cycles > 8) fail($sformatf("cin_ready rose %0d cycles after the reset ended", first_beat_cycles));
    end
    wait (beat_traffic_done && apb_traffic_done);

    if (core) begin
      check_reset_values(DIST_THRESHOLD);
      apb_write_expect(DIST_THRESHOLD, 4'hF, 0, 0);
      if (irq !== 1'b0) fail("irq is high after a core reset");
      // a sync while disabled drops the traffic's beats from the write half
      send_sync();
      replay_case();
      check_irq();
    end else begin
      check_shadow();
      for (int count = 0; count < 2000; count++) begin
        apb_read(STATUS, data);
        if (!data[0]) break;
        repeat (200) @(negedge clk);
      end
      if (data[0]) fail("the frame running at the APB reset never ended");
      if (trailers == trailers_before) fail("the frame running at the APB reset sent no trailer");
      repeat (DRAIN_CYCLES) @(negedge clk);
      note($sformatf("the core kept running through the APB reset: %0d marker beats checked", expect_index));
    end
  endtask

  task automatic run_reset_core();
    reset_mid_traffic(1, 0);
  endtask

  task automatic run_reset_apb();
    reset_mid_traffic(0, 1);
  endtask

  task automatic run_reset_both();
    reset_mid_traffic(1, 1);
  endtask

  // a transfer that starts and ends within a core reset
  task automatic access_in_core_reset();
    apb_write_expect(DIST_THRESHOLD, 4'hF, 32'h0000_0777, 0);
    @(negedge pclk);
    rst_n = 0;
    repeat (2) @(negedge pclk);
    apb_write_expect(DIST_THRESHOLD, 4'hF, 32'h0000_0999, 1);
    apb_read_expect(DIST_THRESHOLD, 0, 1, 1);
    apb_write_expect(CAL_BASE, 4'hF, 32'h0000_1234, 1);
    apb_read_expect(CAL_BASE, 0, 1, 1);
    apb_read_expect(ID, 0, 1, 1);
    rst_n = 1;
    core_reset_end();
    apb_read_expect(DIST_THRESHOLD, 0, 0, 1);
  endtask

  // the apb side sees a core reset end at the second pclk edge after rst_n rises
  task automatic core_reset_end();
    repeat (2) @(posedge pclk);
  endtask

  // crossing points
  longint unsigned pclk_cycle = 0;
  int crossing_step = 1;

  always @(posedge pclk) pclk_cycle <= pclk_cycle + 1;

  function automatic bit near_pclk_edge();
    real phase;
    phase = $realtime - PCLK_HALF * $floor($realtime / PCLK_HALF);
    return phase < 1.0 || phase > PCLK_HALF - 1.0;
  endfunction

  // reset asserted at one point of a transfer: 0 register write, 1 register read, 2 calibration write.
  // point 0 lies 1 ns after the setup drive and point n in the nth clk cycle that begins after it,
  // and the indices count the rising edges of each clock from the setup drive to the reset
  task automatic crossing_point(input int kind, input bit core, input bit apb, input int point,
                                input int transfer_cycles, output string mark, output int clk_index,
                                output int pclk_index, output int clk_cycles);
    logic [11:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] rdata;
    logic [31:0] after;
    logic error;
    bit completed;
    bit first;
    bit last;
    longint unsigned setup_clk;
    longint unsigned setup_pclk;
    longint unsigned start_clk;
    string where;
    address = kind == 2 ? CAL_BASE + 12'h014 : DIST_THRESHOLD;
    old_value = kind == 2 ? 32'hA1B2_C3D4 : 32'h0000_1357;
    new_value = kind == 2 ? 32'h5E6F_7081 : 32'h0000_2468;
    apb_write_expect(address, 4'hF, old_value, 0);
    fork
      apb_access(kind != 1, address, 4'hF, new_value, completed, error, rdata);
      begin
        @(apb_setup);
        start_clk = cycle;
        repeat (transfer_cycles) @(posedge pclk);
        clk_cycles = int'(cycle - start_clk);
      end
      begin
        @(apb_setup);
        setup_clk = cycle;
        setup_pclk = pclk_cycle;
        if (point == 0) #1.0;
        else begin
          repeat (point) @(posedge clk);
          @(negedge clk);
          #1.0;
          // a reset beside a pclk edge would race the sample of apb_ready
          if (near_pclk_edge()) #2.0;
        end
        clk_index = int'(cycle - setup_clk);
        pclk_index = int'(pclk_cycle - setup_pclk);
        first = pclk_index == 0;
        last = apb_sel && apb_enable && apb_ready === 1'b1;
        if (core) rst_n = 0;
        if (apb) presetn = 0;
        #(RESET_NS);
        rst_n = 1;
        presetn = 1;
        if (core) core_reset_end();
      end
    join
    mark = completed ? (error ? "E" : "O") : "A";
    if (last) mark = {mark, "*"};
    where = $sformatf("point %0d (clk cycle %0d, pclk cycle %0d)", point, clk_index, pclk_index);

    // outcome of the transfer
    if (!apb && !completed) fail($sformatf("%s: the transfer got no response after a core reset", where));
    if (core && !apb && first && error !== 1'b1)
      fail($sformatf("%s: a transfer that began in a core reset ended OKAY", where));
    if (core && !apb && last && error !== 1'b0)
      fail($sformatf("%s: PSLVERR although apb_ready was already high", where));
    if (completed && kind == 1 && !error && rdata !== old_value)
      fail($sformatf("%s: read OKAY with %h, not the true data %h", where, rdata, old_value));
    if (completed && error && rdata !== 0) fail($sformatf("%s: PSLVERR with read data %h", where, rdata));
    if (apb && completed && error)
      fail($sformatf("%s: a transfer ended %s across an APB reset", where, outcome(error)));

    // effect, read by the first transfer after the reset
    if (core) begin
      if (kind == 2) apb_write_expect(address, 4'hF, old_value, 0);
      apb_read_expect(address, kind == 2 ? old_value : 0, 0, 1);
    end else if (kind == 1) apb_read_expect(address, old_value, 0, 1);
    else begin
      apb_read(address, after);
      if (after === new_value) mark = {mark, "n"};
      else if (after === old_value) mark = {mark, "o"};
      else fail($sformatf("%s: %03h reads %h, neither the old nor the new value", where, address, after));
      if (first && after !== old_value) fail($sformatf("%s: a write abandoned before its setup edge took effect", where));
      if (last && after !== new_value) fail($sformatf("%s: a write acknowledged before the APB reset was lost", where));
      if (completed && after !== new_value) fail($sformatf("%s: a completed write had no effect", where));
    end
    if (core) foreach (shadow[index]) shadow[index] = 0;
  endtask

  // every clk and pclk cycle of the transfer must hold one reset at least
  task automatic crossing_sweep(input int kind, input bit core, input bit apb);
    string marks;
    string mark;
    string missed;
    string kinds [3] = '{"register write", "register read", "calibration write"};
    logic [31:0] data;
    bit clk_hit [64];
    bit pclk_hit [16];
    int transfer_cycles;
    int clk_cycles;
    int clk_index;
    int pclk_index;
    int cycles;
    int clk_count;
    int pclk_count;
    int points;
    if (kind == 1) apb_read(DIST_THRESHOLD, data);
    else apb_write_expect(kind == 2 ? CAL_BASE + 12'h014 : DIST_THRESHOLD, 4'hF, 32'h0, 0);
    transfer_cycles = apb_access_cycles + 1;
    clk_cycles = 0;
    marks = "";
    points = 0;
    pclk_index = 0;
    while (pclk_index <= transfer_cycles && points < 64) begin
      crossing_point(kind, core, apb, points * crossing_step, transfer_cycles, mark, clk_index, pclk_index, cycles);
      if (clk_index < 64) clk_hit[clk_index] = 1;
      if (pclk_index < 16) pclk_hit[pclk_index] = 1;
      if (cycles > clk_cycles) clk_cycles = cycles;
      marks = {marks, " ", mark};
      points++;
    end

    // clk cycles 1 to clk_cycles begin after the setup drive, and pclk cycles run from the setup
    // phase (0) to the completing edge
    missed = "";
    clk_count = 0;
    pclk_count = 0;
    for (int index = 1; index <= clk_cycles; index++)
      if (clk_hit[index]) clk_count++;
      else missed = {missed, $sformatf(" clk %0d", index)};
    for (int index = 0; index < transfer_cycles; index++)
      if (pclk_hit[index]) pclk_count++;
      else missed = {missed, $sformatf(" pclk %0d", index)};
    note($sformatf("%s during a %s of %0d pclk cycles, %0d points: reset in %0d of %0d clk and %0d of %0d pclk cycles:%s",
                   reset_name(core, apb), kinds[kind], transfer_cycles, points, clk_count, clk_cycles, pclk_count,
                   transfer_cycles, marks));
    if (missed != "") fail($sformatf("%s during a %s: no reset in cycles%s", reset_name(core, apb), kinds[kind], missed));
  endtask

  task automatic run_reset_crossing();
    void'($value$plusargs("crossing_step=%d", crossing_step));
    load_case(case_name);
    initial_reset();
    apb_read(ID, id_value);
    access_in_core_reset();
    for (int kind = 0; kind < 3; kind++) begin
      crossing_sweep(kind, 1, 0);
      crossing_sweep(kind, 0, 1);
      crossing_sweep(kind, 1, 1);
    end
    note("outcome marks: O OKAY, E PSLVERR, A abandoned, * apb_ready was already high, n new value, o old value");

    // both resets at their minimum length, then the case from a clean start
    @(negedge pclk);
    rst_n = 0;
    presetn = 0;
    #(RESET_NS);
    rst_n = 1;
    presetn = 1;
    check_reset_values(12'hFFF);
    replay_case();
  endtask
