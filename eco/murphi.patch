diff -ruN a/model/murphi/Makefile b/model/murphi/Makefile
--- a/model/murphi/Makefile
+++ b/model/murphi/Makefile
@@ -10,8 +10,10 @@
 
 # Each run is a model, a set of constants to change and the error it must
 # find. A run with no expected error must pass.
-PASS_RUNS := pipe_main pipe_parity msg_spill msg_responses
-ERROR_RUNS := pipe_old_stop pipe_store_clear pipe_idle_pair msg_old_stop msg_stamp
+PASS_RUNS := pipe_main pipe_parity msg_spill msg_responses order_main order_held_stamp
+ERROR_RUNS := pipe_old_stop pipe_store_clear pipe_idle_pair msg_old_stop msg_stamp \
+  order_old_earlier order_old_later order_bank_clock order_shallow order_own_hold \
+  order_no_reload order_no_reload_underflow order_stale_head
 RUNS := $(PASS_RUNS) $(ERROR_RUNS)
 
 pipe_main_MODEL := stc_bank_pipe
@@ -23,6 +25,8 @@
 pipe_old_stop_SET := PACKET_FIELD=2 OLD_SPILL_STOP=true
 pipe_old_stop_EXPECT := spill record lost at a full spill queue
 
+# The bank model drains its queues with no hold at the hub, as release 1.0
+# does. The order runs below check the hold.
 pipe_store_clear_MODEL := stc_bank_pipe
 pipe_store_clear_SET := PACKET_FIELD=2 CHECK_STORE_CLEAR=true
 pipe_store_clear_EXPECT := read-clear response leaves ahead of a spill record
@@ -44,6 +48,62 @@
 msg_stamp_SET := WRAPS=false RESP_DEPTH=2 STAMP_MOD=4
 msg_stamp_EXPECT := response sent ahead of an older one
 
+# Read-clear order. Entries go straight into the bank queues, and the output
+# register may take any response that may leave, which covers the
+# oldest-first select. The two old runs are release 1.0 and find one
+# direction each.
+ORDER_SET := INGRESS=false READ_CLEARS=true OLDEST_FIRST=false QUEUE_DEPTH=1 RESP_DEPTH=2 SPILL_DEPTH=2
+
+order_main_MODEL := stc_messages
+order_main_SET := $(ORDER_SET) ORDERED_PORTS=true
+
+order_old_earlier_MODEL := stc_messages
+order_old_earlier_SET := $(ORDER_SET) CHECK_LATER_RECORDS=false
+order_old_earlier_EXPECT := read-clear response transferred ahead of a record of an earlier update
+
+order_old_later_MODEL := stc_messages
+order_old_later_SET := $(ORDER_SET) CHECK_EARLIER_RECORDS=false
+order_old_later_EXPECT := record of a later update transferred ahead of a read-clear response
+
+order_bank_clock_MODEL := stc_messages
+order_bank_clock_SET := $(ORDER_SET) ORDERED_PORTS=true COUNTS_ON_BANK_CLOCK=true
+order_bank_clock_EXPECT := record held with no earlier read-clear outstanding
+
+# One response credit is too few for the cases that order_main must reach.
+order_shallow_MODEL := stc_messages
+order_shallow_SET := $(ORDER_SET) ORDERED_PORTS=true RESP_DEPTH=1
+order_shallow_EXPECT := cover "two read-clears of a bank outstanding with a record between them" not hit
+
+# The oldest-first select with arrival stamps, which checks that no response
+# passes a held read-clear. Five stamps are the fewest above the four
+# responses that can wait.
+order_held_stamp_MODEL := stc_messages
+order_held_stamp_SET := $(ORDER_SET) ORDERED_PORTS=true OLDEST_FIRST=true SPILL_DEPTH=1 STAMP_MOD=5
+
+# With the hold on its own queue only, the responses of the other bank pass a
+# held read-clear until its arrival stamp wraps, and the oldest-first select
+# then takes a newer response. No arrival count is wide enough, because the
+# hold has no time limit.
+order_own_hold_MODEL := stc_messages
+order_own_hold_SET := $(order_held_stamp_SET) HOLD_OWN_QUEUE_ONLY=true
+order_own_hold_EXPECT := response sent ahead of an older one
+
+# Without the reload at the transfer of the oldest read-clear, the count of
+# earlier records misses the records between it and the next one.
+order_no_reload_MODEL := stc_messages
+order_no_reload_SET := $(ORDER_SET) ORDERED_PORTS=true EARLIER_RELOAD=false
+order_no_reload_EXPECT := earlier count differs from the records before the oldest read-clear
+
+order_no_reload_underflow_MODEL := stc_messages
+order_no_reload_underflow_SET := $(ORDER_SET) ORDERED_PORTS=true EARLIER_RELOAD=false CHECK_EARLIER_COUNT=false
+order_no_reload_underflow_EXPECT := record transferred with no earlier record counted
+
+# An empty response queue whose head slot holds an old read-clear stops
+# every response while its bank has records to send.
+order_stale_head_MODEL := stc_messages
+order_stale_head_SET := $(ORDER_SET) ORDERED_PORTS=true STALE_HEAD=true
+order_stale_head_EXPECT := responses stopped by a read-clear that has left its queue
+
 # TARGETS
 
 .PHONY: all clean
