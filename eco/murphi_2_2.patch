diff -ruN a/model/murphi/Makefile b/model/murphi/Makefile
--- a/model/murphi/Makefile
+++ b/model/murphi/Makefile
@@ -12,7 +12,8 @@
 # find. A run with no expected error must pass.
 PASS_RUNS := pipe_main pipe_parity msg_spill msg_responses order_main order_held_stamp
 ERROR_RUNS := pipe_old_stop pipe_store_clear pipe_idle_pair msg_old_stop msg_stamp \
-  order_old_earlier order_old_later order_bank_clock order_shallow order_own_hold \
+  order_old_earlier order_old_later order_bank_clock order_shallow order_stamp_small \
+  order_no_fresh order_head_fresh order_no_bump order_output_hold order_hold_1_1 \
   order_no_reload order_no_reload_underflow order_stale_head
 RUNS := $(PASS_RUNS) $(ERROR_RUNS)
 
@@ -51,8 +52,10 @@
 # Read-clear order. Entries go straight into the bank queues, and the output
 # register may take any response that may leave, which covers the
 # oldest-first select. The two old runs are release 1.0 and find one
-# direction each.
+# direction each. The hold is that of release 2.2 unless HOLD_1_1 is given.
 ORDER_SET := INGRESS=false READ_CLEARS=true OLDEST_FIRST=false QUEUE_DEPTH=1 RESP_DEPTH=2 SPILL_DEPTH=2
+HOLD_1_1 := HOLD_OWN_QUEUE_ONLY=false OUTPUT_STOPS_EVERY_QUEUE=false OUTPUT_HOLD_OWN_BANK=false \
+  FRESH_COUNTS=false RELEASE_BUMP=false ARRIVAL_AT_RELEASE=false
 
 order_main_MODEL := stc_messages
 order_main_SET := $(ORDER_SET) ORDERED_PORTS=true
@@ -74,19 +77,42 @@
 order_shallow_SET := $(ORDER_SET) ORDERED_PORTS=true RESP_DEPTH=1
 order_shallow_EXPECT := cover "two read-clears of a bank outstanding with a record between them" not hit
 
-# The oldest-first select with arrival stamps, which checks that no response
-# passes a held read-clear. Five stamps are the fewest above the four
-# responses that can wait.
+# The oldest-first select with arrival counts. Four responses can wait, and
+# the step at the end of a hold takes one more count, so six is the fewest.
 order_held_stamp_MODEL := stc_messages
-order_held_stamp_SET := $(ORDER_SET) ORDERED_PORTS=true OLDEST_FIRST=true SPILL_DEPTH=1 STAMP_MOD=5
+order_held_stamp_SET := $(ORDER_SET) ORDERED_PORTS=true OLDEST_FIRST=true SPILL_DEPTH=1 STAMP_MOD=6
 
