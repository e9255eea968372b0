diff -ruN a/rtl/marimba_stc.sv b/rtl/marimba_stc.sv
--- a/rtl/marimba_stc.sv	2026-12-26 08:27:47.059929576 +0000
+++ b/rtl/marimba_stc.sv	2026-12-26 08:28:50.796513041 +0000
@@ -157,6 +157,7 @@
   logic [NUM_BANKS-1:0]      record_hold;
   logic [NUM_BANKS-1:0]      response_hold;
   logic [NUM_BANKS-1:0]      head_read_clear;
+  logic [NUM_BANKS-1:0]      out_read_clear;
   logic [NUM_BANKS-1:0]      rc_arrive;
   logic [1:0]                spill_queue_write_ptr [NUM_BANKS];
   logic [1:0]                spill_queue_read_ptr [NUM_BANKS];
@@ -180,9 +181,7 @@
     .spill_bank(spill_data[WORD_BITS+2:WORD_BITS]),
     .spill_ready(spill_ready),
     .head_read_clear(head_read_clear),
-    .resp_credit(resp_credit),
-    .resp_valid(resp_valid),
-    .resp_read_clear(resp_data[42]),
+    .out_read_clear(out_read_clear),
     .resp_ready(resp_ready),
     .record_hold(record_hold),
     .response_hold(response_hold)
@@ -202,7 +201,8 @@
     .resp_data(resp_data),
     .resp_ready(resp_ready),
     .response_hold(response_hold),
-    .head_read_clear(head_read_clear)
+    .head_read_clear(head_read_clear),
+    .out_read_clear(out_read_clear)
   );
 
   // SPILL
diff -ruN a/rtl/stc_pkg.sv b/rtl/stc_pkg.sv
--- a/rtl/stc_pkg.sv	2026-12-26 08:27:47.059619031 +0000
+++ b/rtl/stc_pkg.sv	2026-12-26 08:28:43.408022519 +0000
@@ -30,7 +30,7 @@
   localparam int INCREMENT_BITS = 14;
   localparam int TAG_BITS = 4;
   localparam int STAMP_BITS = 4;
-  localparam int ARRIVAL_BITS = 6;
+  localparam int ARRIVAL_BITS = 7;
   localparam int VALUE_BITS = PACKET_BITS + BYTE_BITS;
   localparam int SRAM_BITS = VALUE_BITS + 1;
 
diff -ruN a/rtl/stc_rc_order.sv b/rtl/stc_rc_order.sv
--- a/rtl/stc_rc_order.sv	2026-12-26 08:27:47.058961379 +0000
+++ b/rtl/stc_rc_order.sv	2026-12-26 08:32:23.421048467 +0000
@@ -33,9 +33,7 @@
 
   // Response queues and the response output register.
   input  logic [NUM_BANKS-1:0]       head_read_clear,
-  input  logic [NUM_BANKS-1:0]       resp_credit,
-  input  logic                       resp_valid,
-  input  logic                       resp_read_clear,
+  input  logic [NUM_BANKS-1:0]       out_read_clear,
   input  logic                       resp_ready,
 
   output logic [NUM_BANKS-1:0]       record_hold,
@@ -44,42 +42,14 @@
 
   localparam int RC_BITS = 3;
 
-  // BANK OF THE OUTPUT RESPONSE
-  // A response enters the output register on the edge that pops its bank's
-  // queue, and the credit of that bank is high in the cycle after, so the
-  // credit names the bank of a new response and the register keeps it.
-  logic [2:0] out_bank_q;
-  logic [2:0] out_bank;
-  logic [2:0] credit_bank;
-
-  always_comb begin
-    credit_bank = '0;
-    for (int b = 0; b < NUM_BANKS; b++) begin
-      if (resp_credit[b]) begin
-        credit_bank = 3'(b);
-      end
-    end
-    out_bank = (|resp_credit) ? credit_bank : out_bank_q;
-  end
-
-  always_ff @(posedge clk) begin
-    if (rst) begin
-      out_bank_q <= '0;
-    end else begin
-      out_bank_q <= out_bank;
-    end
-  end
-
   // READ-CLEARS OUTSTANDING
-  logic [NUM_BANKS-1:0]         out_rc;
   logic [NUM_BANKS-1:0]         rc_transfer;
   logic [RC_BITS-1:0]           outstanding [NUM_BANKS];
   logic [RC_BITS-1:0]           outstanding_after [NUM_BANKS];
 
   always_comb begin
     for (int b = 0; b < NUM_BANKS; b++) begin
