diff --git a/rtl/cfm_lane_front.sv b/rtl/cfm_lane_front.sv
index ef3834f..10f1550 100644
--- a/rtl/cfm_lane_front.sv
+++ b/rtl/cfm_lane_front.sv
@@ -37,6 +37,7 @@ module cfm_lane_front
   // Input register (E0)
   // ---------------------------------------------------------------------------
   logic        accept;
+  logic        ready_q;
   logic        e0_valid;
   logic [9:0]  e0_handle;
   logic [1:0]  e0_class;
@@ -47,7 +48,9 @@ module cfm_lane_front
   logic [16:0] e0_lm;
   logic [7:0]  e0_tag;
 
-  assign accept = req_valid && req_ready;
+  // The unit's own logic reads the ready register, never the gated output,
+  // so the asynchronous pin reaches no register here (see Ready below).
+  assign accept = req_valid && ready_q;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -60,7 +63,7 @@ module cfm_lane_front
   // Data follows ready alone, so the valid input reaches only e0_valid and
   // the ready register.
   always_ff @(posedge clk) begin
-    if (req_ready) begin
+    if (ready_q) begin
       e0_handle <= req_data[D_HANDLE +: 10];
       e0_class  <= req_data[D_CLASS +: 2];
       e0_level  <= req_data[D_LEVEL +: 3];
@@ -441,7 +444,6 @@ module cfm_lane_front
   logic                room_after_accept;
   logic                room_without_accept;
   logic                ready_next;
-  logic                ready_q;
   logic                drained_q;
 
   assign in_flight = FLIGHT_W'(slot_valid_q[0]) + FLIGHT_W'(slot_valid_q[1]) + FLIGHT_W'(fifo_count) + FLIGHT_W'(e0_valid) + FLIGHT_W'(e1_valid) + FLIGHT_W'(e2_valid);
@@ -454,8 +456,12 @@ module cfm_lane_front
   end
 
   // The synchronous reset reaches this unit several edges after the pin
-  // falls, so the pin itself holds ready low until then. The register is
-  // 0 long before the pin is released (minimum reset length).
+  // falls, so the pin itself holds the ready output low until then. The
+  // register is 0 long before the pin is released (minimum reset length).
+  // Only the output is gated: between the pin's fall and the synchronous
+  // reset the register may still take a request that the sender has not
+  // seen taken, and that request is cleared in E0 to E2 by the synchronous
+  // reset before it reaches the head registers, so no response leaves for it.
   assign req_ready = ready_q & arst_n;
 
   // E0 and E1 are empty and no transfer can start at this edge.