-# With the hold on its own queue only, the responses of the other bank pass a
-# held read-clear until its arrival stamp wraps, and the oldest-first select
-# then takes a newer response. No arrival count is wide enough, because the
-# hold has no time limit.
-order_own_hold_MODEL := stc_messages
-order_own_hold_SET := $(order_held_stamp_SET) HOLD_OWN_QUEUE_ONLY=true
-order_own_hold_EXPECT := response sent ahead of an older one
+order_stamp_small_MODEL := stc_messages
+order_stamp_small_SET := $(order_held_stamp_SET) STAMP_MOD=5
+order_stamp_small_EXPECT := response sent ahead of an older one
+
+# Each part of the release 2.2 count taken out in turn. These runs use the
+# loose order check, so the response they find taken early came first by
+# arrival and by release alike.
+order_no_fresh_MODEL := stc_messages
+order_no_fresh_SET := $(order_held_stamp_SET) LOOSE_ORDER_CHECK=true FRESH_COUNTS=false
+order_no_fresh_EXPECT := response sent ahead of an older one
+
+order_head_fresh_MODEL := stc_messages
+order_head_fresh_SET := $(order_held_stamp_SET) LOOSE_ORDER_CHECK=true COVER_QUEUE=false
+order_head_fresh_EXPECT := response sent ahead of an older one
+
+order_no_bump_MODEL := stc_messages
+order_no_bump_SET := $(order_held_stamp_SET) LOOSE_ORDER_CHECK=true RELEASE_BUMP=false
+order_no_bump_EXPECT := response sent ahead of an older one
+
+# When a read-clear that waits for one of its bank in the output register is
+# held at its own queue only, as in the first release 2.2 RTL, a younger
+# response of the other bank passes it and it loses its place.
+order_output_hold_MODEL := stc_messages
+order_output_hold_SET := $(order_held_stamp_SET) OUTPUT_STOPS_EVERY_QUEUE=false
+order_output_hold_EXPECT := response sent ahead of an older one
+
+# The release 1.1 hold passes the order checks at five counts, and no read
+# ever passes a held read-clear.
+order_hold_1_1_MODEL := stc_messages
+order_hold_1_1_SET := $(order_held_stamp_SET) STAMP_MOD=5 $(HOLD_1_1)
+order_hold_1_1_EXPECT := cover "read taken while a read-clear of the other bank is held for records" not hit
 
 # Without the reload at the transfer of the oldest read-clear, the count of
 # earlier records misses the records between it and the next one.
@@ -99,9 +125,11 @@
 order_no_reload_underflow_EXPECT := record transferred with no earlier record counted
 
 # An empty response queue whose head slot holds an old read-clear stops
-# every response while its bank has records to send.
+# every response while its bank has records to send. With the hold of
+# release 2.2 it would stop only its own empty queue, so the run keeps the
+# hold of release 1.1.
 order_stale_head_MODEL := stc_messages
-order_stale_head_SET := $(ORDER_SET) ORDERED_PORTS=true STALE_HEAD=true
+order_stale_head_SET := $(ORDER_SET) ORDERED_PORTS=true STALE_HEAD=true $(HOLD_1_1)
 order_stale_head_EXPECT := responses stopped by a read-clear that has left its queue
 
 # TARGETS
diff -ruN a/model/murphi/stc_messages.m b/model/murphi/stc_messages.m
--- a/model/murphi/stc_messages.m
+++ b/model/murphi/stc_messages.m
@@ -35,9 +35,37 @@
   -- first. Set to false to let it take any response that may leave.
   OLDEST_FIRST: true;
 
-  -- A held read-clear stops the response queues of every bank. Set to true
-  -- to stop only its own queue and see a held read-clear overtaken.
-  HOLD_OWN_QUEUE_ONLY: false;
+  -- A read-clear held for records stops only its own queue. Set to false for
+  -- release 1.1, where it stops every queue.
+  HOLD_OWN_QUEUE_ONLY: true;
+
+  -- A read-clear at the head of its queue behind a read-clear of its bank in
+  -- the output register stops every queue for that step and keeps its count.
+  -- Set OUTPUT_STOPS_EVERY_QUEUE to false to make that wait a part of the
+  -- bank's hold, as the first release 2.2 RTL did, and OUTPUT_HOLD_OWN_BANK to
+  -- false to wait for a read-clear of any bank there, as release 1.1 does.
+  OUTPUT_STOPS_EVERY_QUEUE: true;
+  OUTPUT_HOLD_OWN_BANK: true;
+
+  -- When a hold ends, the responses then in the bank's queue take the
+  -- arrival count of that moment, and the count steps once more so that
+  -- later arrivals do not tie with them. Set FRESH_COUNTS to false to keep
+  -- the stored counts, COVER_QUEUE to false to give the new count to the
+  -- head only, and RELEASE_BUMP to false to skip the step.
+  FRESH_COUNTS: true;
+  COVER_QUEUE: true;
+  RELEASE_BUMP: true;
+
+  -- The order check takes the responses of a bank as reaching the hub when
+  -- its hold for records ends. A read-clear that waits for one of its bank in
+  -- the output register keeps its place. Set to false for plain arrival
+  -- order, as in release 1.1.
+  ARRIVAL_AT_RELEASE: true;
+
+  -- Flag only a response taken ahead of one that came first both in arrival
+  -- order and in order at release. A run that finds an error this way is
+  -- wrong by either reading.
+  LOOSE_ORDER_CHECK: false;
 
   -- Read the read-clear bit of an empty response queue from its head slot,
   -- which still holds the entry written RESP_DEPTH responses earlier. Set to
