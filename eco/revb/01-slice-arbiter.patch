--- a/rtl/slice/vdi_slice_arbiter.sv
+++ b/rtl/slice/vdi_slice_arbiter.sv
@@ -4,13 +4,39 @@
   input  logic       rst_n,
   input  logic [3:0] drain_request,
   input  logic [3:0] increment_request,
-  output logic [3:0] drain_grant,
+  input  logic [3:0] drain_grant,
+  output logic       drain_go,
   output logic [3:0] increment_grant
 );
 
-  // A drain read always wins the bank's read port. The clock and reset are
-  // wired for a wait counter, so that the arbitration can change in metal.
-  assign drain_grant     = drain_request;
-  assign increment_grant = increment_request & ~drain_request;
+  // An increment wins the read port while the drain waits. Once every bank
+  // waits, the drain is decided in the first cycle without an increment, or
+  // after six cycles lost, and each bank takes its read port in the next cycle
+  // from its own state flops. A bank asks in its read cycle too, but a decision
+  // there changes nothing, because the bank's fence is already down.
+  logic       drain_ready;
+  logic       increments_waiting;
+  logic [2:0] drain_wait;                     // cycles lost since every bank waits
+
+  assign drain_ready        = &drain_request;
+  assign increments_waiting = |increment_request;
+  assign drain_go           = drain_ready & (~increments_waiting | (drain_wait[2] & drain_wait[1]));
+
+  // WAIT COUNTER
+  // These three flops are spares on an ungated leaf of clk. On a gated leaf the
+  // counter could stop while another bank holds the clock off, and the drain
+  // would then wait past its bound. The counter takes no reset, which saves a
+  // spare gate. Every bank clears its request at the first edge of a reset, so
+  // the counter is clear from the second. A count of 7 is reached only by a
+  // scan load and forces the decision as 6 does.
+  always_ff @(posedge clk) begin
+    if (drain_ready & increments_waiting) begin
+      drain_wait <= drain_wait + 3'd1;
+    end else begin
+      drain_wait <= 3'd0;
+    end
+  end
+
+  assign increment_grant = increment_request & ~drain_grant;
 
 endmodule
--- a/rtl/slice/vdi_slice_bank.sv
+++ b/rtl/slice/vdi_slice_bank.sv
@@ -16,7 +16,8 @@
   output logic         increment_request,
   output logic         drain_request,
   input  logic         increment_grant,
-  input  logic         drain_grant,
+  output logic         drain_grant,
+  input  logic         drain_go,
 
   // DRAIN
   input  logic         drain_start,
@@ -100,8 +101,10 @@
   assign increment_request = head_valid;
 
   // DRAIN FENCE
-  // The drain asks for the read port only once no input or queue entry holds its slot.
-  // Operations already past the queue are covered by forwarding.
+  // The drain waits for the read port only once no input or queue entry holds its slot.
+  // Operations already past the queue are covered by forwarding. The two flops step
+  // through idle (00), fenced (10), waiting (11) and read (01), as {drain_fenced,
+  // drain_request}, so that the grant is decoded from this bank's own flops.
   logic drain_fenced;
 
   always_ff @(posedge clk) begin
@@ -115,11 +118,13 @@
       drain_fenced  <= 1'b0;
       drain_request <= 1'b0;
     end else begin
-      drain_fenced  <= drain_start | (drain_fenced & drain_slot_queued);
+      drain_fenced  <= drain_start | (drain_fenced & ~(drain_request & drain_go));
       drain_request <= (drain_fenced & ~drain_slot_queued) | (drain_request & ~drain_grant);
     end
   end
 
+  assign drain_grant = drain_request & ~drain_fenced;
+
   // BANK READ (CYCLE 9)
   logic                 read_enable;
   logic [6:0]           read_addr;
--- a/rtl/slice/vdi_slice.sv
+++ b/rtl/slice/vdi_slice.sv
@@ -152,6 +152,7 @@
   logic [3:0] drain_request;
   logic [3:0] increment_grant;
   logic [3:0] drain_grant;
+  logic       drain_go;
 
   vdi_slice_bank #(
     .BANK       (0),
@@ -167,6 +168,7 @@
     .drain_request    (drain_request[0]),
     .increment_grant  (increment_grant[0]),
     .drain_grant      (drain_grant[0]),
+    .drain_go         (drain_go),
     .drain_start      (drain_start),
     .drain_slot_in    (drn_slot),
     .drain_capture    (drain_capture[0]),
@@ -189,6 +191,7 @@
     .drain_request    (drain_request[1]),
     .increment_grant  (increment_grant[1]),
     .drain_grant      (drain_grant[1]),
+    .drain_go         (drain_go),
     .drain_start      (drain_start),
     .drain_slot_in    (drn_slot),
     .drain_capture    (drain_capture[1]),
@@ -211,6 +214,7 @@
     .drain_request    (drain_request[2]),
     .increment_grant  (increment_grant[2]),
     .drain_grant      (drain_grant[2]),
+    .drain_go         (drain_go),
     .drain_start      (drain_start),
     .drain_slot_in    (drn_slot),
     .drain_capture    (drain_capture[2]),
@@ -233,6 +237,7 @@
     .drain_request    (drain_request[3]),
     .increment_grant  (increment_grant[3]),
     .drain_grant      (drain_grant[3]),
+    .drain_go         (drain_go),
     .drain_start      (drain_start),
     .drain_slot_in    (drn_slot),
     .drain_capture    (drain_capture[3]),
@@ -248,6 +253,7 @@
     .drain_request    (drain_request),
     .increment_request(increment_request),
     .drain_grant      (drain_grant),
+    .drain_go         (drain_go),
     .increment_grant  (increment_grant)
   );
 