diff -ruN a/model/murphi/stc_messages.m b/model/murphi/stc_messages.m
--- a/model/murphi/stc_messages.m
+++ b/model/murphi/stc_messages.m
@@ -15,10 +15,51 @@
   -- record lost.
   OLD_SPILL_STOP: false;
 
+  -- Set to false to write entries straight into a bank queue with a free
+  -- entry, one at a time, instead of through the ingress register. That
+  -- covers every order in which the ingress can fill a bank queue.
+  INGRESS: true;
+
+  READ_CLEARS: false;      -- commands may be read-clears
+
+  -- Hold a read-clear's response until every record made before it in its
+  -- bank has been transferred, and hold every record made after it until
+  -- that response has been transferred. Set to false for release 1.0.
+  ORDERED_PORTS: false;
+
+  -- Count read-clears only on edges of the bank clock. Set to true to see a
+  -- transfer missed while the bank is idle.
+  COUNTS_ON_BANK_CLOCK: false;
+
+  -- The output register takes the waiting response that reached the hub
+  -- first. Set to false to let it take any response that may leave.
+  OLDEST_FIRST: true;
+
+  -- A held read-clear stops the response queues of every bank. Set to true
+  -- to stop only its own queue and see a held read-clear overtaken.
+  HOLD_OWN_QUEUE_ONLY: false;
+
+  -- Read the read-clear bit of an empty response queue from its head slot,
+  -- which still holds the entry written RESP_DEPTH responses earlier. Set to
+  -- true to see a stale read-clear stop every response.
+  STALE_HEAD: false;
+
+  -- Reload the count of records ahead of a bank's oldest read-clear when that
+  -- read-clear is transferred. Set to false to see the next one leave early.
+  EARLIER_RELOAD: true;
+
+  -- Port checks of the read-clear order, one for each direction, and the
+  -- check of the count of earlier records against the records themselves
+  CHECK_EARLIER_RECORDS: true;
+  CHECK_LATER_RECORDS: true;
+  CHECK_EARLIER_COUNT: true;
+
 type
   Bank: 0..BANKS-1;
-  Opcode: enum { U, R };   -- a read-clear travels as a read
+  Opcode: enum { U, R, RC };
   Stamp: 0..STAMP_MOD-1;
+  Clears: 0..RESP_DEPTH;                        -- read-clears of one bank
+  Records: 0..SPILL_DEPTH+SPILL_HUB_DEPTH+1;    -- records of one bank
 
   Slot: record
     valid: boolean;
@@ -28,6 +69,18 @@
 
   Waiting: record
     stamp: Stamp;
+    read_clear: boolean;
+    records: Records;      -- earlier records of its bank not yet transferred
+  end;
+
+  SpillRecord: record
+    ahead: Clears;         -- read-clears outstanding when it was made
+    clears: Clears;        -- earlier read-clears not yet transferred
+  end;
+
+  HubRecord: record
+    bank: Bank;
+    clears: Clears;
   end;
 
   BankState: record
@@ -38,9 +91,13 @@
     credits: 0..RESP_DEPTH;          -- response credits held by the bank
     credits_back: 0..RESP_DEPTH;     -- response credits on their way back
     entry_credits: 0..QUEUE_DEPTH;   -- queue credits on their way to the ingress