@@ -60,6 +88,11 @@
   Stamp: 0..STAMP_MOD-1;
   Clears: 0..RESP_DEPTH;                        -- read-clears of one bank
   Records: 0..SPILL_DEPTH+SPILL_HUB_DEPTH+1;    -- records of one bank
+  Hold: enum { FREE, FOR_OUTPUT, FOR_RECORDS };
+  Holds: array [Bank] of Hold;
+  Banks: array [Bank] of boolean;
+  OrderList: array [0..BANKS*RESP_DEPTH-1] of Bank;
+  OrderCount: 0..BANKS*RESP_DEPTH;
 
   Slot: record
     valid: boolean;
@@ -68,9 +101,10 @@
   end;
 
   Waiting: record
-    stamp: Stamp;
+    age: Stamp;            -- steps of the arrival count since it reached the hub
     read_clear: boolean;
     records: Records;      -- earlier records of its bank not yet transferred
+    during_hold: boolean;  -- reached the hub while the other bank's head read-clear was held
   end;
 
   SpillRecord: record
@@ -98,6 +132,8 @@
     outstanding: Clears;             -- read-clears at the hub, as the hub counts them
     earlier: Records;                -- records made before the oldest of them
     written: array [0..RESP_DEPTH-1] of boolean;   -- read-clear bits of the last writes, oldest first
+    fresh: Stamp;                    -- age of the count at the end of the last hold
+    covered: 0..RESP_DEPTH;          -- responses that count as arriving with it
   end;
 
 -- STATE
@@ -111,13 +147,14 @@
   cmd_ready: boolean;
 
   -- response path
-  arrivals: Stamp;
   resp_valid: boolean;
   resp_bank: Bank;
   resp_read_clear: boolean;
   resp_records: Records;
-  order: array [0..BANKS*RESP_DEPTH-1] of Bank;   -- waiting responses by arrival
-  order_count: 0..BANKS*RESP_DEPTH;
+  order: OrderList;                  -- waiting responses by arrival, released ones moved last
+  order_count: OrderCount;
+  plain_order: OrderList;            -- waiting responses by arrival, loose check only
+  plain_count: OrderCount;
 
   -- spill path
   hub: array [0..SPILL_HUB_DEPTH-1] of HubRecord;
@@ -154,11 +191,6 @@
   return bank[b].flight_count - updates_in_flight(b);
 end;
 
-function age(s: Stamp): 0..STAMP_MOD-1;
-begin
-  return (arrivals + STAMP_MOD - s) % STAMP_MOD;
-end;
-
 function reads_at_port(b: Bank): 0..1;
 begin
   if resp_valid then if resp_bank = b then return 1; endif; endif;
@@ -215,18 +247,67 @@
   return STALE_HEAD & bank[b].written[0];
 end;
 
+function behind_output(b: Bank): boolean;
+begin
+  if !ORDERED_PORTS | !head_read_clear(b) | !resp_valid then return false; endif;
+  if !resp_read_clear then return false; endif;
+  return !OUTPUT_HOLD_OWN_BANK | resp_bank = b;
+end;
+
 -- A read-clear at the head of its queue is held while records of its bank
--- made before the oldest outstanding read-clear of the bank remain, or while
--- the output register holds a read-clear of any bank.
+-- made before the oldest outstanding read-clear of the bank remain.
 function response_hold(b: Bank): boolean;
 begin
   if !ORDERED_PORTS | !head_read_clear(b) then return false; endif;
