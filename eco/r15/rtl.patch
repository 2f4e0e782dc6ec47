--- a/rtl/levee_rnk.sv
+++ b/rtl/levee_rnk.sv
@@ -205,6 +205,7 @@
   logic        ring_ack;
   logic [31:0] ring_rdata;
   logic        ring_error;
+  logic        ring_seen;
 
   lr_ring_stop u_ring (
     .clk        (clk_ring),
@@ -221,7 +222,8 @@
     .wdata      (ring_wdata),
     .ack        (ring_ack),
     .rdata      (ring_rdata),
-    .error      (ring_error)
+    .error      (ring_error),
+    .seen       (ring_seen)
   );
 
   // REGISTERS
@@ -245,6 +247,7 @@
     .ring_ack       (ring_ack),
     .ring_rdata     (ring_rdata),
     .ring_error     (ring_error),
+    .ring_seen      (ring_seen),
     .st_split       (st_split),
     .st_batch_done  (st_batch_done),
     .st_batch_start (st_batch_start),
--- a/rtl/lr_ingest.sv
+++ b/rtl/lr_ingest.sv
@@ -240,7 +240,9 @@
     end
   end
 
-  assign st_busy = batches_in_flight != 3'd0;
+  // The completion arrives one edge after the last score beat, so a batch
+  // whose last beat moved at the last edge is no longer counted.
+  assign st_busy = batches_in_flight != 3'(batch_done);
 
   // BATCH START
   // Taken from the beat register and a copy of batch_first, so that the
--- a/rtl/lr_regs.sv
+++ b/rtl/lr_regs.sv
@@ -15,6 +15,7 @@
   output logic        ring_ack,         // toggle
   output logic [31:0] ring_rdata,       // stable once the acknowledge has moved
   output logic        ring_error,
+  output logic        ring_seen,        // ring reset not yet followed
 
   // DATAPATH STATUS
   input  logic        st_split,
@@ -54,7 +55,6 @@
   logic       request_sync;
   logic       request_q;
   logic       ack_q;
-  logic       ring_seen;
   logic       ring_seen_sync;
   logic [2:0] rst_delay;
   logic       ignore;
--- a/rtl/lr_ring_stop.sv
+++ b/rtl/lr_ring_stop.sv
@@ -18,7 +18,8 @@
   output logic [31:0] wdata,
   input  logic        ack,             // toggle
   input  logic [31:0] rdata,
-  input  logic        error
+  input  logic        error,
+  input  logic        seen             // core's record of the ring reset
 );
 
   typedef enum logic [1:0] {
@@ -63,6 +64,30 @@
     ack_q <= ack_sync;
   end
 
+  // RING RESET RECORD
+  // An acknowledge that the core sends after a ring reset can still be on its
+  // way, and the core refuses requests until it has cleared its record of the
+  // reset. The core clears the record only once the acknowledge has settled,
+  // and the record passes as many flops as the acknowledge, so no request
+  // starts before both have arrived. The stop's own reset sets the three
+  // flops, so a reset pulse too short for the first flop to sample the record
+  // still holds the first request back.
+  logic seen_sync_q1;
+  logic seen_sync_q2;
+  logic seen_q;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      seen_sync_q1 <= 1'b1;
+      seen_sync_q2 <= 1'b1;
+      seen_q <= 1'b1;
+    end else begin
+      seen_sync_q1 <= seen;
+      seen_sync_q2 <= seen_sync_q1;
+      seen_q <= seen_sync_q2;
+    end
+  end
+
   // FRAME TRACKING
   frame_t      frame;
   logic        in_flight;
@@ -77,9 +102,10 @@
   logic        forward;
   logic        start_reply;
   logic        aligned;
+  logic        launch;
 
   assign busy = in_flight || parked || reply_pending;
-  assign aligned = request == ack_q;
+  assign aligned = (request == ack_q) && !seen_q;
 
   // A word is passed on when it starts a reply or a request for a later stop,
   // or is the second word of such a frame.
@@ -108,21 +134,27 @@
   end
 
   // REQUEST HOLD
-  // Loaded only while no request is open, so the core never sees it change.
-  logic take_first;
-  logic take_second;
+  // A request taken after a ring reset can wait while the core may still act
+  // on a toggle move from before the reset. The frame is therefore held apart
+  // and handed to the core only with the toggle move, so the core never sees
+  // the fields change under an open request.
+  logic        take_first;
+  logic        take_second;
+  logic [31:0] parked_wdata;
 
   assign take_first = in_valid && in_sof && !in_reply && (in_hop == 5'd0)
                    && !sending && !start_reply && !busy;
   assign take_second = in_valid && !in_sof && (frame == FRAME_TAKE) && !sending;
+  assign launch = (take_second || parked) && aligned;
 
   always_ff @(posedge clk) begin
-    if (take_first) begin
-      address <= in_address;
-      write <= in_write;
-    end
     if (take_second) begin
-      wdata <= in_data;
+      parked_wdata <= in_data;
+    end
+    if (launch) begin
+      address <= reply_address;
+      write <= reply_write;
+      wdata <= parked ? parked_wdata : in_data;
     end
   end
 
@@ -134,7 +166,7 @@
       parked <= 1'b0;
       reply_pending <= 1'b0;
     end else begin
-      if ((take_second || parked) && aligned) begin
+      if (launch) begin
         request <= !request;
         in_flight <= 1'b1;
         parked <= 1'b0;
