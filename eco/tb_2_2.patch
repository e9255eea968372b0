diff -ruN a/model/stc_model.sv b/model/stc_model.sv
--- a/model/stc_model.sv
+++ b/model/stc_model.sv
@@ -44,6 +44,8 @@
     longint accept_edge;
     bit bounded;                       // the interface bounds its latency
     bit idle_read;                     // its bank was idle when it was accepted
+    bit waits_for_records;             // a read-clear accepted while a record of its bank waited
+    longint release_edge;              // transfer of the last of those records, -1 until then
     int serial;
   } response_t;
 
@@ -185,24 +187,85 @@
       return total;
     endfunction
 
-    function void spoil_latency();
+    function void spoil_latency(int after_serial = -1);
       for (int b = 0; b < BANKS; b++)
         for (int i = 0; i < responses[b].size(); i++)
-          responses[b][i].bounded = 1'b0;
+          if (responses[b][i].serial > after_serial)
+            responses[b][i].bounded = 1'b0;
     endfunction
 
-    // A read into an idle bank reaches the response unit before any response
-    // accepted after it, so it must leave first.
-    function bit idle_read_waiting(longint before_edge, output int index);
+    // A bounded response still waiting after its eighth cycle is late, whatever spoils
+    // its bound afterwards. It loses the bound, so that it is reported once.
+    function bit overdue(longint at_edge, output response_t late);
       for (int b = 0; b < BANKS; b++)
-        for (int i = 0; i < responses[b].size(); i++)
-          if (responses[b][i].idle_read && responses[b][i].accept_edge < before_edge) begin
-            index = responses[b][i].index;
+        foreach (responses[b][i])
+          if (responses[b][i].bounded && at_edge - responses[b][i].accept_edge > 8) begin
+            late = responses[b][i];
+            responses[b][i].bounded = 1'b0;
             return 1'b1;
           end
       return 1'b0;
     endfunction
 
+    // HELD READ-CLEARS
+    // A read-clear waits for the records of its bank made by updates accepted before
+    // it. While it waits it takes no part at the response unit, and it counts as
+    // reaching the unit on the edge that transfers the last of those records.
+    function bit holding(response_t response);
+      return response.waits_for_records && response.release_edge < 0;
+    endfunction
+
+    // Responses that count as waiting, that is every outstanding one but the held read-clears
+    function int responses_waiting();
+      int total = 0;
+      for (int b = 0; b < BANKS; b++)
+        foreach (responses[b][i])
+          if (!holding(responses[b][i]))
+            total++;
+      return total;
+    endfunction
+
+    // After a record of the bank leaves, release the read-clears that no longer wait. A
+    // later response loses its latency bound, because the released read-clear can meet
+    // it at the response unit. Returns the lowest serial released, or -1.
+    function int release_clears(int bank, longint at_edge);
+      int lowest = -1;
+      foreach (responses[bank][i]) begin
+        bit earlier = 1'b0;
+        if (!holding(responses[bank][i]))
+          continue;
+        foreach (spills[bank][k])
+          if (spills[bank][k].serial < responses[bank][i].serial)
+            earlier = 1'b1;
+        if (earlier)
+          continue;
+        responses[bank][i].release_edge = at_edge;
+        if (lowest < 0 || responses[bank][i].serial < lowest)
+          lowest = responses[bank][i].serial;
+      end
+      if (lowest >= 0)
+        spoil_latency(lowest);
+      return lowest;
+    endfunction
+
+    // A read into an idle bank reaches the response unit before any response
+    // accepted after it, so it must leave first. A held read-clear into an idle bank
+    // counts from its release instead, so it must only leave before the responses
+    // accepted on or after that edge.
+    function bit idle_read_waiting(longint before_edge, output int index);
+      for (int b = 0; b < BANKS; b++)
+        for (int i = 0; i < responses[b].size(); i++) begin
+          response_t waiting = responses[b][i];
+          if (!waiting.idle_read || waiting.accept_edge >= before_edge)
+            continue;
+          if (waiting.waits_for_records && (waiting.release_edge < 0 || before_edge < waiting.release_edge))
+            continue;
+          index = waiting.index;
+          return 1'b1;
+        end
+      return 1'b0;
+    endfunction
+
     function void peek(int index, output int packet_count, output int byte_count);
       packet_count = packets[index];
       byte_count = bytes[index];
@@ -260,7 +323,9 @@
         response.bank = bank;
         response.index = index;
         response.accept_edge = at_edge;
-        response.bounded = bounded;
+        response.waits_for_records = slot.opcode == OP_READ_CLEAR && spills[bank].size() != 0;
+        response.release_edge = -1;
+        response.bounded = bounded && !response.waits_for_records;
         response.idle_read = idle;
         response.serial = serial++;
         responses[bank].push_back(response);
