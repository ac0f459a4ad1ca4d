--- a/rtl/part/shp_select_window.sv
+++ b/rtl/part/shp_select_window.sv
@@ -184,7 +184,7 @@
   logic [17:0] frame_time;
   logic [17:0] need_busy;
   logic [17:0] need_lead;
-  logic [17:0] need_done;
+  logic [18:0] need_done;
   logic        event_last;
 
   // Rooms are differences modulo 2^32 ns, negative when the close has passed
@@ -193,16 +193,22 @@
   assign frame_time = {1'b0, stage_length, 3'b000};
   assign need_busy  = frame_time + 18'd160;
   assign need_lead  = frame_time + lead_need;
-  assign need_done  = frame_time + done_need;
+  assign need_done  = {1'b0, frame_time} + {1'b0, done_need};
 
   function automatic logic covers(input logic [31:0] room, input logic [17:0] need);
     return ~room[31] & ((|room[30:18]) | (room[17:0] >= need));
   endfunction
 
+  // Two frames of 16,383 octets with the overhead need up to 262,668 ns,
+  // beyond 18 bits, so the judgement for a done takes a 19-bit need.
+  function automatic logic covers_done(input logic [31:0] room, input logic [18:0] need);
+    return ~room[31] & ((|room[30:19]) | (room[18:0] >= need));
+  endfunction
+
   // A busy-until time long past may have wrapped, and the lead term rules.
   assign refresh_slot      = stage_slot;
   assign refresh_fits      = stage_usable & covers(room_time, need_lead) & (busy_past | covers(room_busy, need_busy));
-  assign refresh_fits_done = stage_usable & covers(room_time, need_done);
+  assign refresh_fits_done = stage_usable & covers_done(room_time, need_done);
 
   // A judgement taken across a change of the port state is dropped.
   always_ff @(posedge clk or negedge rst_n) begin
