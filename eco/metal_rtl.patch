diff -ruN a/rtl/fred_regs.sv b/rtl/fred_regs.sv
--- a/rtl/fred_regs.sv
+++ b/rtl/fred_regs.sv
@@ -165,6 +165,7 @@
   logic [DESTS-1:0]   queue_empty_q;
   logic [DESTS-1:0]   board_empty_q;
   logic               ticket_empty_q;
+  logic               credit_error_q;
   logic [31:0]        status_value;
 
   always_ff @(posedge clk) begin
@@ -179,7 +180,7 @@
   end
 
   assign idle         = ~enable_q & (&ingress_empty_q) & (&queue_empty_q) & (&board_empty_q) & ticket_empty_q;
-  assign status_value = {15'd0, idle, 3'd0, ticket_empty_q, board_empty_q, queue_empty_q, ingress_empty_q};
+  assign status_value = {14'd0, credit_error_q, idle, 3'd0, ticket_empty_q, board_empty_q, queue_empty_q, ingress_empty_q};
 
   // --------------------------------------------------------------------------
   // Interleave table
@@ -214,8 +215,9 @@
   // Event counters
   // --------------------------------------------------------------------------
 
-  logic        event_in    [COUNTER_SLOTS];
-  logic [31:0] count_value [COUNTER_SLOTS];
+  logic        event_in      [COUNTER_SLOTS];
+  logic        event_counted [COUNTER_SLOTS];
+  logic [31:0] count_value   [COUNTER_SLOTS];
 
   for (genvar dest = 0; dest < DESTS; dest++) begin : g_dest_events
     assign event_in[4*dest+0] = quad_sent[dest];
@@ -268,9 +270,35 @@
         end
       end
 
-      assign count_value[index] = count_q;
+      assign count_value[index]   = count_q;
+      assign event_counted[index] = event_q;
     end else begin : g_hole
-      assign count_value[index] = '0;
+      assign count_value[index]   = '0;
+      assign event_counted[index] = 1'b0;
+    end
+  end
+
+  // --------------------------------------------------------------------------
+  // Credit error flag
+  // --------------------------------------------------------------------------
+
+  // Set from the registered events rather than from credit_error, so that the
+  // flag changes at the edge at which CREDIT_ERRORS_d counts and loses the
+  // same events to CLEAR.
+  logic credit_error_seen;
+
+  always_comb begin
+    credit_error_seen = 1'b0;
+    for (int dest = 0; dest < DESTS; dest++) begin
+      credit_error_seen |= event_counted[24 + dest];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset | clear) begin
+      credit_error_q <= 1'b0;
+    end else begin
+      credit_error_q <= credit_error_q | credit_error_seen;
     end
   end
 