-  return bank[b].earlier != 0 | (resp_valid & resp_read_clear);
+  if bank[b].earlier != 0 then return true; endif;
+  return !OUTPUT_STOPS_EVERY_QUEUE & behind_output(b);
+end;
+
+function hold_kind(b: Bank): Hold;
+begin
+  if !response_hold(b) then return FREE; endif;
+  if bank[b].earlier != 0 then return FOR_RECORDS; endif;
+  return FOR_OUTPUT;
+end;
+
+-- No response leaves while a read-clear waits behind one of its bank in the
+-- output register. It is not held, so its bank takes no count at the end.
+function every_queue_stopped(): boolean;
+begin
+  return OUTPUT_STOPS_EVERY_QUEUE & exists b: Bank do behind_output(b) endexists;
+end;
+
+procedure note_holds(var held: Holds);
+begin
+  for b: Bank do held[b] := hold_kind(b); endfor;
+end;
+
+-- The arrival count is kept as the age of each waiting response, the steps
+-- of the count since it reached the hub, modulo STAMP_MOD. The select
+-- compares ages as the hub compares counts, and states that differ only in
+-- the count itself are one state. Ages that will never be read again, those
+-- of a held bank and those covered by the count at release, are kept at zero
+-- for the same reason.
+procedure count_step();
+var dead: 0..RESP_DEPTH;
+begin
+  for b: Bank do
+    alias k: bank[b] do
+      dead := k.covered;
+      if FRESH_COUNTS & response_hold(b) then dead := COVER_QUEUE ? k.resp_count : 1; endif;
+      for i: 0..RESP_DEPTH-1 do
+        if i < k.resp_count then
+          k.resp[i].age := i < dead ? 0 : (k.resp[i].age + 1) % STAMP_MOD;
+        endif;
+      endfor;
+      if k.covered != 0 then k.fresh := (k.fresh + 1) % STAMP_MOD; endif;
+    endalias;
+  endfor;
 end;
 
 function response_may_leave(b: Bank): boolean;
 begin
-  if bank[b].resp_count = 0 then return false; endif;
+  if bank[b].resp_count = 0 | every_queue_stopped() then return false; endif;
   if HOLD_OWN_QUEUE_ONLY then return !response_hold(b); endif;
   return forall c: Bank do !response_hold(c) endforall;
 end;
@@ -245,7 +326,13 @@
   return count;
 end;
 
--- The waiting response with the oldest stamp among those that may leave
+function head_age(b: Bank): Stamp;
+begin
+  if bank[b].covered != 0 then return bank[b].fresh; endif;
+  return bank[b].resp[0].age;
+end;
+
+-- The waiting response with the largest age among those that may leave
 function oldest(): Bank;
 var pick: Bank; found: boolean;
 begin
@@ -256,7 +343,7 @@
       if !found then
         pick := c;
         found := true;
-      elsif age(bank[c].resp[0].stamp) > age(bank[pick].resp[0].stamp) then
+      elsif head_age(c) > head_age(pick) then
         pick := c;
       endif;
     endif;
@@ -264,6 +351,59 @@
   return pick;
 end;
 