@@ -276,6 +341,7 @@
     // ONE BEAT
     // idle_banks marks the banks that the interface calls idle before this beat,
     // and latency_ok says that nothing outside the model spoils the latency bound.
+    // A held read-clear does not count as an earlier response waiting.
     function void accept_beat(slot_t slot0, slot_t slot1, bit [BANKS-1:0] idle_banks, bit latency_ok, longint at_edge);
       slot_t slots [2];
       bit [BANKS-1:0] idle_now = idle_banks;
@@ -296,7 +362,7 @@
           source = WORD_FORWARD;
         else
           source = WORD_UNKNOWN;
-        bounded = latency_ok && idle_now[bank] && outstanding_responses() == 0;
+        bounded = latency_ok && idle_now[bank] && responses_waiting() == 0;
         apply(slots[s], source, bounded, idle_now[bank], at_edge);
         idle_now[bank] = 1'b0;
       end
diff -ruN a/tb/marimba_stc_tb.sv b/tb/marimba_stc_tb.sv
--- a/tb/marimba_stc_tb.sv
+++ b/tb/marimba_stc_tb.sv
@@ -61,6 +61,7 @@
   localparam int REG_RESET_MIN = 4;
 
   string test_name;
+  string then_name;                    // a test run after the first in the same run
   event test_begin;
   int seed;
   real period_ns;
@@ -274,6 +275,7 @@
   longint clear_transfer_edge [BANKS]; // last read-clear transfer of each bank
   int clear_transfer_serial [BANKS];
   int last_beat_serial;                // first serial of the last beat taken
+  longint last_beat_edge;              // acceptance edge of the last beat taken
   int last_clear_serial;               // serial of the last read-clear taken
 
   // THROUGHPUT WINDOW
@@ -443,6 +445,13 @@
       resp_hold = resp_data;
       responses_seen++;
     end