-      out_rc[b] = resp_valid && resp_read_clear && out_bank == 3'(b);
-      rc_transfer[b] = out_rc[b] && resp_ready;
+      rc_transfer[b] = out_read_clear[b] && resp_ready;
       outstanding_after[b] = outstanding[b] - RC_BITS'(rc_transfer[b]);
     end
   end
@@ -159,14 +129,12 @@
   // Rule B: the head record of a spill queue waits while a read-clear ahead
   // of it is outstanding. Rule A: a read-clear at the head of its response
   // queue waits while records made before the oldest outstanding read-clear
-  // of its bank remain. It also waits while the output register holds a
-  // read-clear of any bank, because an earlier one of its own bank may be
-  // there, and the bank of the output response is too late to decode in this
-  // path.
+  // of its bank remain. The response unit also stops it while that oldest
+  // read-clear is in the output register.
   always_comb begin
     for (int b = 0; b < NUM_BANKS; b++) begin
       record_hold[b] = waiting[b][spill_read_ptr[b]];
-      response_hold[b] = head_read_clear[b] && (earlier[b] != '0 || (resp_valid && resp_read_clear));
+      response_hold[b] = head_read_clear[b] && earlier[b] != '0;
     end
   end
 
diff -ruN a/rtl/stc_regs.sv b/rtl/stc_regs.sv
--- a/rtl/stc_regs.sv	2026-12-26 08:27:47.059664337 +0000
+++ b/rtl/stc_regs.sv	2026-12-26 08:28:54.501390446 +0000
@@ -94,7 +94,9 @@
   logic   cross_first;
   logic   cross_read;
 
-  assign take = state == IDLE && reg_req && seen_low;
+  // The port registers leave reset one edge before this logic, so no
+  // request is taken until the logic is out of reset too.
+  assign take = !rst && state == IDLE && reg_req && seen_low;
   assign start_local = take && !crossing;
   assign start_cross = take && crossing && !xack_sync;
   assign cross_done = state == CROSS && xack_sync;
diff -ruN a/rtl/stc_response.sv b/rtl/stc_response.sv
--- a/rtl/stc_response.sv	2026-12-26 08:27:47.060067135 +0000
+++ b/rtl/stc_response.sv	2026-12-26 08:32:23.422687426 +0000
@@ -16,11 +16,9 @@
   output logic [43:0]           resp_data,
   input  logic                  resp_ready,
 
-  // Read-clear ordering: a read-clear at the head of its queue that must
-  // wait for records of its bank stops every queue. A response that passed it
-  // would leave it with an arrival count too old for the modulo compare.
   input  logic [NUM_BANKS-1:0]  response_hold,
-  output logic [NUM_BANKS-1:0]  head_read_clear
+  output logic [NUM_BANKS-1:0]  head_read_clear,
+  output logic [NUM_BANKS-1:0]  out_read_clear  // the output register holds a read-clear of the bank
 );
 
   typedef struct packed {
@@ -30,13 +28,29 @@
   } waiting_t;
 
   // ARRIVAL COUNT
+  // A read-clear held for records of its bank leaves the select, and the
+  // responses of its bank take the count of each edge while it waits, so
+  // none of them ages past the modulo compare. When a hold ends on an edge
+  // that brought no response, the count steps once more, so that later
+  // responses do not tie with the released ones.
   logic [ARRIVAL_BITS-1:0] arrival;
+  logic [ARRIVAL_BITS-1:0] arrival_stamp;
+  logic                    arrived;
+  logic [NUM_BANKS-1:0]    held;
+  logic                    hold_ended;
+
+  assign hold_ended = |(held & ~response_hold);
+  assign arrival_stamp = arrival + ARRIVAL_BITS'(hold_ended && !arrived);
 
   always_ff @(posedge clk) begin
     if (rst) begin
       arrival <= '0;
-    end else if (|bank_valid) begin
-      arrival <= arrival + ARRIVAL_BITS'(1);
+      arrived <= 1'b0;
+      held <= '0;
+    end else begin
+      arrival <= arrival_stamp + ARRIVAL_BITS'(|bank_valid);
+      arrived <= |bank_valid;
+      held <= response_hold;
     end
   end
 
