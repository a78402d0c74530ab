--- a/design.json
+++ b/design.json
@@ -79,7 +79,8 @@
       "+test=reset_core +case=workload +replay=review",
       "+test=reset_apb +case=workload",
       "+test=reset_both +case=workload +replay=review +verilator+rand+reset+2",
-      "+test=reset_crossing +case=review"
+      "+test=reset_crossing +case=review",
+      "+test=frame_time"
     ]
   },
   "spec": "doc/specification.rst",
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -56,6 +56,10 @@
 
     def read(self, address, check=True):
         value, error, certain = self.engine.apb_read(address)
+        # the testbench checks a frame time against its own count
+        if (address & 0xFFC) == model.FRAME_CYCLES and check and not certain:
+            self.operations.append(encode(model.OP_APB_READ, 0x20, address, 0))
+            return None
         if check and not certain:
             raise model.ModelError("%s: read 0x%03x has no certain value" % (self.name, address))
         arg0 = (0x80 if error else 0) | (0 if check else 0x40)
@@ -307,6 +311,7 @@
         if index + 1 < 3:
             send_frame(case, scenes.centroid_lists(frames[index + 1]))
         case.wait()
+        case.read(model.FRAME_CYCLES)
         FIGURES.frame(case, "load %d" % index, truth(11, positions[index]), frames[index])
         case.idle(4)
 
@@ -539,6 +544,7 @@
     case.wait()
     FIGURES.frame(case, "overrun running", truth(21, positions), observed)
     case.read(model.OVERRUNS)
+    case.read(model.FRAME_CYCLES)
     case.sync()
     case.wait()
     FIGURES.frame(case, "after overrun", truth(21, next_positions), next_observed)
@@ -547,6 +553,7 @@
     for _ in range(CONFIG.miss_limit + 1):
         case.sync()
         case.wait()
+    case.read(model.FRAME_CYCLES)
     FIGURES.frame(case, "empty")
     observed, positions = scene_frame(scene)
     send_frame(case, scenes.centroid_lists(observed))
@@ -562,6 +569,7 @@
     send_frame(case, pair_markers(24, 40))
     case.sync()
     case.wait()
+    case.read(model.FRAME_CYCLES)
     FIGURES.frame(case, "track table full")
     for address in (model.FRAME_COUNT, model.BEAT_DROPS, model.GROUP_DROPS, model.TRI_DROPS,
                     model.OVERRUNS, model.UNTRACKED, model.IRQ_STATUS):
@@ -595,12 +603,12 @@
 
 def apb(cal):
     case = Case("apb")
-    registers = [address for address in range(0, 0x60, 4)]
+    registers = [address for address in range(0, 0x64, 4)]
 
     # reset values and unmapped addresses
     for address in registers:
         case.read(address)
-    for address in (0x060, 0x400, 0x7FC):
+    for address in (0x064, 0x400, 0x7FC):
         case.read(address)
         case.write(address, 0xFFFFFFFF)
         case.read(address)
@@ -666,6 +674,7 @@
     case.read(model.CAL_BASE + 4 * 400)
     case.read(model.CAL_BASE + 4 * 9)
     case.wait()
+    case.read(model.FRAME_CYCLES)
     FIGURES.frame(case, "enable cleared", truth(31, positions), observed)
     case.read(model.STATUS)
     case.read(model.CAL_BASE + 4 * 400)
@@ -696,7 +705,7 @@
     case.wait()
     FIGURES.frame(case, "overrun", truth(31, positions), observed)
     for address in (model.IRQ_STATUS, model.OVERRUNS, model.FRAME_COUNT, model.BEAT_DROPS,
-                    model.STATUS, model.ID):
+                    model.STATUS, model.ID, model.FRAME_CYCLES + 3):
         case.read(address)
     case.write(model.IRQ_ENABLE, 0x02)
     case.write(model.IRQ_STATUS, 0x02)
@@ -722,6 +731,7 @@
             case.idle(30000)
             case.ready(0)
         case.wait()
+        case.read(model.FRAME_CYCLES)
         FIGURES.frame(case, "ready low %d%%" % percent, truth(41, positions), observed)
         observed, positions = next_observed, next_positions
     for address in (model.FRAME_COUNT, model.IRQ_STATUS, model.OVERRUNS):
--- a/model/mre_model.py
+++ b/model/mre_model.py
@@ -37,8 +37,11 @@
 OVERRUNS = 0x054
 UNTRACKED = 0x058
 ID = 0x05C
