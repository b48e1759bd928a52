--- a/rtl/sabine_corr.sv
+++ b/rtl/sabine_corr.sv
@@ -195,6 +195,7 @@
   // SEQUENCER
   logic            enable;
   logic [15:0]     threshold;
+  logic [15:0]     hold_threshold;
   logic [7:0]      final_event;
   logic [7:0][5:0] final_zone;
   logic [7:0][1:0] final_quadrant;
@@ -516,6 +517,7 @@
     .scan_en            (scan_en),
     .enable             (enable),
     .threshold          (threshold),
+    .hold_threshold     (hold_threshold),
     .return_valid       (return_valid),
     .return_data        (return_data),
     .return_quadrant    (return_quadrant),
@@ -587,6 +589,7 @@
     .reg_rdata        (reg_rdata),
     .enable           (enable),
     .threshold        (threshold),
+    .hold_threshold   (hold_threshold),
     .bank_clear_done  (bank_clear_done),
     .next_zone        (next_zone),
     .frame_taken      (frame_taken),
--- a/rtl/top_peak_tracker.sv
+++ b/rtl/top_peak_tracker.sv
@@ -7,6 +7,7 @@
   input  logic             scan_en,
   input  logic             enable,
   input  logic [15:0]      threshold,
+  input  logic [15:0]      hold_threshold,
 
   // RETURN REGISTER
   input  logic             return_valid,
@@ -60,12 +61,14 @@
   logic                result_valid;
   logic [1:0]          result_quadrant;
   logic                detected;
+  logic                hold_detected;
 
   // QUEUE
   logic [5:0]          queue_zone [QUEUE_DEPTH];
   // Packed, since each entry's results are written by a process of their own
   logic [QUEUE_DEPTH-1:0][3:0][INDEX_BITS-1:0] queue_index;
   logic [QUEUE_DEPTH-1:0][3:0]                 queue_detected;
+  logic [QUEUE_DEPTH-1:0][3:0]                 queue_hold_detected;
   logic [3:0]          queue_done [QUEUE_DEPTH];
   logic                queue_cleared [QUEUE_DEPTH];
   logic [1:0]          write_pointer;
@@ -198,7 +201,9 @@
     best_index <= stage_index;
   end
 
+  // Both compares are kept, because the lock that picks one is read only at the release.
   assign detected = signed'({best_value[15], best_value}) >= signed'({1'b0, threshold});
+  assign hold_detected = signed'({best_value[15], best_value}) >= signed'({1'b0, hold_threshold});
 
   // RESULT QUEUE
   always_comb begin
@@ -277,6 +282,7 @@
         if (result_quadrant == 2'(q)) begin
           queue_index[e][q] <= best_index;
           queue_detected[e][q] <= detected;
+          queue_hold_detected[e][q] <= hold_detected;
         end
       end
     end
@@ -312,10 +318,11 @@
   end
 
   // MOVES OF THE HEAD ENTRY
-  // The two candidate moves of each record are registered at the first read
-  // and shifted down one quadrant a move, so a move only picks one by the
-  // lock state and adds.
+  // The two results and the two candidate moves of each record are
+  // registered at the first read and shifted down one quadrant a move, so a
+  // move only picks by the lock state and adds.
   logic [3:0]             head_found;
+  logic [3:0]             head_hold_found;
   logic signed [3:0][6:0] search_move;  // lock 0
   logic signed [3:0][6:0] track_move;   // locks 1 to 3
 
@@ -331,11 +338,13 @@
       for (int q = 0; q < 4; q++) begin
         automatic logic signed [6:0] offset = 7'(queue_index[head_pointer][q]) - 7'(TAPS / 2);
         head_found[q] <= queue_detected[head_pointer][q];
+        head_hold_found[q] <= queue_hold_detected[head_pointer][q];
         search_move[q] <= queue_detected[head_pointer][q] ? {offset[6:2], 2'b00} : 7'(TAPS);
-        track_move[q] <= queue_detected[head_pointer][q] ? offset : 7'd0;
+        track_move[q] <= offset;
       end
     end else begin
       head_found <= head_found >> 1;
+      head_hold_found <= head_hold_found >> 1;
       search_move <= search_move >> 7;
       track_move <= track_move >> 7;
     end
@@ -350,15 +359,16 @@
   );
 
   always_ff @(posedge entry_clk) begin
-    release_entry <= next_entry(read_entry, head_found[0], search_move[0], track_move[0]);
+    release_entry <= next_entry(read_entry, head_found[0], head_hold_found[0], search_move[0], track_move[0]);
   end
 
-  function automatic logic [12:0] next_entry(input logic [12:0] entry, input logic found, input logic signed [6:0] search, input logic signed [6:0] track);
+  function automatic logic [12:0] next_entry(input logic [12:0] entry, input logic found, input logic hold_found, input logic signed [6:0] search, input logic signed [6:0] track);
     logic signed [12:0] moved;
     logic [1:0]         lock;
     logic [1:0]         next_lock;
     lock = entry[12:11];
-    moved = 13'(entry[10:0]) + 13'((lock == 2'd0) ? search : track);
+    found = lock[1] ? hold_found : found;
+    moved = 13'(entry[10:0]) + ((lock == 2'd0) ? 13'(search) : (found ? 13'(track) : 13'sd0));
     if (lock == 2'd0) begin
       next_lock = found ? 2'd1 : 2'd0;
     end else if (found) begin
--- a/rtl/top_registers.sv
+++ b/rtl/top_registers.sv
@@ -17,6 +17,7 @@
   // CONTROL
   output logic             enable,
   output logic [15:0]      threshold,
+  output logic [15:0]      hold_threshold,
 
   // STATUS SOURCES
   input  logic             bank_clear_done,
@@ -43,6 +44,7 @@
   localparam logic [7:0] ADDR_LANE_ERR = 8'h03;
   localparam logic [7:0] ADDR_ZONE_SEL = 8'h04;
   localparam logic [7:0] ADDR_ZONE_DATA = 8'h05;
+  localparam logic [7:0] ADDR_HOLD_THRESHOLD = 8'h06;
 
   typedef enum logic [2:0] {
     IDLE,
@@ -141,6 +143,7 @@
       ADDR_THRESHOLD: local_rdata = {16'd0, threshold};
       ADDR_LANE_ERR: local_rdata = {24'd0, lane_errors};
       ADDR_ZONE_SEL: local_rdata = {24'd0, zone_select};
+      ADDR_HOLD_THRESHOLD: local_rdata = {16'd0, hold_threshold};
       default: local_rdata = 32'd0;
     endcase
   end
@@ -207,12 +210,14 @@
     if (!rst_n) begin
       enable <= 1'b0;
       threshold <= 16'd32;
+      hold_threshold <= 16'd32;
       zone_select <= 8'd0;
     end else begin
       case (addr)
         ADDR_CTRL: enable <= wdata[0];
         ADDR_THRESHOLD: threshold <= wdata[15:0];
         ADDR_ZONE_SEL: zone_select <= wdata[7:0];
+        ADDR_HOLD_THRESHOLD: hold_threshold <= wdata[15:0];
         default: begin
         end
       endcase