@@ -66,22 +80,58 @@
   always_ff @(posedge clk) begin
     for (int b = 0; b < NUM_BANKS; b++) begin
       if (bank_valid[b]) begin
-        storage[b][write_ptr[b]] <= {bank_data[b], bank_stamp[b], arrival};
+        storage[b][write_ptr[b]] <= {bank_data[b], bank_stamp[b], arrival_stamp};
       end
     end
   end
 
+  // A read-clear behind a read-clear of its bank in the output register
+  // waits one cycle for the records counted at that one's transfer. The
+  // other banks wait with it, so that it keeps its place.
+  logic behind_read_clear;
+
   always_comb begin
     for (int b = 0; b < NUM_BANKS; b++) begin
       head[b] = storage[b][read_ptr[b]];
       // An empty queue's head slot still holds an old response.
       head_read_clear[b] = head[b].data.read_clear && count[b] != 3'd0;
-      head_valid[b] = count[b] != 3'd0 && !(|response_hold);
+    end
+    behind_read_clear = |(head_read_clear & out_read_clear);
+    for (int b = 0; b < NUM_BANKS; b++) begin
+      head_valid[b] = count[b] != 3'd0 && !response_hold[b] && !behind_read_clear;
+    end
+  end
+
+  // RESPONSES OF A HELD BANK
+  // The first covered[b] responses of the queue count as arriving with
+  // fresh[b], the count of the edge that ended the hold.
+  logic [ARRIVAL_BITS-1:0] fresh [NUM_BANKS];
+  logic [NUM_BANKS-1:0][2:0] covered;
+  logic [ARRIVAL_BITS-1:0] head_arrival [NUM_BANKS];
+
+  always_ff @(posedge clk) begin
+    for (int b = 0; b < NUM_BANKS; b++) begin
+      if (rst) begin
+        covered[b] <= '0;
+      end else if (response_hold[b]) begin
+        covered[b] <= count[b] + 3'(bank_valid[b]);
+      end else if (pop[b] && covered[b] != 3'd0) begin
+        covered[b] <= covered[b] - 3'd1;
+      end
+      if (response_hold[b]) begin
+        fresh[b] <= arrival_stamp;
+      end
+    end
+  end
+
+  always_comb begin
+    for (int b = 0; b < NUM_BANKS; b++) begin
+      head_arrival[b] = covered[b] != 3'd0 ? fresh[b] : head[b].arrival;
     end
   end
 
   // OLDEST FIRST
-  // Arrival counts are compared modulo 64 and acceptance stamps modulo 16,
+  // Arrival counts are compared modulo 128 and acceptance stamps modulo 16,
   // so a difference in the upper half means older. An exact half or a tie
   // goes to the lower bank, which keeps the order antisymmetric.
   function automatic logic goes_first(logic [ARRIVAL_BITS-1:0] arrival_a, logic [STAMP_BITS-1:0] stamp_a, logic [ARRIVAL_BITS-1:0] arrival_b, logic [STAMP_BITS-1:0] stamp_b);
@@ -113,7 +163,7 @@
     end
     for (int i = 0; i < NUM_BANKS; i++) begin
       for (int j = i + 1; j < NUM_BANKS; j++) begin
-        first = goes_first(head[i].arrival, head[i].stamp, head[j].arrival, head[j].stamp);
+        first = goes_first(head_arrival[i], head[i].stamp, head_arrival[j], head[j].stamp);
         beats[i][j] = !head_valid[j] || first;
         beats[j][i] = !head_valid[i] || !first;
       end
@@ -132,7 +182,7 @@
     for (int i = 0; i < NUM_BANKS; i++) begin
       earliest[i] = head_valid[i];
       for (int j = 0; j < NUM_BANKS; j++) begin
-        if (head_valid[j] && head[j].arrival != head[i].arrival && goes_first(head[j].arrival, '0, head[i].arrival, '0)) begin
+        if (head_valid[j] && head_arrival[j] != head_arrival[i] && goes_first(head_arrival[j], '0, head_arrival[i], '0)) begin
           earliest[i] = 1'b0;
         end
       end
@@ -176,8 +226,10 @@
     if (port_rst) begin
       resp_valid <= 1'b0;
       resp_data <= '0;
+      out_read_clear <= '0;
     end else if (output_load) begin
       resp_valid <= |head_valid;
+      out_read_clear <= select & head_read_clear;
       if (|head_valid) begin
         resp_data <= selected;
       end