+-- ARRIVAL ORDER
+
+function place(list: OrderList; count: OrderCount; b: Bank): OrderCount;
+begin
+  for i: 0..BANKS*RESP_DEPTH-1 do
+    if i < count then if list[i] = b then return i; endif; endif;
+  endfor;
+  return count;
+end;
+
+procedure remove_first(var list: OrderList; var count: OrderCount; b: Bank);
+var at: OrderCount;
+begin
+  at := place(list, count, b);
+  if at = count then error "no waiting response of the bank in the arrival order"; endif;
+  for i: 0..BANKS*RESP_DEPTH-2 do
+    if i >= at & i + 1 < count then list[i] := list[i+1]; endif;
+  endfor;
+  undefine list[count-1];
+  count := count - 1;
+end;
+
+-- The entries of the released banks go last. Banks released in one step
+-- share one count, so they go in bank order, which is the tie-break of the
+-- select.
+procedure move_last(released: Banks);
+var list: OrderList; count: OrderCount;
+begin
+  undefine list;
+  count := 0;
+  for i: 0..BANKS*RESP_DEPTH-1 do
+    if i < order_count then
+      if !released[order[i]] then
+        list[count] := order[i];
+        count := count + 1;
+      endif;
+    endif;
+  endfor;
+  for b: Bank do
+    if released[b] then
+      for i: 0..BANKS*RESP_DEPTH-1 do
+        if i < order_count then
+          if order[i] = b then
+            list[count] := b;
+            count := count + 1;
+          endif;
+        endif;
+      endfor;
+    endif;
+  endfor;
+  order := list;
+end;
+
 -- START
 
 startstate "after the sweep"
@@ -283,6 +423,8 @@
     bank[b].outstanding := 0;
     bank[b].earlier := 0;
     for i: 0..RESP_DEPTH-1 do bank[b].written[i] := false; endfor;
+    undefine bank[b].fresh;
+    bank[b].covered := 0;
     free[b] := QUEUE_DEPTH;
   endfor;
   for s: 0..1 do
@@ -290,13 +432,14 @@
     beat[s].valid := false;
   endfor;
   cmd_ready := INGRESS;
-  arrivals := 0;
   resp_valid := false;
   undefine resp_bank;
   undefine resp_read_clear;
   undefine resp_records;
   undefine order;
   order_count := 0;
+  undefine plain_order;
+  plain_count := 0;
   undefine hub;
   hub_count := 0;
   next_bank := 0;
@@ -369,6 +512,35 @@
   end;
 endruleset;
 
+-- RELEASE
+
+-- A hold that ended in this step counts as ending on this edge. No response
+-- reaches the hub on an edge that ends a hold in this model, so the step
+-- always comes.
+procedure release_holds(held: Holds);
+var released: Banks; moved: Banks; any: boolean;
+begin
+  any := false;
+  for b: Bank do
+    released[b] := held[b] != FREE & !response_hold(b);
+    if released[b] then any := true; endif;
+    moved[b] := held[b] = FOR_RECORDS & hold_kind(b) != FOR_RECORDS;
+  endfor;
+  if OLDEST_FIRST then
+    for b: Bank do
+      if released[b] & FRESH_COUNTS then
+        bank[b].fresh := 0;
+        bank[b].covered := COVER_QUEUE ? bank[b].resp_count : 1;
+        for i: 0..RESP_DEPTH-1 do
+          if i < bank[b].covered then bank[b].resp[i].age := 0; endif;
+        endfor;
+      endif;
+    endfor;
+    if ARRIVAL_AT_RELEASE & exists b: Bank do moved[b] endexists then move_last(moved); endif;
+    if any & RELEASE_BUMP then count_step(); endif;
+  endif;
+end;
+
 -- BANK MESSAGES
 
 ruleset b: Bank do
@@ -412,7 +584,9 @@
     rule "bank writes"
       bank[b].flight_count > 0 & (bank[b].flight[0] = U | !wrap) & (WRAPS | !wrap)
     ==>
+    var held: Holds;
     begin
+      note_holds(held);
       alias k: bank[b] do
         if k.flight[0] = U then
           if wrap then
@@ -424,7 +598,7 @@
           endif;
         else
           if k.resp_count >= RESP_DEPTH then error "response arrives at a full response queue"; endif;
-          k.resp[k.resp_count].stamp := arrivals;
+          k.resp[k.resp_count].age := 0;
           k.resp[k.resp_count].read_clear := k.flight[0] = RC;
           if STALE_HEAD then
             for i: 0..RESP_DEPTH-1 do
@@ -433,6 +607,7 @@
             k.written[RESP_DEPTH-1] := k.flight[0] = RC;
           endif;
           k.resp[k.resp_count].records := 0;