+    // Late bounded responses
+    if (rst_n === 1'b1 && rst_low_edges == 0) begin
+      response_t late;
+      while (model.overdue(next_edge, late))
+        check(1'b0, $sformatf("read of index %0d into an idle bank, accepted on edge %0d, not transferred within 8 cycles",
+                              late.index, late.accept_edge));
+    end
     if (resp_ready !== 1'b1)
       model.spoil_latency();
     prev_resp_valid = resp_valid;
@@ -461,6 +470,7 @@
       check(1'b0, $sformatf("spill_valid with no record pending: %s", spill_text(spill_data)));
     if (spill_valid === 1'b1 && spill_ready === 1'b1) begin
       spill_t matched;
+      int released;
       if ($isunknown(spill_data)) begin
         check(1'b0, $sformatf("spill data unknown: %h", spill_data));
       end else if (model.match_spill(spill_data, matched, message)) begin
@@ -477,6 +487,9 @@
           spill_banks.push_back(matched.bank);
         record_latency_of[matched.serial] = int'(next_edge - matched.accept_edge);
         check_record_order(matched, next_edge);
+        released = model.release_clears(matched.bank, next_edge);
+        if (released >= 0)
+          drop_pairs(released);
       end else begin
         check(1'b0, message);
       end
@@ -502,12 +515,14 @@
       bit latency_ok = sweep_done && rst_low_edges == 0 && rst_n === 1'b1;
       bit [BANKS-1:0] idle = idle_banks();
       int first_serial = model.serial;
-      // Slot order of two reads into idle banks
-      bit slot_order = latency_ok && model.outstanding_responses() == 0 &&
+      // Slot order of two reads into idle banks, unless one is a read-clear held for records
+      bit slot_order = latency_ok && model.responses_waiting() == 0 &&
                        slot0.opcode[1] && slot1.opcode[1] && bank_of(slot0.index) != bank_of(slot1.index) &&
-                       idle[bank_of(slot0.index)] && idle[bank_of(slot1.index)];
+                       idle[bank_of(slot0.index)] && idle[bank_of(slot1.index)] &&
+                       !held_clear(slot0) && !held_clear(slot1);
       model.accept_beat(slot0, slot1, idle, latency_ok, next_edge);
       last_beat_serial = first_serial;
+      last_beat_edge = next_edge;
       if (slot1.opcode == OP_READ_CLEAR)
         last_clear_serial = model.serial - 1;
       else if (slot0.opcode == OP_READ_CLEAR)
@@ -543,13 +558,13 @@
     // IDLE BANKS
     // A bank counts as idle 32 cycles after its last command once nothing of it waits
     // to be transferred, because reads held at the shared response port can outlast
-    // 32 cycles.
+    // 32 cycles. spill_ready does not matter to a bank with no record in its own spill
+    // queue, and a lone record of the bank shown at the spill port has left that queue.
     for (int b = 0; b < BANKS; b++) begin
       if (ops[b] != 0) begin
         quiet[b] = 0;
         ops_since_idle[b] += ops[b];
-      end else if (sweep_done && resp_ready === 1'b1 && spill_ready === 1'b1 &&
-                   model.responses[b].size() == 0 && model.spills[b].size() == 0) begin
+      end else if (sweep_done && resp_ready === 1'b1 && model.responses[b].size() == 0 && spill_queue_empty(b)) begin
         if (quiet[b] < 1000000)
           quiet[b]++;
       end else begin
@@ -560,6 +575,29 @@
     end
   endfunction
 
+  function automatic bit spill_queue_empty(int bank);
+    if (model.spills[bank].size() == 0)
+      return 1'b1;
+    return model.spills[bank].size() == 1 && spill_valid === 1'b1 && spill_data === model.spills[bank][0].data;
+  endfunction
+
+  // A read-clear sent while a record of its bank waits is held for that record
+  function automatic bit held_clear(slot_t slot);
+    return slot.opcode == OP_READ_CLEAR && model.spills[bank_of(slot.index)].size() != 0;
+  endfunction
+
+  // A released read-clear can meet a later pair at the response unit, which frees their order
+  function automatic void drop_pairs(int after_serial);
+    int seconds [$];
+    foreach (pair_partner[second])
+      if (pair_partner[second] > after_serial)
+        seconds.push_back(second);
+    foreach (seconds[i]) begin
+      pair_waiting.delete(pair_partner[seconds[i]]);
+      pair_partner.delete(seconds[i]);
+    end
+  endfunction
+
   // ORDER AROUND READ-CLEARS
   // A read-clear's response and a record of its bank that leave on the same edge count
   // as out of order in either direction, because the two ports give no order within a cycle.
@@ -618,6 +656,7 @@
   // REGISTER DOMAIN STATE
   realtime last_reg_rise;
   int reg_rst_low_edges;
+  int reg_rst_high_edges;
   realtime reg_rst_rise_time;
   bit reg_checks_on = 1'b0;
   bit reg_flushed;
@@ -634,10 +673,13 @@
 
   always @(posedge reg_clk) begin
     last_reg_rise = $realtime;
-    if (reg_rst_n !== 1'b1)
+    if (reg_rst_n !== 1'b1) begin
       reg_rst_low_edges++;
-    else
+      reg_rst_high_edges = 0;
+    end else begin
       reg_rst_low_edges = 0;
+      reg_rst_high_edges++;
+    end
   end
 
   always @(posedge reg_rst_n)
@@ -666,8 +708,12 @@
     if (reg_checks_on) begin
       if ($isunknown(reg_ack))
         check(1'b0, "reg_ack unknown");
+      // The register logic leaves reset four to five edges after reg_rst_n rises
       if (reg_ack === 1'b1 && prev_reg_ack !== 1'b1) begin
         check(req_at_edge === 1'b1, "reg_ack rose without a request");
+        check(reg_rst_n !== 1'b1 || reg_rst_high_edges >= 4,
+              $sformatf("reg_ack rose on edge %0d after reg_rst_n rose, with the register logic still in reset",
+                        reg_rst_high_edges));
         check(!req_acked, "a request was acknowledged twice");
         check(!req_held_over_reset, "a request held across a register reset was taken");
         req_acked = 1'b1;
@@ -677,7 +723,7 @@
       if (prev_reg_ack === 1'b1 && reg_ack !== 1'b1 && reg_rst_low_edges < 2)
         check(req_low_edges >= 1, "reg_ack fell while reg_req was still high");
       if (reg_ack === 1'b1)
-        check(req_low_edges < 2, "reg_ack still high two edges after reg_req fell");
+        check(req_low_edges == 0, "reg_ack still high after an edge that took reg_req low");
     end
 
     prev_reg_ack = reg_ack;
@@ -2861,7 +2907,445 @@
     join
   endtask
 
+  // HELD READ-CLEARS
+  // Wrap a counter with spill_ready low and wait until every bank is idle, with the
+  // record waiting at the spill port.
+  task automatic hold_record(int wrap, output bit ready);
+    int bank = bank_of(14'(wrap));
+    int waited = 0;
+    wait_idle();
+    spill_ready_percent = 0;
+    push(upd(wrap, 16383), nop());
+    wait_sent();
+    while (!all_quiet() && waited < 100) begin
+      @(posedge clk);
+      waited++;
+    end
+    ready = all_quiet() && spill_valid === 1'b1 && model.spills[bank].size() == 1 &&
+            model.outstanding_spills() == 1 && model.outstanding_responses() == 0;
+    check(ready, $sformatf("bank %0d: the record of counter %0d does not wait at the spill port with every bank idle",
+                           bank, wrap));
+  endtask
+
+  function automatic string latency_counts(int counts [int]);
+    string line = "";
+    foreach (counts[l])
+      line = {line, $sformatf(" %0d:%0d", l, counts[l])};
+    return line;
+  endfunction
+
+  function automatic string kind_of(bit clear);
+    if (clear)
+      return "read-clear";
+    return "read";
+  endfunction
+
+  // A read or read-clear into an idle bank beside a read-clear of another bank, held
+  // for a record at the stopped spill port, in one beat. Every ordered pair of banks,
+  // with a read and then a read-clear in slot 0 and the held read-clear in slot 1, and
+  // then with the held read-clear in slot 0.
+  task automatic test_held_clear_beat();
+    localparam int STALL = 150;
+    localparam int VARIANTS = 3;
+    int wraps [BANKS][$];
+    int pumped [$];
+    int counts [int];
+    int rounds = 0;
+    int answered = 0;
+    start_up();
+    for (int k = 0; k < BANKS - 1; k++)
+      for (int b = 0; b < BANKS; b++) begin
+        wraps[b].push_back(fresh_index(b));
+        pumped.push_back(wraps[b][k]);
+      end
+    pump_to_wrap(pumped);
+    drain("counters for a held read-clear in one beat");
+
+    // One of the three variants for each ordered pair of banks
+    for (int held = 0; held < BANKS; held++)
+        for (int other = 0; other < BANKS; other++) begin
+          bit ready;
+          int variant = (held + other) % VARIANTS;
+          bit clear = variant == 1 || (variant == 2 && held % 2 == 1);
+          bit swapped = variant == 2;
+          slot_t read_slot;
+          int read_serial;
+          int clear_serial;
+          int latency;
+          if (other == held)
+            continue;
+          hold_record(wraps[held].pop_front(), ready);
+          read_slot = clear ? rdc(fresh_index(other)) : rd(fresh_index(other));
+          if (swapped)
+            push(rdc(fresh_index(held)), read_slot);
+          else
+            push(read_slot, rdc(fresh_index(held)));
+          wait_sent();
+          read_serial = swapped ? last_beat_serial + 1 : last_beat_serial;
+          clear_serial = swapped ? last_beat_serial : last_beat_serial + 1;
+          wait_edges(STALL - 1);
+          check(model.responses[held].size() == 1 && model.spills[held].size() == 1,
+                $sformatf("bank %0d: the read-clear in slot %0d did not wait for the record of its bank", held, !swapped));
+          spill_ready_percent = 100;
+          drain("held read-clear in one beat");
+          latency = latency_of.exists(read_serial) ? latency_of[read_serial] : -1;
+          check(latency == 7 || latency == 8,
+                $sformatf("bank %0d: a %s into the idle bank in slot %0d took %0d cycles beside a read-clear of bank %0d held for a record, expected 7 or 8",
+                          other, kind_of(clear), swapped, latency, held));
+          counts[latency] = counts.exists(latency) ? counts[latency] + 1 : 1;
+          if (ready)
+            rounds++;
+          if (latency_of.exists(clear_serial) && latency_of[clear_serial] > STALL)
+            answered++;
+        end
+    check(rounds == BANKS * (BANKS - 1),
+          $sformatf("a read beside a held read-clear ran in %0d rounds, expected %0d", rounds, BANKS * (BANKS - 1)));
+    $display("ORDER read beside a held read-clear in one beat: %0d rounds over every pair of banks, %0d read-clears answered after spill_ready rose, read latency (cycles:count):%s",
+             rounds, answered, latency_counts(counts));
+  endtask
+
+  // A read-clear into an idle bank held for a record at the stopped spill port, then
+  // one to three cycles later a read or read-clear into another idle bank, which
+  // passes it. Every ordered pair of banks, each at one of the three gaps.
+  task automatic test_held_clear_read();
+    localparam int STALL = 150;
+    int wraps [BANKS][$];
+    int pumped [$];
+    int counts [int];
+    int rounds = 0;
+    int passed = 0;
+    start_up();
+    for (int k = 0; k < BANKS - 1; k++)
+      for (int b = 0; b < BANKS; b++) begin
+        wraps[b].push_back(fresh_index(b));
+        pumped.push_back(wraps[b][k]);
+      end
+    pump_to_wrap(pumped);
+    drain("counters for a read past a held read-clear");
+
+    // One gap of 1 to 3 edges for each ordered pair of banks
+    for (int held = 0; held < BANKS; held++)
+      for (int later = 0; later < BANKS; later++) begin
+          bit ready;
+          int gap = 1 + (held + 2 * later) % 3;
+          bit clear = (held + later + gap) % 2 == 1;
+          int clear_serial;
+          int read_serial;
+          int latency;
+          if (later == held)
+            continue;
+          hold_record(wraps[held].pop_front(), ready);
+          push(rdc(fresh_index(held)), nop());
+          push_gap(gap - 1);
+          push(clear ? rdc(fresh_index(later)) : rd(fresh_index(later)), nop());
+          wait_sent();
+          clear_serial = last_beat_serial - 1;
+          read_serial = last_beat_serial;
+          wait_edges(STALL - gap - 1);
+          check(model.responses[held].size() == 1 && model.spills[held].size() == 1,
+                $sformatf("bank %0d: the read-clear did not wait for the record of its bank", held));
+          spill_ready_percent = 100;
+          drain("read past a held read-clear");
+          latency = latency_of.exists(read_serial) ? latency_of[read_serial] : -1;
+          check(latency == 7 || latency == 8,
+                $sformatf("bank %0d: a %s into the idle bank, sent %0d edges after a read-clear of bank %0d held for a record, took %0d cycles, expected 7 or 8",
+                          later, kind_of(clear), gap, held, latency));
+          counts[latency] = counts.exists(latency) ? counts[latency] + 1 : 1;
+          if (ready)
+            rounds++;
+          if (latency_of.exists(clear_serial) && latency_of.exists(read_serial) &&
+              latency_of[clear_serial] > latency_of[read_serial] + gap)
+            passed++;
+        end
+    check(rounds == BANKS * (BANKS - 1),
+          $sformatf("a read after a held read-clear ran in %0d rounds, expected %0d", rounds, BANKS * (BANKS - 1)));
+    $display("ORDER read past a held read-clear: %0d rounds over every pair of banks and gaps 1 to 3, %0d passed it, latency (cycles:count):%s",
+             rounds, passed, latency_counts(counts));
+  endtask
+
+  // A read-clear is held for a record at the stopped spill port, alone or with one or
+  // two reads of its bank behind it, and released. Then an idle read waits at the
+  // response port while a later read of the released bank arrives, and must leave
+  // first. A read into a third bank in the same beat fills the output register, so
+  // that the two reads meet in the queues.
+  task automatic test_read_after_release();
+    localparam int ROUNDS = 12;
+    localparam int STALL = 20;
+    int wraps [ROUNDS];
+    int pumped [$];
+    int rounds = 0;
+    int passed = 0;
+    start_up();
+    for (int round = 0; round < ROUNDS; round++) begin
+      wraps[round] = fresh_index(round % BANKS);
+      pumped.push_back(wraps[round]);
+    end
+    pump_to_wrap(pumped);
+    drain("counters for a read after a released read-clear");
+
+    for (int round = 0; round < ROUNDS; round++) begin
+      int held = round % BANKS;
+      int early = (held + 1 + 2 * (round / 3 % 3)) % BANKS;
+      int filler = (early + 1) % BANKS;
+      int queued = 1 + round % 3;
+      int gap = 1 + (round + round / 3) % 3;
+      bit clear = round % 2 == 1;
+      bit ready;
+      bit meet;
+      int waited = 0;
+      int early_serial;
+      int late_serial;
+      longint accepted;
+
+      // Read-clear held for the record, then released and transferred
+      hold_record(wraps[round], ready);
+      if (queued == 1)
+        push(rdc(fresh_index(held)), nop());
+      else
+        push(rdc(fresh_index(held)), rd(fresh_index(held)));
+      if (queued == 3)
+        push(rd(fresh_index(held)), nop());
+      wait_sent();
+      wait_edges(STALL);
+      check(model.responses[held].size() == queued && model.spills[held].size() == 1,
+            $sformatf("bank %0d: the read-clear did not wait for the record of its bank", held));
+      spill_ready_percent = 100;
+      while (model.responses[held].size() != 0 && waited < 100) begin
+        @(posedge clk);
+        waited++;
+      end
+      wait_edges(range(1, 4));
+
+      // Idle read held at the port, later read of the released bank
+      accepted = beats_accepted;
+      push(rd(fresh_index(filler)), rd(fresh_index(early)));
+      push_gap(gap - 1);
+      push(clear ? rdc(fresh_index(held)) : rd(fresh_index(held)), nop());
+      wait (beats_accepted > accepted);
+      resp_ready_percent = 0;
+      early_serial = last_beat_serial + 1;
+      wait_sent();
+      late_serial = last_beat_serial;
+      wait_edges(12);
+      meet = resp_valid === 1'b1 && model.outstanding_responses() == 3 &&
+             model.responses[early].size() == 1 && model.responses[early][0].idle_read &&
+             model.responses[held].size() == 1;
+      check(meet, $sformatf("bank %0d: the idle read and the later read of bank %0d did not both wait behind the port",
+                            early, held));
+      resp_ready_percent = 100;
+      drain("read after a released read-clear");
+
+      // Transfer order of the two reads
+      if (latency_of.exists(early_serial) && latency_of.exists(late_serial)) begin
+        bit first = latency_of[early_serial] < latency_of[late_serial] + gap;
+        check(first, $sformatf("bank %0d: a %s sent %0d edges after a read into idle bank %0d left before it, after the release of a read-clear of bank %0d held for a record, queue depth %0d",
+                               held, kind_of(clear), gap, early, held, queued));
+        if (first)
+          passed++;
+      end else begin
+        check(1'b0, $sformatf("bank %0d: the read into idle bank %0d or the later %s of bank %0d was not transferred",
+                              held, early, kind_of(clear), held));
+      end
+      if (ready && meet)
+        rounds++;
+    end
+    check(rounds == ROUNDS,
+          $sformatf("a read after a released read-clear ran in %0d rounds, expected %0d", rounds, ROUNDS));
+    $display("ORDER read after a released read-clear: %0d rounds with 1 to 3 responses queued, idle read first in %0d",
+             rounds, passed);
+  endtask
+
+  // An update that wraps and a read-clear of the same counter in one beat, to each of
+  // the eight banks on consecutive edges. Each record leaves 8 cycles after its beat,
+  // and the first four read-clears within 12 cycles.
+  task automatic test_wrap_clear_banks();
+    localparam int ROUNDS = 8;
+    localparam int RECORD_LATENCY = 8;
+    localparam int CLEAR_LATENCY = 12;
+    localparam int CLEARS_BOUNDED = 4;
+    int counters [ROUNDS][BANKS];
+    int pumped [$];
+    int rounds = 0;
+    int worst = 0;
+    start_up();
+    for (int round = 0; round < ROUNDS; round++)
+      for (int b = 0; b < BANKS; b++) begin
+        counters[round][b] = fresh_index(b);
+        pumped.push_back(counters[round][b]);
+      end
+    pump_to_wrap(pumped);
+    drain("counters for wraps and read-clears in eight banks");
+
+    // Rounds start at every bank, odd rounds walk the banks downwards
+    for (int round = 0; round < ROUNDS; round++) begin
+      int first_serial;
+      longint accepted;
+      longint first_edge;
+      bit steady;
+      string records = "";
+      string clears = "";
+      wait_idle();
+      wait_edges(range(0, 5));
+      first_serial = model.serial;
+      accepted = beats_accepted;
+      for (int k = 0; k < BANKS; k++) begin
+        int bank = round % 2 == 0 ? (round + k) % BANKS : (round + BANKS - k) % BANKS;
+        push(upd(counters[round][bank], 16383), rdc(counters[round][bank]));
+      end
+      wait (beats_accepted > accepted);
+      first_edge = last_beat_edge;
+      wait_sent();
+      steady = last_beat_edge - first_edge == BANKS - 1;
+      check(steady, $sformatf("round %0d: eight beats took %0d edges, expected back to back", round, last_beat_edge - first_edge + 1));
+      drain("wraps and read-clears in eight banks");
+      for (int k = 0; k < BANKS; k++) begin
+        int update_serial = first_serial + 2 * k;
+        int record = record_latency_of.exists(update_serial) ? record_latency_of[update_serial] : -1;
+        int clear = latency_of.exists(update_serial + 1) ? latency_of[update_serial + 1] : -1;
+        int bank = round % 2 == 0 ? (round + k) % BANKS : (round + BANKS - k) % BANKS;
+        check(record == RECORD_LATENCY,
+              $sformatf("round %0d beat %0d: the record of bank %0d left %0d cycles after its beat, expected %0d",
+                        round, k, bank, record, RECORD_LATENCY));
+        if (k < CLEARS_BOUNDED) begin
+          check(clear > 0 && clear <= CLEAR_LATENCY,
+                $sformatf("round %0d beat %0d: the read-clear of bank %0d left %0d cycles after its beat, expected at most %0d",
+                          round, k, bank, clear, CLEAR_LATENCY));
+          if (clear > worst)
+            worst = clear;
+        end
+        records = {records, $sformatf(" %0d", record)};
+        clears = {clears, $sformatf(" %0d", clear)};
+      end
+      $display("ORDER wrap and read-clear in eight banks back to back, round %0d: records%s, read-clears%s", round, records, clears);
+      if (steady)
+        rounds++;
+    end
+    check(rounds == ROUNDS, $sformatf("eight beats went back to back in %0d rounds, expected %0d", rounds, ROUNDS));
+    $display("ORDER wrap and read-clear in eight banks: %0d rounds, first %0d read-clears at most %0d cycles", rounds, CLEARS_BOUNDED, worst);
+  endtask
+
+  // A read of ID raised on edge 1 to 6 after reg_rst_n rises, at five release phases.
+  // The master lowers reg_req as soon as it sees reg_ack.
+  task automatic test_reg_reset_ack();
+    localparam int EARLIEST = 4;
+    real phases [5] = '{0.15, 0.35, 0.5, 0.65, 0.85};
+    int earliest = 1000;
+    int latest = 0;
+    int cases = 0;
+    start_up();
+    for (int p = 0; p < 5; p++)
+      for (int raise = 1; raise <= 6; raise++) begin
+        int edge_number = 0;
+        int ack_edge = -1;
+        int again = 0;
+        bit dropped = 1'b0;
+        bit [31:0] data = 0;
+        bit [31:0] next_value;
+
+        // Reset with reg_req low
+        reg_claim();
+        repeat (2)
+          @(posedge reg_clk);
+        #(phases[p] * reg_period_ns);
+        reg_rst_n = 1'b0;
+        #(5 * reg_period_ns);
+        reg_rst_n = 1'b1;
+
+        // Request of ID just after the given edge
+        repeat (raise) begin
+          @(posedge reg_clk);
+          edge_number++;
+        end
+        #(reg_drive_ns);
+        reg_req = 1'b1;
+        reg_write = 1'b0;
+        reg_addr = ADDR_ID;
+        reg_wdata = $urandom;
+        while (ack_edge < 0 && edge_number < raise + 16) begin
+          @(posedge reg_clk);
+          edge_number++;
+          #(reg_drive_ns);
+          if (reg_ack === 1'b1) begin
+            ack_edge = edge_number;
+            data = reg_rdata;
+            reg_req = 1'b0;
+            reg_write = 1'($urandom);
+            reg_addr = 16'($urandom);
+          end
+        end
+
+        // reg_ack falls on the edge that takes reg_req low and stays low
+        if (ack_edge > 0) begin
+          @(posedge reg_clk);
+          #(reg_drive_ns);
+          dropped = reg_ack === 1'b0;
+          repeat (8) begin
+            @(posedge reg_clk);
+            #(reg_drive_ns);
+            if (reg_ack === 1'b1)
+              again++;
+          end
+        end
+        reg_busy = 1'b0;
+        check(ack_edge >= EARLIEST && ack_edge > raise,
+              $sformatf("release phase %0.2f, request after edge %0d: reg_ack rose on edge %0d after reg_rst_n rose, expected edge %0d or later",
+                        phases[p], raise, ack_edge, EARLIEST > raise ? EARLIEST : raise + 1));
+        check(ack_edge < 0 || ack_edge <= (raise > 5 ? raise : 5) + 4,
+              $sformatf("release phase %0.2f, request after edge %0d: reg_ack rose on edge %0d, expected within four cycles of the later of the request and edge 5",
+                        phases[p], raise, ack_edge));
+        check(ack_edge < 0 || data == ID_VALUE,
+              $sformatf("release phase %0.2f, request after edge %0d: ID read 0x%08h, expected 0x%08h", phases[p], raise, data, ID_VALUE));
+        check(ack_edge < 0 || dropped,
+              $sformatf("release phase %0.2f, request after edge %0d: reg_ack still high on the first edge that took reg_req low",
+                        phases[p], raise));
+        check(ack_edge < 0 || again == 0,
+              $sformatf("release phase %0.2f, request after edge %0d: reg_ack high on %0d of the 8 edges after the one that took reg_req low",
+                        phases[p], raise, again));
+
+        // The next access
+        reg_read(ADDR_INJECT, next_value);
+        check(next_value == 0, $sformatf("INJECT read 0x%08h after a register reset, expected 0", next_value));
+        reg_read(ADDR_ID, next_value);
+        check(next_value == ID_VALUE, $sformatf("ID read 0x%08h after the acknowledge of the first request", next_value));
+        if (ack_edge > 0 && ack_edge < earliest)
+          earliest = ack_edge;
+        if (ack_edge > latest)
+          latest = ack_edge;
+        if (ack_edge >= EARLIEST && dropped && again == 0)
+          cases++;
+      end
+    check(cases == 30, $sformatf("a request raised after a register reset was taken once and released in %0d of 30 cases", cases));
+    $display("REG request after a register reset: %0d of 30 cases taken once, acknowledged on edges %0d to %0d after reg_rst_n rose",
+             cases, earliest, latest);
+  endtask
+
   // SUMMARY
+  // FOLLOW-ON TEST
+  // The runs of the sign-off bench are limited in number, so a test can follow
+  // another in the same run, on the traffic settings of a fresh run.
+  task automatic run_then();
+    string name = then_name;
+    if (name == "")
+      return;
+    then_name = "";
+    edge_limit = edge_count + 120000;
+    resp_ready_percent = 100;
+    spill_ready_percent = 100;
+    glitch_percent = 0;
+    $display("THEN test %s", name);
+    case (name)
+      "reg_reset_ack": test_reg_reset_ack();
+      "held_clears": begin
+        edge_limit = edge_count + 150000;
+        test_held_clear_beat();
+        test_held_clear_read();
+        test_read_after_release();
+        test_wrap_clear_banks();
+      end
+      default: check(1'b0, {"unknown follow-on test ", name});
+    endcase
+  endtask
+
   task automatic finish_run();
     string line = "";
     for (int l = 0; l < 64; l++)
@@ -2891,6 +3375,8 @@
   initial begin
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
+    if (!$value$plusargs("then=%s", then_name))
+      then_name = "";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     if (!$value$plusargs("period_ns=%f", period_ns))
@@ -2985,9 +3471,11 @@
     window_ready_low = 0;
     window_dry = 0;
     last_beat_serial = 0;
+    last_beat_edge = 0;
     last_clear_serial = 0;
     last_reg_rise = 0;
     reg_rst_low_edges = 0;
+    reg_rst_high_edges = 0;
     reg_rst_rise_time = -1000.0;
     reg_checks_on = 1'b0;
     reg_flushed = 1'b0;
@@ -3007,6 +3495,8 @@
     case (test_name)
       "spill_stall": edge_limit = 230000;
       "read_meet": edge_limit = 200000;
+      "held_clear_beat": edge_limit = 200000;
+      "held_clear_read": edge_limit = 200000;
       "both_resets": edge_limit = 250000;
       default: edge_limit = 120000;
     endcase
@@ -3022,7 +3512,8 @@
     $display("RUN test %s seed %0d, clk %0.3f ns, reg_clk %0.3f ns", test_name, seed, period_ns, reg_period_ns);
     case (test_name)
       "workload", "hazards", "spill_stall", "backpressure", "read_meet", "sparse", "sweep_regs",
-      "parity", "core_reset", "reg_reset", "both_resets", "random", "clear_order": begin
+      "parity", "core_reset", "reg_reset", "both_resets", "random", "clear_order",
+      "held_clear_beat", "held_clear_read", "read_after_release", "wrap_clear_banks", "reg_reset_ack": begin
         #(0.01);
         -> test_begin;
       end
@@ -3038,6 +3529,7 @@
     @(test_begin);
     if (test_name == "workload") begin
       test_workload();
+      run_then();
       finish_run();
     end
   end
@@ -3046,6 +3538,7 @@
     @(test_begin);
     if (test_name == "hazards") begin
       test_hazards();
+      run_then();
       finish_run();
     end
   end
@@ -3054,6 +3547,7 @@
     @(test_begin);
     if (test_name == "spill_stall") begin
       test_spill_stall();
+      run_then();
       finish_run();
     end
   end
@@ -3062,6 +3556,7 @@
     @(test_begin);
     if (test_name == "backpressure") begin
       test_backpressure();
+      run_then();
       finish_run();
     end
   end
@@ -3070,6 +3565,7 @@
     @(test_begin);
     if (test_name == "read_meet") begin
       test_read_meet();
+      run_then();
       finish_run();
     end
   end
@@ -3078,6 +3574,7 @@
     @(test_begin);
     if (test_name == "sparse") begin
       test_sparse();
+      run_then();
       finish_run();
     end
   end
@@ -3086,6 +3583,7 @@
     @(test_begin);
     if (test_name == "sweep_regs") begin
       test_sweep_regs();
+      run_then();
       finish_run();
     end
   end
@@ -3094,6 +3592,7 @@
     @(test_begin);
     if (test_name == "parity") begin
       test_parity();
+      run_then();
       finish_run();
     end
   end
@@ -3102,6 +3601,7 @@
     @(test_begin);
     if (test_name == "core_reset") begin
       test_core_reset();
+      run_then();
       finish_run();
     end
   end
@@ -3110,6 +3610,7 @@
     @(test_begin);
     if (test_name == "reg_reset") begin
       test_reg_reset();
+      run_then();
       finish_run();
     end
   end
@@ -3118,6 +3619,7 @@
     @(test_begin);
     if (test_name == "both_resets") begin
       test_both_resets();
+      run_then();
       finish_run();
     end
   end
@@ -3126,6 +3628,7 @@
     @(test_begin);
     if (test_name == "random") begin
       test_random();
+      run_then();
       finish_run();
     end
   end
@@ -3136,6 +3639,52 @@
     if (test_name == "clear_order") begin
       start_up();
       test_clear_order();
+      run_then();
+      finish_run();
+    end
+  end
+
+  initial begin
+    @(test_begin);
+    if (test_name == "held_clear_beat") begin
+      test_held_clear_beat();
+      run_then();
+      finish_run();
+    end
+  end
+
+  initial begin
+    @(test_begin);
+    if (test_name == "held_clear_read") begin
+      test_held_clear_read();
+      run_then();
+      finish_run();
+    end
+  end
+
+  initial begin
+    @(test_begin);
+    if (test_name == "read_after_release") begin
+      test_read_after_release();
+      run_then();
+      finish_run();
+    end
+  end
+
+  initial begin
+    @(test_begin);
+    if (test_name == "wrap_clear_banks") begin
+      test_wrap_clear_banks();
+      run_then();
+      finish_run();
+    end
+  end
+
+  initial begin
+    @(test_begin);
+    if (test_name == "reg_reset_ack") begin
+      test_reg_reset_ack();
+      run_then();
       finish_run();
     end
   end
