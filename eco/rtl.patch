diff -ruN a/rtl/mre.sv b/rtl/mre.sv
--- a/rtl/mre.sv
+++ b/rtl/mre.sv
@@ -59,6 +59,7 @@
   logic [63:0] frame_counts;
   logic [31:0] frame_number;
   logic [31:0] frame_count;
+  logic [23:0] frame_cycles;
   logic        frame_done;
 
   // bank port a
@@ -244,6 +245,7 @@
     .frame_counts   (frame_counts),
     .frame_number   (frame_number),
     .frame_count    (frame_count),
+    .frame_cycles   (frame_cycles),
     .evt_overrun    (evt_overrun)
   );
 
@@ -587,6 +589,7 @@
     .busy              (busy),
     .wr_half           (wr_half),
     .frame_count       (frame_count),
+    .frame_cycles      (frame_cycles),
     .frame_done        (frame_done),
     .evt_overrun       (evt_overrun),
     .evt_beat_drop     (evt_beat_drop),
diff -ruN a/rtl/mre_apb_core.sv b/rtl/mre_apb_core.sv
--- a/rtl/mre_apb_core.sv
+++ b/rtl/mre_apb_core.sv
@@ -22,6 +22,7 @@
   input  logic        busy,
   input  logic        wr_half,
   input  logic [31:0] frame_count,
+  input  logic [23:0] frame_cycles,
   input  logic        frame_done,
   input  logic        evt_overrun,
   input  logic        evt_beat_drop,
@@ -45,7 +46,7 @@
   output logic        irq
 );
 
-  localparam logic [31:0] ID = {24'h4D5201, 8'(LANES)};
+  localparam logic [31:0] ID = {24'h4D5202, 8'(LANES)};
 
   logic        req_sync;
   logic        req_held;
@@ -165,6 +166,7 @@
       9'h15: read_data = {16'd0, overruns};
       9'h16: read_data = {16'd0, untracked};
       9'h17: read_data = ID;
+      9'h18: read_data = {8'd0, frame_cycles};
       default: read_data = 32'd0;
     endcase
   end
diff -ruN a/rtl/mre_ctrl.sv b/rtl/mre_ctrl.sv
--- a/rtl/mre_ctrl.sv
+++ b/rtl/mre_ctrl.sv
@@ -14,6 +14,7 @@
   output logic [63:0] frame_counts,
   output logic [31:0] frame_number,
   output logic [31:0] frame_count,
+  output logic [23:0] frame_cycles,
   output logic        evt_overrun
 );
 
@@ -21,6 +22,7 @@
   logic sync_previous;
   logic running;
   logic start;
+  logic [23:0] frame_timer;
 
   // sync event at the pin register
   assign sync_event = sync_pin & ~sync_previous;
@@ -59,4 +61,23 @@
     end
   end
 
+  // frame time
+  // The timer reads 1 one edge after the sync event and counts while busy, so frame_done, a
+  // cycle after the trailer beat, finds the edges from the sync event to the trailer beat.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      frame_timer <= 24'd0;
+      frame_cycles <= 24'd0;
+    end else begin
+      if (start) begin
+        frame_timer <= 24'd1;
+      end else if (busy && frame_timer != 24'hFFFFFF) begin
+        frame_timer <= frame_timer + 24'd1;
+      end
+      if (frame_done) begin
+        frame_cycles <= frame_timer;
+      end
+    end
+  end
+
 endmodule