+          k.resp[k.resp_count].during_hold := exists c: Bank do c != b & response_hold(c) endexists;
           if k.flight[0] = RC then
             k.resp[k.resp_count].records := k.spill_count + spill_at_hub(b);
             if ORDERED_PORTS then k.outstanding := k.outstanding + 1; endif;
@@ -441,7 +616,11 @@
           if OLDEST_FIRST then
             order[order_count] := b;
             order_count := order_count + 1;
-            arrivals := (arrivals + 1) % STAMP_MOD;
+            if LOOSE_ORDER_CHECK then
+              plain_order[plain_count] := b;
+              plain_count := plain_count + 1;
+            endif;
+            count_step();
           endif;
         endif;
         for i: 0..IN_FLIGHT-1 do
@@ -450,6 +629,7 @@
         undefine k.flight[k.flight_count-1];
         k.flight_count := k.flight_count - 1;
       endalias;
+      release_holds(held);
     end;
   endruleset;
 
@@ -466,24 +646,53 @@
 
 -- RESPONSE PATH
 
+-- A response held only for a read-clear of its bank in the output register
+-- keeps its place, so it must not be passed either.
+function in_line(c: Bank): boolean;
+begin
+  return response_may_leave(c) | hold_kind(c) = FOR_OUTPUT;
+end;
+
 -- The output register must take the first response in arrival order among
--- those that may leave.
+-- those in line.
 procedure check_arrival_order(pick: Bank);
 var first: 0..BANKS*RESP_DEPTH;
 begin
-  first := order_count;
-  for i: 0..BANKS*RESP_DEPTH-1 do
-    if i < order_count & first = order_count then
-      if response_may_leave(order[i]) then first := i; endif;
-    endif;
-  endfor;
-  assert first < order_count "response sent ahead of an older one";
-  assert order[first] = pick "response sent ahead of an older one";
-  for i: 0..BANKS*RESP_DEPTH-2 do
-    if i >= first & i + 1 < order_count then order[i] := order[i+1]; endif;
-  endfor;
-  undefine order[order_count-1];
-  order_count := order_count - 1;
+  if LOOSE_ORDER_CHECK then
+    for c: Bank do
+      if c != pick & in_line(c) then
+        assert place(order, order_count, c) > place(order, order_count, pick)
+               | place(plain_order, plain_count, c) > place(plain_order, plain_count, pick)
+          "response sent ahead of an older one";
+      endif;
+    endfor;
+    remove_first(plain_order, plain_count, pick);
+  else
+    first := order_count;
+    for i: 0..BANKS*RESP_DEPTH-1 do
+      if i < order_count & first = order_count then
+        if in_line(order[i]) then
+          first := i;
+        endif;
+      endif;
+    endfor;
+    assert first < order_count "response sent ahead of an older one";
+    assert order[first] = pick "response sent ahead of an older one";
+  endif;
+  remove_first(order, order_count, pick);
+end;
+
+-- The runs with the hub's ordering must reach these cases.
+procedure cover_passing(pick: Bank);
+begin
+  cover "read taken while a read-clear of the other bank is held for records"
+    !ORDERED_PORTS
+    | (!bank[pick].resp[0].read_clear
+       & exists c: Bank do c != pick & response_hold(c) & bank[c].earlier != 0 endexists);
+  cover "response taken ahead of a released read-clear that was held when it arrived"
+    !ORDERED_PORTS
+    | (bank[pick].resp[0].during_hold
+       & exists c: Bank do c != pick & head_read_clear(c) & !response_hold(c) endexists);
 end;
 
 procedure load_response(pick: Bank);
@@ -498,7 +707,22 @@
     endfor;
     undefine k.resp[k.resp_count-1];
     k.resp_count := k.resp_count - 1;
+    if k.covered > 0 then
+      k.covered := k.covered - 1;
+      if k.covered = 0 then undefine k.fresh; endif;
+    endif;
   endalias;