+    spill: array [0..SPILL_DEPTH-1] of SpillRecord;
     spill_count: 0..SPILL_DEPTH;
     resp: array [0..RESP_DEPTH-1] of Waiting;
     resp_count: 0..RESP_DEPTH;
+    outstanding: Clears;             -- read-clears at the hub, as the hub counts them
+    earlier: Records;                -- records made before the oldest of them
+    written: array [0..RESP_DEPTH-1] of boolean;   -- read-clear bits of the last writes, oldest first
   end;
 
 -- STATE
@@ -57,15 +114,18 @@
   arrivals: Stamp;
   resp_valid: boolean;
   resp_bank: Bank;
+  resp_read_clear: boolean;
+  resp_records: Records;
   order: array [0..BANKS*RESP_DEPTH-1] of Bank;   -- waiting responses by arrival
   order_count: 0..BANKS*RESP_DEPTH;
 
   -- spill path
-  hub: array [0..SPILL_HUB_DEPTH-1] of Bank;
+  hub: array [0..SPILL_HUB_DEPTH-1] of HubRecord;
   hub_count: 0..SPILL_HUB_DEPTH;
   next_bank: Bank;                   -- round-robin pointer
   spill_valid: boolean;
   spill_bank: Bank;
+  spill_clears: Clears;
 
 -- HELPERS
 
@@ -110,12 +170,100 @@
 begin
   n := 0;
   for i: 0..SPILL_HUB_DEPTH-1 do
-    if i < hub_count then if hub[i] = b then n := n + 1; endif; endif;
+    if i < hub_count then if hub[i].bank = b then n := n + 1; endif; endif;
   endfor;
   if spill_valid then if spill_bank = b then n := n + 1; endif; endif;
   return n;
 end;
 
+function clears_at_hub(b: Bank): Clears;
+var n: Clears;
+begin
+  n := 0;
+  for i: 0..RESP_DEPTH-1 do
+    if i < bank[b].resp_count then if bank[b].resp[i].read_clear then n := n + 1; endif; endif;
+  endfor;
+  if resp_valid then if resp_bank = b & resp_read_clear then n := n + 1; endif; endif;
+  return n;
+end;
+
+function bank_idle(b: Bank): boolean;
+begin
+  return bank[b].queue_count = 0 & bank[b].flight_count = 0;
+end;
+
+function decode(k: 0..2): Opcode;
+begin
+  switch k
+  case 0: return U;
+  case 1: return R;
+  else return RC;
+  endswitch;
+end;
+
+-- READ-CLEAR ORDER
+
+function record_may_leave(b: Bank): boolean;
+begin
+  if bank[b].spill_count = 0 then return false; endif;
+  return !ORDERED_PORTS | bank[b].spill[0].ahead = 0;
+end;
+
+function head_read_clear(b: Bank): boolean;
+begin
+  if bank[b].resp_count > 0 then return bank[b].resp[0].read_clear; endif;
+  return STALE_HEAD & bank[b].written[0];
+end;
+
+-- A read-clear at the head of its queue is held while records of its bank
+-- made before the oldest outstanding read-clear of the bank remain, or while
+-- the output register holds a read-clear of any bank.
+function response_hold(b: Bank): boolean;
+begin
+  if !ORDERED_PORTS | !head_read_clear(b) then return false; endif;
+  return bank[b].earlier != 0 | (resp_valid & resp_read_clear);
+end;
+
+function response_may_leave(b: Bank): boolean;
+begin
+  if bank[b].resp_count = 0 then return false; endif;
+  if HOLD_OWN_QUEUE_ONLY then return !response_hold(b); endif;
+  return forall c: Bank do !response_hold(c) endforall;
+end;
+
+function records_with_clears(b: Bank; n: Clears): Records;
+var count: Records;
+begin
+  count := 0;
+  for i: 0..SPILL_DEPTH-1 do
+    if i < bank[b].spill_count then if bank[b].spill[i].clears = n then count := count + 1; endif; endif;
+  endfor;
+  for i: 0..SPILL_HUB_DEPTH-1 do
+    if i < hub_count then if hub[i].bank = b & hub[i].clears = n then count := count + 1; endif; endif;
+  endfor;
+  if spill_valid then if spill_bank = b & spill_clears = n then count := count + 1; endif; endif;
+  return count;
+end;
+
+-- The waiting response with the oldest stamp among those that may leave
+function oldest(): Bank;
+var pick: Bank; found: boolean;
+begin
+  found := false;
+  undefine pick;
+  for c: Bank do
+    if response_may_leave(c) then
+      if !found then
+        pick := c;
+        found := true;
+      elsif age(bank[c].resp[0].stamp) > age(bank[pick].resp[0].stamp) then
+        pick := c;
+      endif;
+    endif;
+  endfor;
+  return pick;
+end;
+
 -- START
 
 startstate "after the sweep"