+FRAME_CYCLES = 0x060
 CAL_BASE = 0x800
 
+ID_VALUE = 0x4D5202
+
 WRITABLE_MASKS = {
     CTRL: 0x1,
     IRQ_ENABLE: 0x1F,
@@ -646,7 +649,7 @@
         if address in COUNTER_ADDRESSES:
             return self.counters[address]
         if address == ID:
-            return (0x4D5201 << 8) | self.lanes
+            return (ID_VALUE << 8) | self.lanes
         return 0
 
     # apb
@@ -695,6 +698,9 @@
         certain = True
         if self.busy and address in (IRQ_STATUS, GROUP_DROPS, TRI_DROPS, UNTRACKED):
             certain = False
+        # the model keeps no cycle count, so FRAME_CYCLES is known only while it holds its reset value
+        if address == FRAME_CYCLES and self.frames:
+            certain = False
         return self.register_value(address), False, certain
 
     # centroid input and frame control
@@ -779,6 +785,10 @@
                 value, error, certain = self.apb_read(arg1 & 0xFFF)
                 if error != bool(arg0 & 0x80):
                     raise ModelError("read 0x%03x response differs" % (arg1 & 0xFFF))
+                if arg0 & 0x20:
+                    if (arg1 & 0xFFC) != FRAME_CYCLES or error:
+                        raise ModelError("read 0x%03x cannot take the frame time" % (arg1 & 0xFFF))
+                    continue
                 checked = not (arg0 & 0x40)
                 if checked and not certain:
                     raise ModelError("read 0x%03x checked while uncertain" % (arg1 & 0xFFF))
@@ -967,7 +977,10 @@
     engine.wait_trailers(1)
     assert not engine.busy and engine.apb_read(IRQ_STATUS)[0] == 1
     assert engine.apb_read(FRAME_COUNT)[0] == 1
-    assert engine.apb_read(ID + 1)[0] == 0x4D520100 | LANES
+    assert engine.apb_read(ID + 1)[0] == 0x4D520200 | LANES
+    assert engine.apb_read(FRAME_CYCLES)[1:] == (False, False)
+    assert Engine().apb_read(FRAME_CYCLES + 3) == (0, False, True)
+    assert engine.apb_write(FRAME_CYCLES, 0xF, 0xFFFFFFFF) is False
 
     # a saturated counter still sets its status bit
     engine.counters[BEAT_DROPS] = 0xFFFE
--- a/tb/mre_tb.sv
+++ b/tb/mre_tb.sv
@@ -15,8 +15,13 @@
   localparam logic [11:0] IRQ_STATUS = 12'h008;
   localparam logic [11:0] IRQ_ENABLE = 12'h00C;
   localparam logic [11:0] DIST_THRESHOLD = 12'h010;
+  localparam logic [11:0] FRAME_COUNT = 12'h044;
+  localparam logic [11:0] OVERRUNS = 12'h054;
   localparam logic [11:0] ID = 12'h05C;
+  localparam logic [11:0] FRAME_CYCLES = 12'h060;
   localparam logic [11:0] CAL_BASE = 12'h800;
+  localparam logic [23:0] ID_BITS = 24'h4D5202;
+  localparam int FRAME_CYCLES_MAX = 24'hFFFFFF;
 
   localparam logic [7:0] OP_END = 8'h00;
   localparam logic [7:0] OP_APB_WRITE = 8'h01;
@@ -166,6 +171,12 @@
   endfunction
 
   // frame timing
+  // frame_times holds what FRAME_CYCLES should read after each completed frame, from 0 after a core
+  // reset on, and -1 for a frame whose start the bench did not see
+  int frame_times [$] = '{0};
+  longint unsigned trailer_edge = 0;
+  bit sync_level = 0;
+
   function automatic void note_sync();
     if (enabled && outstanding == 0) begin
       frame_start[next_frame_number] = cycle + 1;
@@ -176,15 +187,36 @@
 
   function automatic void note_trailer(input logic [31:0] frame_number);
     longint unsigned cycles;
+    trailer_edge = cycle + 1;
     if (outstanding > 0) outstanding--;
     if (frame_start.exists(frame_number)) begin
       cycles = cycle + 1 - frame_start[frame_number];
       frames_measured++;
       if (cycles > worst_frame) worst_frame = cycles;
       frame_start.delete(frame_number);
-    end
+      frame_times.push_back(cycles > FRAME_CYCLES_MAX ? FRAME_CYCLES_MAX : int'(cycles));
+    end else frame_times.push_back(-1);
   endfunction
 
+  // sync events and trailer transfers at each rising clk edge. The outputs are taken at the falling
+  // edge before it, and the inputs, which change only at falling edges, at the edge itself. A trailer
+  // goes first, so that a sync event at its edge starts the next frame
+  bit trailer_offered = 0;
+  logic [31:0] offered_number = 0;
+
+  always @(negedge clk) begin
+    trailer_offered = mout_valid === 1'b1 && mout_last === 1'b1;
+    offered_number = mout_data[31:0];
+  end
+
+  always @(posedge clk) begin
+    if (rst_n === 1'b1) begin
+      if (trailer_offered && mout_ready === 1'b1) note_trailer(offered_number);
+      if (frame_sync === 1'b1 && !sync_level) note_sync();
+    end
+    sync_level = frame_sync === 1'b1;
+  end
+
   // a core reset clears what the bench knows of the core
   always @(negedge rst_n) begin
     foreach (shadow[index]) shadow[index] = 0;
@@ -192,6 +224,7 @@
     outstanding = 0;
     next_frame_number = 0;
     frame_start.delete();
+    frame_times = '{0};
   end
 
   // expected marker beats
@@ -236,6 +269,7 @@
 
   // marker sink
   int ready_percent = 0;
+  longint unsigned ready_from = 0;
   logic [31:0] ready_state = 32'h1234_5678;
   bit beat_held = 0;
   logic [64:0] held_beat = 0;
@@ -248,10 +282,7 @@
     else if (beat !== want)
       fail($sformatf("marker beat %0d mismatch: got %s, expected %s", expect_index, describe(beat), describe(want)));
     if (want !== SENTINEL) expect_index++;
-    if (beat[64] === 1'b1) begin
-      trailers++;
-      note_trailer(beat[31:0]);
-    end
+    if (beat[64] === 1'b1) trailers++;
     progress_cycle = cycle;
   endtask
 
@@ -268,7 +299,7 @@
         ready_state = ready_state ^ (ready_state << 13);
         ready_state = ready_state ^ (ready_state >> 17);
         ready_state = ready_state ^ (ready_state << 5);
-        mout_ready = (ready_state % 100) >= ready_percent;
+        mout_ready = (ready_state % 100) >= ready_percent && cycle + 1 >= ready_from;
         beat_held = 0;
         if (mout_valid === 1'b1) begin
           if (mout_ready) take_beat({mout_last, mout_data});
@@ -296,6 +327,7 @@
   bit presetn_fell = 0;
   event apb_setup;
   int apb_access_cycles = 0;
+  int setup_frames = 0;
 
   always @(negedge presetn) begin
     apb_sel = 0;
@@ -326,6 +358,7 @@
     apb_strb = write ? strobe : 4'h0;
     apb_wdata = write ? wdata : ~wdata;
     apb_prot = apb_prot + 3'd1;
+    setup_frames = frame_times.size();
     ->apb_setup;
     @(negedge pclk);
     if (!presetn_fell) apb_enable = 1;
@@ -386,6 +419,31 @@
     if (!completed || error) fail($sformatf("apb read %03h: got %s", address, completed ? outcome(error) : "no response"));
   endtask
 
+  // FRAME_CYCLES holds the time of the last frame completed before its read; a frame that completes
+  // during the transfer may give either value. age is 0 for the newest value and 1 for the one before
+  task automatic read_frame_cycles(input logic [11:0] address, output logic [31:0] data, output int age);
+    int first;
+    string allowed;
+    apb_read(address, data);
+    first = setup_frames - 1;
+    age = -1;
+    allowed = "";
+    for (int index = frame_times.size() - 1; index >= first && index >= 0; index--) begin
+      if (frame_times[index] < 0) fail("FRAME_CYCLES is read after a frame whose start the bench did not see");
+      else if (age < 0 && data === 32'(frame_times[index])) age = frame_times.size() - 1 - index;
+      allowed = {allowed, $sformatf(" %0d", frame_times[index])};
+    end
+    if (age < 0) fail($sformatf("FRAME_CYCLES reads %0d (%h), the bench measured%s", data, data, allowed));
+  endtask
+
+  task automatic check_frame_cycles(input logic [11:0] address);
+    logic [31:0] data;
+    int age;
+    read_frame_cycles(address, data, age);
+    if (age == 0) note($sformatf("FRAME_CYCLES reads %0d, the time of the last frame", data));
+    else if (age > 0) note($sformatf("FRAME_CYCLES reads %0d, the time of the frame before the last", data));
+  endtask
+
   // centroid source
   bit beat_aligned = 0;
   int beats_sent = 0;
@@ -415,7 +473,6 @@
     if (!beat_aligned) @(negedge clk);
     cin_valid = 0;
     frame_sync = 1;
-    note_sync();
     @(negedge clk);
     frame_sync = 0;
     @(negedge clk);
@@ -439,7 +496,9 @@
       end
       case (op[95:88])
         OP_APB_WRITE: apb_write_expect(op[75:64], op[83:80], op[31:0], op[87]);
-        OP_APB_READ: apb_read_expect(op[75:64], op[31:0], op[87], !op[86]);
+        OP_APB_READ:
+          if (op[85]) check_frame_cycles(op[75:64]);
+          else apb_read_expect(op[75:64], op[31:0], op[87], !op[86]);
         OP_BEAT: send_beat(op[82:80], op[63:0]);
         OP_SYNC: begin
           send_sync();
@@ -494,8 +553,9 @@
     logic [31:0] data;
     for (logic [11:0] address = 0; address <= 12'h058; address += 4)
       if (address != skip) apb_read_expect(address, address == STATUS ? 32'h2 : 32'h0, 0, 1);
+    apb_read_expect(FRAME_CYCLES, 32'h0, 0, 1);
     apb_read(ID, data);
-    if (data[31:8] !== 24'h4D5201 || data[7:0] < 2 || data[7:0] > 4) fail($sformatf("ID reads %h", data));
+    if (data[31:8] !== ID_BITS || data[7:0] < 2 || data[7:0] > 4) fail($sformatf("ID reads %h", data));
   endtask
 
   task automatic check_shadow();
@@ -504,6 +564,7 @@
   endtask
 
   `include "mre_tb_resets.svh"
+  `include "mre_tb_frame_time.svh"
 
   // run selection
   initial begin
@@ -525,6 +586,7 @@
       "reset_apb": run_reset_apb();
       "reset_both": run_reset_both();
       "reset_crossing": run_reset_crossing();
+      "frame_time": run_frame_time();
       default: begin
         load_case(case_name);
         initial_reset();
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -42,7 +42,8 @@
 01  APB_WRITE        write ``data[31:0]`` with strobes ``arg0[3:0]``; ``arg0[7]`` set means
                      PSLVERR is expected, clear means OKAY
 02  APB_READ         read and compare with ``data[31:0]``; ``arg0[7]`` set expects PSLVERR
-                     (data then 0); ``arg0[6]`` set means the data is not compared
+                     (data then 0); ``arg0[6]`` set means the data is not compared;
+                     ``arg0[5]`` set means the data is a frame time (see below)
 03  BEAT             one centroid beat, ``cin_camera = arg0[2:0]``, ``cin_data = data``
 04  SYNC             ``frame_sync`` high for one ``clk`` cycle, then low
 05  WAIT_TRAILERS    wait until at least ``data[31:0]`` trailer beats have arrived in the run
@@ -61,6 +62,14 @@
 of the start of a frame that holds many groups. Registers that the running frame changes
 (IRQ_STATUS, GROUP_DROPS, TRI_DROPS, UNTRACKED) are read only after its trailer.
 
+The model counts no cycles, so it knows FRAME_CYCLES only as its reset value, before the
+first frame of a case starts. A read after that has ``arg0[5]`` set and data 0, and the
+testbench compares the data with its own time of the last completed frame. That time runs
+from the rising edge of the sync event that started the frame to the edge at which its
+trailer beat was transferred, the same as the frame time of the ``workload`` run, and is
+limited to 0xFFFFFF. A core reset sets it to 0. When a trailer is transferred while the read
+is in flight, the time of that frame and the one before are both accepted.
+
 Scenes
 ------
 
@@ -139,7 +148,8 @@
 ==============  ===============================================================================
 workload        registers and every used calibration word written, six words read back, then
                 three frames of 128 centroids in each camera (150 markers), sent while the
-                previous frame is processed, and the counters read back
+                previous frame is processed, FRAME_CYCLES read after each frame, and the
+                counters read back
 review          one frame each: two markers on one camera-0 epipolar line in camera 2, seen by
                 cameras 0, 1 and 2, where both groups first take the wrong camera-2 view and
                 both markers leave from cameras 0 and 1; a reflection in camera 0 that meets a
@@ -156,15 +166,17 @@
                 beat bits set; an overrun; syncs right after a trailer; empty frames until the
                 tracks are freed; more than 256 groups; more than 256 live tracks; random
                 calibration and centroids that drive every operand (see below); counters and
-                IRQ_STATUS read back and cleared
-apb             reset values; unmapped and read-only addresses; addresses with bits 1..0 set;
+                IRQ_STATUS read back and cleared; FRAME_CYCLES read after the overrun, the
+                empty frames and the full track table
+apb             reset values; unmapped (0x064, 0x400, 0x7FC) and read-only addresses,
+                FRAME_CYCLES among them; addresses with bits 1..0 set;
                 every writable bit; partial strobes on registers and calibration words;
                 calibration refused while enabled and while a frame runs after ENABLE is
                 cleared, accepted once idle; W1C with strobes; a sync while disabled; overrun
-                status; ID
+                status; ID and FRAME_CYCLES after the frames
 backpressure    five loaded frames (80 markers) with ``mout_ready`` low in 50%, 50% and 90% of
                 the cycles, then low for at least 30,000 cycles and high after that, then always high,
-                each sent while the previous frame is processed
+                each sent while the previous frame is processed, FRAME_CYCLES read after each
 directed        claim order: two identical sources of camera a whose lines fall only in camera
                 b, which holds 32 to 128 centroids, for the pairs (0, 1), (2, 3) and (6, 7).
                 Row error: one marker in three views, one of them moved along u so that it
@@ -199,3 +211,45 @@
 
 The level of ``irq`` is not part of the vector format. The ``apb`` case writes IRQ_ENABLE and
 reads IRQ_STATUS, and the testbench checks the pin itself.
+
+Frame time run
+--------------
+
+The testbench run ``+test=frame_time`` uses no case file. It sets ENABLE without loading the
+calibration and sends empty frames, whose trailer the marker sink holds until a chosen
+``clk`` edge. Each read of FRAME_CYCLES is compared both with the testbench's frame time
+described above and with the time that the run itself set between the sync event and the
+release of the trailer.
+
+========================  ===========================================================================
+part                      check
+========================  ===========================================================================
+after reset               FRAME_CYCLES reads 0, and ID reads 0x4D5202 in bits 31..8
+held output               a read while the trailer is held returns the previous frame's time; after a
+                          hold of 3,000 cycles, and when read as soon as ``irq`` rises for
+                          FRAME_DONE, the frame's own time
+overruns                  two sync events while the trailer is held are counted as overruns, and the
+                          frame is still timed from the sync event that started it
+sync at the trailer edge  a sync event at the edge of the trailer transfer starts the next frame,
+                          which is timed from that edge, while the last frame's time is written
+read at the update        the trailer is released 2 to 16 edges after the setup of a read, once for
+                          a read of FRAME_CYCLES and once for one of IRQ_STATUS. Both must change
+                          from the new to the old value at the same offset, and both values must
+                          occur in the sweep
+``presetn`` in a frame    the first read after the reset returns the previous frame's time, and the
+                          running frame is timed across the reset
+``rst_n`` in a frame      the first access after the reset reads 0 from FRAME_CYCLES and
+                          FRAME_COUNT, no trailer follows, and the next frame is timed from its own
+                          sync event
+========================  ===========================================================================
+
+Every read of the sweep starts at a ``pclk`` edge with the same ``clk`` phase, chosen away from
+the ``clk`` edges, so that each request reaches the core at the same ``clk`` edge after its
+setup. The offset at which the values change then marks the read taken at the updating edge,
+which returns the previous value, and the one before it marks the read taken one edge later.
+
+``+saturation`` adds two frames held for 2^24 - 2 and 2^24 + 1,000 cycles, which must read
+0xFFFFFE and 0xFFFFFF. They take about four minutes in Verilator (two in the four-state
+simulator), far beyond the 40 seconds that the sign-off allows for all runs together, so the
+run of ``design.json`` leaves them out and they are run by hand with
+``+test=frame_time +saturation``.
--- /dev/null
+++ b/tb/mre_tb_frame_time.svh
@@ -0,0 +1,313 @@
+  localparam longint unsigned HOLD = 64'hFFFF_FFFF_FFFF_FFFF;
+  localparam int OFFER_TIMEOUT = 5000;
+  localparam int SWEEP_FIRST = 2;
+  localparam int SWEEP_LAST = 16;
+
+  longint unsigned saturation_lengths [2] = '{64'd16777214, 64'd16778216};
+  int frames_started = 0;
+  longint unsigned sync_edge = 0;
+
+  // empty frames with a held trailer
+
+  function automatic void expect_trailer();
+    expected[expect_count] = {1'b1, 32'h0, 32'(frames_started)};
+    expect_count++;
+    expected[expect_count] = SENTINEL;
+    frames_started++;
+  endfunction
+
+  task automatic wait_offered();
+    int waited;
+    waited = 0;
+    while (!(mout_valid === 1'b1 && mout_last === 1'b1) && waited < OFFER_TIMEOUT) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (waited >= OFFER_TIMEOUT) fail($sformatf("no trailer offered %0d cycles after the sync event", OFFER_TIMEOUT));
+    progress_cycle = cycle;
+  endtask
+
+  // sync event at the next edge, then back once the trailer waits on the held output
+  task automatic start_held_frame();
+    ready_from = HOLD;
+    expect_trailer();
+    @(negedge clk);
+    beat_aligned = 1;
+    sync_edge = cycle + 1;
+    send_sync();
+    wait_offered();
+  endtask
+
+  task automatic wait_trailer(input int count);
+    while (frame_times.size() < count) @(negedge clk);
+    ready_from = HOLD;
+    progress_cycle = cycle;
+  endtask
+
+  // the trailer is transferred at clk edge edge_number
+  task automatic release_at(input longint unsigned edge_number);
+    int count;
+    count = frame_times.size() + 1;
+    ready_from = edge_number;
+    wait_trailer(count);
+    if (trailer_edge != edge_number) fail($sformatf("trailer taken at edge %0d, not %0d", trailer_edge, edge_number));
+  endtask
+
+  task automatic hold_cycles(input longint unsigned count);
+    longint unsigned step;
+    for (longint unsigned done = 0; done < count; done += step) begin
+      step = count - done < 100000 ? count - done : 100000;
+      repeat (step) @(negedge clk);
+      progress_cycle = cycle;
+    end
+  endtask
+
+  // a read that starts after the newest frame completed must return its time exactly
+  task automatic expect_frame_cycles(input string what, input longint unsigned want);
+    logic [31:0] data;
+    int age;
+    read_frame_cycles(FRAME_CYCLES, data, age);
+    if (age > 0) fail($sformatf("%s: FRAME_CYCLES reads %0d, the time of an older frame", what, data));
+    else if (age == 0 && data !== 32'(want)) fail($sformatf("%s: FRAME_CYCLES reads %0d, expected %0d", what, data, want));
+    else if (age == 0) note($sformatf("%s: FRAME_CYCLES reads %0d", what, data));
+  endtask
+
+  // back-pressure, interrupt, overruns and a sync event at the trailer edge
+  task automatic held_frames();
+    longint unsigned overrun_edge;
+    longint unsigned second_edge;
+    longint unsigned release_edge;
+    longint unsigned first_start;
+    longint unsigned first_time;
+
+    start_held_frame();
+    check_frame_cycles(FRAME_CYCLES);
+    hold_cycles(3000);
+    release_edge = cycle + 7;
+    release_at(release_edge);
+    expect_frame_cycles("output held for 3000 cycles", release_edge - sync_edge);
+
+    // software that takes the interrupt reads the new value
+    apb_write_expect(IRQ_ENABLE, 4'hF, 32'h1, 0);
+    apb_write_expect(IRQ_STATUS, 4'hF, 32'h1F, 0);
+    start_held_frame();
+    hold_cycles(200);
+    release_edge = cycle + 3;
+    release_at(release_edge);
+    for (int count = 0; count < 20 && irq !== 1'b1; count++) @(negedge clk);
+    if (irq !== 1'b1) fail("irq stays low after the trailer with FRAME_DONE enabled");
+    expect_frame_cycles("read once irq is high", release_edge - sync_edge);
+    apb_write_expect(IRQ_STATUS, 4'hF, 32'h1, 0);
+    apb_write_expect(IRQ_ENABLE, 4'hF, 32'h0, 0);
+
+    // two overruns while the trailer is held leave the count running
+    apb_read_expect(OVERRUNS, 32'h0, 0, 1);
+    start_held_frame();
+    hold_cycles(400);
+    overrun_edge = cycle + 1;
+    send_sync();
+    hold_cycles(300);
+    second_edge = cycle + 1;
+    send_sync();
+    hold_cycles(100);
+    release_edge = cycle + 5;
+    release_at(release_edge);
+    apb_read_expect(OVERRUNS, 32'h2, 0, 1);
+    note($sformatf("overruns %0d and %0d cycles into the frame", overrun_edge - sync_edge, second_edge - sync_edge));
+    expect_frame_cycles("two overruns in the frame", release_edge - sync_edge);
+
+    // a sync event at the trailer edge starts the next frame, whose trailer is held in turn
+    apb_read_expect(FRAME_COUNT, 32'(frames_started), 0, 1);
+    start_held_frame();
+    first_start = sync_edge;
+    hold_cycles(50);
+    release_edge = cycle + 10;
+    expect_trailer();
+    ready_from = release_edge;
+    while (cycle + 1 < release_edge) @(negedge clk);
+    frame_sync = 1;
+    sync_edge = release_edge;
+    @(posedge clk);
+    ready_from = HOLD;
+    @(negedge clk);
+    frame_sync = 0;
+    if (trailer_edge != release_edge) fail($sformatf("trailer taken at edge %0d, not %0d", trailer_edge, release_edge));
+    first_time = release_edge - first_start;
+    wait_offered();
+    apb_read_expect(OVERRUNS, 32'h2, 0, 1);
+    apb_read_expect(FRAME_COUNT, 32'(frames_started), 0, 1);
+    expect_frame_cycles("frame whose trailer edge held the next sync event", first_time);
+    hold_cycles(20);
+    release_edge = cycle + 2;
+    release_at(release_edge);
+    expect_frame_cycles("frame started at the trailer edge", release_edge - sync_edge);
+  endtask
+
+  // read at the update
+
+  real aligned_phase = -1.0;
+
+  // smallest distance from a clk rise to the pclk rises of an access that starts at the next pclk fall
+  function automatic real phase_margin(input real phase);
+    real margin;
+    real offset;
+    margin = clk_period;
+    for (int index = 0; index < 6; index++) begin
+      offset = PCLK_HALF * (2 * index + 1) + phase;
+      offset = offset - clk_period * $floor(offset / clk_period);
+      if (offset < margin) margin = offset;
+      if (clk_period - offset < margin) margin = clk_period - offset;
+    end
+    return margin;
+  endfunction
+
+  realtime clk_rise_time = 0;
+
+  always @(posedge clk) clk_rise_time = $realtime;
+
+  // returns at a pclk fall where clk has the phase of the first fall chosen, so that every access
+  // started here reaches the core at the same clk edge after its setup
+  task automatic align_access();
+    real phase;
+    int tries;
+    tries = 0;
+    forever begin
+      @(negedge pclk);
+      phase = $realtime - clk_rise_time;
+      if (aligned_phase < 0.0 && phase_margin(phase) > 0.6) aligned_phase = phase;
+      if (aligned_phase >= 0.0 && phase > aligned_phase - 0.2 && phase < aligned_phase + 0.2) break;
+      tries++;
+      if (tries == 10000) begin
+        fail("found no pclk edge at the clk phase of the first aligned access");
+        break;
+      end
+    end
+  endtask
+
+  // the trailer of a held frame is transferred offset clk edges after the setup of a read of
+  // address; new_value is 1 for the value after the update, 0 for the one before, and -1 when the
+  // two frame times are equal
+  task automatic update_point(input logic [11:0] address, input int offset, output int new_value);
+    logic [31:0] data;
+    logic error;
+    bit completed;
+    int older;
+    int count;
+    if (address == IRQ_STATUS) apb_write_expect(IRQ_STATUS, 4'hF, 32'h1F, 0);
+    start_held_frame();
+    older = frame_times[$];
+    count = frame_times.size() + 1;
+    align_access();
+    fork
+      apb_access(0, address, 4'h0, 0, completed, error, data);
+      begin
+        @(apb_setup);
+        ready_from = cycle + offset;
+      end
+    join
+    wait_trailer(count);
+    new_value = -1;
+    if (!completed || error !== 1'b0) fail($sformatf("read of %03h at the update did not end OKAY", address));
+    else if (address == IRQ_STATUS) begin
+      if ($isunknown(data[0])) fail("FRAME_DONE reads unknown");
+      else new_value = data[0];
+    end else if (frame_times[$] == older) new_value = -1;
+    else if (data === 32'(frame_times[$])) new_value = 1;
+    else if (data === 32'(older)) new_value = 0;
+    else fail($sformatf("FRAME_CYCLES reads %0d at the update, neither %0d nor %0d", data, older, frame_times[$]));
+  endtask
+
+  // FRAME_CYCLES must change at the edge that sets FRAME_DONE, one edge after the trailer
+  task automatic update_sweep();
+    int value_new [SWEEP_LAST + 1];
+    int done_new [SWEEP_LAST + 1];
+    int first_old;
+    string marks;
+    first_old = -1;
+    marks = "";
+    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
+      value_new[offset] = -1;
+      for (int attempt = 0; attempt < 3 && value_new[offset] < 0; attempt++)
+        update_point(FRAME_CYCLES, offset, value_new[offset]);
+      if (value_new[offset] < 0) fail($sformatf("two frames of equal time at offset %0d", offset));
+      update_point(IRQ_STATUS, offset, done_new[offset]);
+      if (value_new[offset] != done_new[offset])
+        fail($sformatf("trailer %0d edges after the setup: FRAME_CYCLES gives the %s value, FRAME_DONE the %s one",
+                       offset, value_new[offset] ? "new" : "old", done_new[offset] ? "new" : "old"));
+      if (first_old < 0 && value_new[offset] == 0) first_old = offset;
+      if (first_old >= 0 && value_new[offset] == 1)
+        fail($sformatf("FRAME_CYCLES gives the new value with the trailer %0d edges after the setup, the old one at %0d",
+                       offset, first_old));
+      marks = {marks, value_new[offset] ? "n" : "o"};
+    end
+    if (first_old < 0) fail("every read of the sweep took the value after the update");
+    else if (first_old == SWEEP_FIRST) fail("no read of the sweep took the value after the update");
+    else note($sformatf("trailer %0d to %0d edges after the read's setup: %s (n new, o old); the read taken at the update has offset %0d, the one after it %0d",
+                        SWEEP_FIRST, SWEEP_LAST, marks, first_old, first_old - 1));
+  endtask
+
+  // a reset alone while a frame waits on its trailer, and the first access after it
+  task automatic reset_in_frame(input bit core);
+    longint unsigned release_edge;
+    int previous;
+    string what;
+    start_held_frame();
+    hold_cycles(500);
+    previous = frame_times[$];
+    @(negedge pclk);
+    #3.0;
+    note($sformatf("%s asserted for %0.1f ns while a frame waits on its trailer", reset_name(core, !core), RESET_NS));
+    if (core) rst_n = 0;
+    else presetn = 0;
+    #(RESET_NS);
+    rst_n = 1;
+    presetn = 1;
+    if (core) begin
+      // the frame in progress is lost
+      core_reset_end();
+      apb_read_expect(FRAME_CYCLES, 32'h0, 0, 1);
+      apb_read_expect(FRAME_COUNT, 32'h0, 0, 1);
+      expect_count--;
+      expected[expect_count] = SENTINEL;
+      frames_started = 0;
+      hold_cycles(200);
+      if (frame_times.size() != 1) fail("a trailer came after the core reset");
+      apb_write_expect(CTRL, 4'hF, 32'h1, 0);
+      start_held_frame();
+      what = "first frame after rst_n";
+    end else begin
+      expect_frame_cycles("first read after presetn", previous);
+      what = "frame across presetn";
+    end
+    hold_cycles(200);
+    release_edge = cycle + 4;
+    release_at(release_edge);
+    expect_frame_cycles(what, release_edge - sync_edge);
+  endtask
+
+  // one frame just short of saturation, one held past 2^24 cycles
+  task automatic saturation();
+    longint unsigned release_edge;
+    max_cycles = cycle + 64'd40000000;
+    foreach (saturation_lengths[index]) begin
+      start_held_frame();
+      release_edge = sync_edge + saturation_lengths[index];
+      hold_cycles(release_edge - cycle - 10);
+      release_at(release_edge);
+      expect_frame_cycles($sformatf("frame of %0d cycles", release_edge - sync_edge),
+                          saturation_lengths[index] < FRAME_CYCLES_MAX ? saturation_lengths[index] : FRAME_CYCLES_MAX);
+    end
+  endtask
+
+  task automatic run_frame_time();
+    expected[0] = SENTINEL;
+    initial_reset();
+    check_reset_values(12'hFFF);
+    apb_write_expect(CTRL, 4'hF, 32'h1, 0);
+    held_frames();
+    update_sweep();
+    reset_in_frame(0);
+    reset_in_frame(1);
+    if ($test$plusargs("saturation")) saturation();
+    await_beats();
+  endtask