+
+  -- responses that passed it
+  if resp_read_clear then
+    for c: Bank do
+      if c != pick then
+        for i: 0..RESP_DEPTH-1 do
+          if i < bank[c].resp_count then bank[c].resp[i].during_hold := false; endif;
+        endfor;
+      endif;
+    endfor;
+  endif;
 end;
 
 procedure transfer_response();
@@ -560,8 +784,11 @@
 rule "response transferred"
   resp_valid
 ==>
+var held: Holds;
 begin
+  note_holds(held);
   transfer_response();
+  release_holds(held);
 end;
 
 ruleset pick: Bank do
@@ -569,9 +796,13 @@
   rule "response output register loads"
     !resp_valid & response_may_leave(pick) & (!OLDEST_FIRST | pick = oldest())
   ==>
+  var held: Holds;
   begin
+    note_holds(held);
+    cover_passing(pick);
     if OLDEST_FIRST then check_arrival_order(pick); endif;
     load_response(pick);
+    release_holds(held);
   end;
 
   -- The register reloads on the edge of a transfer, so the hold of the next
@@ -579,10 +810,14 @@
   rule "response transferred and the next loaded"
     READ_CLEARS & resp_valid & response_may_leave(pick) & (!OLDEST_FIRST | pick = oldest())
   ==>
+  var held: Holds;
   begin
+    note_holds(held);
+    cover_passing(pick);
     if OLDEST_FIRST then check_arrival_order(pick); endif;
     transfer_response();
     load_response(pick);
+    release_holds(held);
   end;
 
 endruleset;
@@ -629,7 +864,9 @@
 rule "spill record transferred"
   spill_valid
 ==>
+var held: Holds;
 begin
+  note_holds(held);
   if CHECK_LATER_RECORDS then
     assert spill_clears = 0 "record of a later update transferred ahead of a read-clear response";
   endif;
@@ -657,6 +894,7 @@
   spill_valid := false;
   undefine spill_bank;
   undefine spill_clears;
+  release_holds(held);
 end;
 
 -- PROPERTIES
@@ -688,14 +926,18 @@
   !ORDERED_PORTS | !CHECK_EARLIER_COUNT
   | forall b: Bank do bank[b].earlier = records_with_clears(b, 0) endforall;
 
--- A hold for records of the bank stops every response, so it must come from
--- a read-clear still in the queue. The hold for a read-clear in the output
--- register lasts until that one is transferred and costs one cycle at most.
+-- With the release 1.1 hold, a hold for records of the bank stops every
+-- response, so it must come from a read-clear still in the queue. The wait
+-- for a read-clear in the output register lasts until that one is
+-- transferred and costs one cycle at most.
 invariant "responses stopped by a read-clear that has left its queue"
   forall b: Bank do
     (response_hold(b) & bank[b].earlier != 0) -> bank[b].resp_count > 0
   endforall;
 
+invariant "count at release kept for more responses than wait"
+  forall b: Bank do bank[b].covered <= bank[b].resp_count endforall;
+
 -- The runs with the hub's ordering must reach these cases.
 cover "two read-clears of a bank outstanding with a record between them"
   !ORDERED_PORTS
@@ -713,14 +955,9 @@
      & bank[resp_bank].earlier = 0
      & bank[resp_bank].spill_count > 0 & bank[resp_bank].spill[0].ahead = 1);
 
-cover "read held behind a read-clear of the other bank"
-  !ORDERED_PORTS
-  | exists b: Bank do
-      exists c: Bank do
-        b != c & response_hold(b) & bank[b].earlier != 0
-        & bank[c].resp_count > 0 & !bank[c].resp[0].read_clear
-      endexists
-    endexists;
+cover "response of the other bank waiting while every queue stops"
+  !ORDERED_PORTS | !OUTPUT_STOPS_EVERY_QUEUE
+  | (every_queue_stopped() & bank[(resp_bank + 1) % BANKS].resp_count > 0);
 
 cover "read-clear at the port of an idle bank with a later record waiting"
   !ORDERED_PORTS