@@ -128,19 +276,25 @@
     bank[b].credits := RESP_DEPTH;
     bank[b].credits_back := 0;
     bank[b].entry_credits := 0;
+    undefine bank[b].spill;
     bank[b].spill_count := 0;
     undefine bank[b].resp;
     bank[b].resp_count := 0;
+    bank[b].outstanding := 0;
+    bank[b].earlier := 0;
+    for i: 0..RESP_DEPTH-1 do bank[b].written[i] := false; endfor;
     free[b] := QUEUE_DEPTH;
   endfor;
   for s: 0..1 do
     undefine beat[s];
     beat[s].valid := false;
   endfor;
-  cmd_ready := true;
+  cmd_ready := INGRESS;
   arrivals := 0;
   resp_valid := false;
   undefine resp_bank;
+  undefine resp_read_clear;
+  undefine resp_records;
   undefine order;
   order_count := 0;
   undefine hub;
@@ -148,6 +302,7 @@
   next_bank := 0;
   spill_valid := false;
   undefine spill_bank;
+  undefine spill_clears;
 end;
 
 -- INGRESS EDGE
@@ -156,9 +311,11 @@
 -- written into the bank queues, the free counts drop by its entries, a new
 -- beat may be accepted, and cmd_ready is registered from the counts before
 -- the edge.
-ruleset k0: 0..2*BANKS; k1: 0..2*BANKS do
+ruleset k0: 0..3*BANKS; k1: 0..3*BANKS do
   rule "ingress edge"
-    (cmd_ready | (k0 = 0 & k1 = 0))
+    INGRESS
+    & (cmd_ready | (k0 = 0 & k1 = 0))
+    & (READ_CLEARS | ((k0 = 0 | (k0 - 1) % 3 != 2) & (k1 = 0 | (k1 - 1) % 3 != 2)))
   ==>
   var ready: boolean; b: Bank;
   begin
@@ -188,19 +345,30 @@
     endfor;
     if k0 > 0 then
       beat[0].valid := true;
-      beat[0].bank := (k0 - 1) / 2;
-      beat[0].op := ((k0 - 1) % 2 = 0) ? U : R;
+      beat[0].bank := (k0 - 1) / 3;
+      beat[0].op := decode((k0 - 1) % 3);
     endif;
     if k1 > 0 then
       beat[1].valid := true;
-      beat[1].bank := (k1 - 1) / 2;
-      beat[1].op := ((k1 - 1) % 2 = 0) ? U : R;
+      beat[1].bank := (k1 - 1) / 3;
+      beat[1].op := decode((k1 - 1) % 3);
     endif;
 
     cmd_ready := ready;
   end;
 endruleset;
 
+ruleset b: Bank; k: 0..2 do
+  rule "entry written into a bank queue"
+    !INGRESS & free[b] > 0 & (READ_CLEARS | k != 2)
+  ==>
+  begin
+    bank[b].queue[bank[b].queue_count] := decode(k);
+    bank[b].queue_count := bank[b].queue_count + 1;
+    free[b] := free[b] - 1;
+  end;
+endruleset;
+
 -- BANK MESSAGES
 
 ruleset b: Bank do
@@ -222,7 +390,7 @@
   ==>
   begin
     alias k: bank[b] do
-      if k.queue[0] = R then k.credits := k.credits - 1; endif;
+      if k.queue[0] != U then k.credits := k.credits - 1; endif;
       k.flight[k.flight_count] := k.queue[0];
       k.flight_count := k.flight_count + 1;
       for i: 0..QUEUE_DEPTH-1 do
@@ -230,8 +398,12 @@
       endfor;
       undefine k.queue[k.queue_count-1];
       k.queue_count := k.queue_count - 1;
-      if k.entry_credits >= QUEUE_DEPTH then error "more queue credits than entries"; endif;
-      k.entry_credits := k.entry_credits + 1;
+      if !INGRESS then
+        free[b] := free[b] + 1;
+      else
+        if k.entry_credits >= QUEUE_DEPTH then error "more queue credits than entries"; endif;
+        k.entry_credits := k.entry_credits + 1;
+      endif;
     endalias;
   end;
 
@@ -245,15 +417,32 @@
         if k.flight[0] = U then
           if wrap then
             if k.spill_count >= SPILL_DEPTH then error "spill record arrives at a full spill queue"; endif;
+            k.spill[k.spill_count].ahead := k.outstanding;
+            if ORDERED_PORTS & k.outstanding = 0 then k.earlier := k.earlier + 1; endif;
+            k.spill[k.spill_count].clears := clears_at_hub(b);
             k.spill_count := k.spill_count + 1;
           endif;
         else
           if k.resp_count >= RESP_DEPTH then error "response arrives at a full response queue"; endif;
           k.resp[k.resp_count].stamp := arrivals;
+          k.resp[k.resp_count].read_clear := k.flight[0] = RC;
+          if STALE_HEAD then
+            for i: 0..RESP_DEPTH-1 do
+              if i + 1 < RESP_DEPTH then k.written[i] := k.written[i+1]; endif;
+            endfor;
+            k.written[RESP_DEPTH-1] := k.flight[0] = RC;
+          endif;
+          k.resp[k.resp_count].records := 0;
+          if k.flight[0] = RC then
+            k.resp[k.resp_count].records := k.spill_count + spill_at_hub(b);
+            if ORDERED_PORTS then k.outstanding := k.outstanding + 1; endif;
+          endif;
           k.resp_count := k.resp_count + 1;
-          order[order_count] := b;
-          order_count := order_count + 1;
-          arrivals := (arrivals + 1) % STAMP_MOD;
+          if OLDEST_FIRST then
+            order[order_count] := b;
+            order_count := order_count + 1;
+            arrivals := (arrivals + 1) % STAMP_MOD;
+          endif;
         endif;
         for i: 0..IN_FLIGHT-1 do
           if i + 1 < k.flight_count then k.flight[i] := k.flight[i+1]; endif;
@@ -277,67 +466,148 @@
 
 -- RESPONSE PATH
 
--- The output register takes the waiting response with the oldest stamp.
-rule "response output register loads"
-  !resp_valid & exists c: Bank do bank[c].resp_count > 0 endexists
-==>
-var pick: Bank; found: boolean;
+-- The output register must take the first response in arrival order among
+-- those that may leave.
+procedure check_arrival_order(pick: Bank);
+var first: 0..BANKS*RESP_DEPTH;
 begin
-  found := false;
-  undefine pick;
-  for c: Bank do
-    if bank[c].resp_count > 0 then
-      if !found then
-        pick := c;
-        found := true;
-      elsif age(bank[c].resp[0].stamp) > age(bank[pick].resp[0].stamp) then
-        pick := c;
-      endif;
+  first := order_count;
+  for i: 0..BANKS*RESP_DEPTH-1 do
+    if i < order_count & first = order_count then
+      if response_may_leave(order[i]) then first := i; endif;
     endif;
   endfor;
-
-  assert order_count > 0 & order[0] = pick "response sent ahead of an older one";
-  for i: 0..BANKS*RESP_DEPTH-1 do
-    if i + 1 < order_count then order[i] := order[i+1]; endif;
+  assert first < order_count "response sent ahead of an older one";
+  assert order[first] = pick "response sent ahead of an older one";
+  for i: 0..BANKS*RESP_DEPTH-2 do
+    if i >= first & i + 1 < order_count then order[i] := order[i+1]; endif;
   endfor;
   undefine order[order_count-1];
   order_count := order_count - 1;
+end;
 
+procedure load_response(pick: Bank);
+begin
+  resp_valid := true;
+  resp_bank := pick;
   alias k: bank[pick] do
+    resp_read_clear := k.resp[0].read_clear;
+    resp_records := k.resp[0].records;
     for i: 0..RESP_DEPTH-1 do
       if i + 1 < k.resp_count then k.resp[i] := k.resp[i+1]; endif;
     endfor;
     undefine k.resp[k.resp_count-1];
     k.resp_count := k.resp_count - 1;
   endalias;
-  resp_valid := true;
-  resp_bank := pick;
+end;
+
+procedure transfer_response();
+var b: Bank;
+begin
+  b := resp_bank;
+  if bank[b].credits_back >= RESP_DEPTH then error "response with no read outstanding"; endif;
+  bank[b].credits_back := bank[b].credits_back + 1;
+
+  if resp_read_clear then
+    if CHECK_EARLIER_RECORDS then
+      assert resp_records = 0 "read-clear response transferred ahead of a record of an earlier update";
+    endif;
+
+    -- records made after it
+    alias k: bank[b] do
+      for i: 0..SPILL_DEPTH-1 do
+        if i < k.spill_count then
+          if k.spill[i].clears > 0 then k.spill[i].clears := k.spill[i].clears - 1; endif;
+        endif;
+      endfor;
+    endalias;
+    for i: 0..SPILL_HUB_DEPTH-1 do
+      if i < hub_count then
+        if hub[i].bank = b & hub[i].clears > 0 then hub[i].clears := hub[i].clears - 1; endif;
+      endif;
+    endfor;
+    if spill_valid then
+      if spill_bank = b & spill_clears > 0 then spill_clears := spill_clears - 1; endif;
+    endif;
+
+    -- hub counts
+    if ORDERED_PORTS & !(COUNTS_ON_BANK_CLOCK & bank_idle(b)) then
+      alias k: bank[b] do
+        if EARLIER_RELOAD then
+          k.earlier := 0;
+          for i: 0..SPILL_DEPTH-1 do
+            if i < k.spill_count then
+              if k.spill[i].ahead = 1 then k.earlier := k.earlier + 1; endif;
+            endif;
+          endfor;
+        endif;
+        k.outstanding := k.outstanding - 1;
+        for i: 0..SPILL_DEPTH-1 do
+          if i < k.spill_count then
+            if k.spill[i].ahead > 0 then k.spill[i].ahead := k.spill[i].ahead - 1; endif;
+          endif;
+        endfor;
+      endalias;
+    endif;
+  endif;
+
+  resp_valid := false;
+  undefine resp_bank;
+  undefine resp_read_clear;
+  undefine resp_records;
 end;
 
 rule "response transferred"
   resp_valid
 ==>
 begin
-  if bank[resp_bank].credits_back >= RESP_DEPTH then error "response with no read outstanding"; endif;
-  bank[resp_bank].credits_back := bank[resp_bank].credits_back + 1;
-  resp_valid := false;
-  undefine resp_bank;
+  transfer_response();
 end;
 
+ruleset pick: Bank do
+
+  rule "response output register loads"
+    !resp_valid & response_may_leave(pick) & (!OLDEST_FIRST | pick = oldest())
+  ==>
+  begin
+    if OLDEST_FIRST then check_arrival_order(pick); endif;
+    load_response(pick);
+  end;
+
+  -- The register reloads on the edge of a transfer, so the hold of the next
+  -- response is decided before the transfer.
+  rule "response transferred and the next loaded"
+    READ_CLEARS & resp_valid & response_may_leave(pick) & (!OLDEST_FIRST | pick = oldest())
+  ==>
+  begin
+    if OLDEST_FIRST then check_arrival_order(pick); endif;
+    transfer_response();
+    load_response(pick);
+  end;
+
+endruleset;
+
 -- SPILL PATH
 
 rule "hub takes a spill record"
-  hub_count < SPILL_HUB_DEPTH & exists c: Bank do bank[c].spill_count > 0 endexists
+  hub_count < SPILL_HUB_DEPTH & exists c: Bank do record_may_leave(c) endexists
 ==>
 var pick: Bank;
 begin
-  if bank[next_bank].spill_count > 0 then
+  if record_may_leave(next_bank) then
     pick := next_bank;
   else
     pick := (next_bank + 1) % BANKS;
   endif;
-  bank[pick].spill_count := bank[pick].spill_count - 1;
-  hub[hub_count] := pick;
+  alias k: bank[pick] do
+    hub[hub_count].bank := pick;
+    hub[hub_count].clears := k.spill[0].clears;
+    for i: 0..SPILL_DEPTH-1 do
+      if i + 1 < k.spill_count then k.spill[i] := k.spill[i+1]; endif;
+    endfor;
+    undefine k.spill[k.spill_count-1];
+    k.spill_count := k.spill_count - 1;
+  endalias;
   hub_count := hub_count + 1;
   next_bank := (pick + 1) % BANKS;
 end;
@@ -347,7 +617,8 @@
 ==>
 begin
   spill_valid := true;
-  spill_bank := hub[0];
+  spill_bank := hub[0].bank;
+  spill_clears := hub[0].clears;
   for i: 0..SPILL_HUB_DEPTH-1 do
     if i + 1 < hub_count then hub[i] := hub[i+1]; endif;
   endfor;
@@ -359,8 +630,33 @@
   spill_valid
 ==>
 begin
+  if CHECK_LATER_RECORDS then
+    assert spill_clears = 0 "record of a later update transferred ahead of a read-clear response";
+  endif;
+
+  -- read-clears made after it
+  alias k: bank[spill_bank] do
+    for i: 0..RESP_DEPTH-1 do
+      if i < k.resp_count then
+        if k.resp[i].records > 0 then k.resp[i].records := k.resp[i].records - 1; endif;
+      endif;
+    endfor;
+  endalias;
+  if resp_valid then
+    if resp_bank = spill_bank & resp_records > 0 then resp_records := resp_records - 1; endif;
+  endif;
+
+  -- hub count
+  if ORDERED_PORTS then
+    alias k: bank[spill_bank] do
+      if k.earlier = 0 then error "record transferred with no earlier record counted"; endif;
+      k.earlier := k.earlier - 1;
+    endalias;
+  endif;
+
   spill_valid := false;
   undefine spill_bank;
+  undefine spill_clears;
 end;
 
 -- PROPERTIES
@@ -378,3 +674,55 @@
 
 invariant "cmd_ready only with room for two beats"
   cmd_ready -> forall b: Bank do free[b] - in_beat(b) >= 2 endforall;
+
+-- A record that waits for more read-clears than were made before it would
+-- wait until a later one leaves, which then overtakes it.
+invariant "record held with no earlier read-clear outstanding"
+  forall b: Bank do
+    forall i: 0..SPILL_DEPTH-1 do
+      i < bank[b].spill_count -> bank[b].spill[i].ahead <= bank[b].spill[i].clears
+    endforall
+  endforall;
+
+invariant "earlier count differs from the records before the oldest read-clear"
+  !ORDERED_PORTS | !CHECK_EARLIER_COUNT
+  | forall b: Bank do bank[b].earlier = records_with_clears(b, 0) endforall;
+
+-- A hold for records of the bank stops every response, so it must come from
+-- a read-clear still in the queue. The hold for a read-clear in the output
+-- register lasts until that one is transferred and costs one cycle at most.
+invariant "responses stopped by a read-clear that has left its queue"
+  forall b: Bank do
+    (response_hold(b) & bank[b].earlier != 0) -> bank[b].resp_count > 0
+  endforall;
+
+-- The runs with the hub's ordering must reach these cases.
+cover "two read-clears of a bank outstanding with a record between them"
+  !ORDERED_PORTS
+  | exists b: Bank do
+      clears_at_hub(b) = 2
+      & exists i: 0..SPILL_DEPTH-1 do
+          i < bank[b].spill_count & bank[b].spill[i].clears = 1
+        endexists
+    endexists;
+
+cover "read-clear held behind one of its bank in the output register"
+  !ORDERED_PORTS
+  | (resp_valid & resp_read_clear
+     & bank[resp_bank].resp_count > 0 & bank[resp_bank].resp[0].read_clear
+     & bank[resp_bank].earlier = 0
+     & bank[resp_bank].spill_count > 0 & bank[resp_bank].spill[0].ahead = 1);
+
+cover "read held behind a read-clear of the other bank"
+  !ORDERED_PORTS
+  | exists b: Bank do
+      exists c: Bank do
+        b != c & response_hold(b) & bank[b].earlier != 0
+        & bank[c].resp_count > 0 & !bank[c].resp[0].read_clear
+      endexists
+    endexists;
+
+cover "read-clear at the port of an idle bank with a later record waiting"
+  !ORDERED_PORTS
+  | (resp_valid & resp_read_clear & bank_idle(resp_bank)
+     & bank[resp_bank].spill_count > 0 & bank[resp_bank].spill[0].ahead > 0);
