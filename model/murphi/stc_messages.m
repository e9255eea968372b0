-- SIZES AND SWITCHES

const
  BANKS: 2;
  QUEUE_DEPTH: 4;          -- the ready rule reserves four entries
  READY_FREE: 4;           -- free entries every bank needs for cmd_ready
  IN_FLIGHT: 1;            -- operations issued and not yet written
  RESP_DEPTH: 1;
  SPILL_DEPTH: 1;
  SPILL_HUB_DEPTH: 1;
  STAMP_MOD: 4;            -- arrival count of the hub response queues
  WRAPS: true;             -- updates may wrap and send a spill record

  -- Stop only for the updates already in flight. Set to true to see a spill
  -- record lost.
  OLD_SPILL_STOP: false;

type
  Bank: 0..BANKS-1;
  Opcode: enum { U, R };   -- a read-clear travels as a read
  Stamp: 0..STAMP_MOD-1;

  Slot: record
    valid: boolean;
    bank: Bank;
    op: Opcode;
  end;

  Waiting: record
    stamp: Stamp;
  end;

  BankState: record
    queue: array [0..QUEUE_DEPTH-1] of Opcode;
    queue_count: 0..QUEUE_DEPTH;
    flight: array [0..IN_FLIGHT-1] of Opcode;
    flight_count: 0..IN_FLIGHT;
    credits: 0..RESP_DEPTH;          -- response credits held by the bank
    credits_back: 0..RESP_DEPTH;     -- response credits on their way back
    entry_credits: 0..QUEUE_DEPTH;   -- queue credits on their way to the ingress
    spill_count: 0..SPILL_DEPTH;
    resp: array [0..RESP_DEPTH-1] of Waiting;
    resp_count: 0..RESP_DEPTH;
  end;

-- STATE

var
  bank: array [Bank] of BankState;

  -- ingress
  beat: array [0..1] of Slot;        -- ingress register
  free: array [Bank] of 0..QUEUE_DEPTH;
  cmd_ready: boolean;

  -- response path
  arrivals: Stamp;
  resp_valid: boolean;
  resp_bank: Bank;
  order: array [0..BANKS*RESP_DEPTH-1] of Bank;   -- waiting responses by arrival
  order_count: 0..BANKS*RESP_DEPTH;

  -- spill path
  hub: array [0..SPILL_HUB_DEPTH-1] of Bank;
  hub_count: 0..SPILL_HUB_DEPTH;
  next_bank: Bank;                   -- round-robin pointer
  spill_valid: boolean;
  spill_bank: Bank;

-- HELPERS

function in_beat(b: Bank): 0..2;
var n: 0..2;
begin
  n := 0;
  for s: 0..1 do
    if beat[s].valid then if beat[s].bank = b then n := n + 1; endif; endif;
  endfor;
  return n;
end;

function updates_in_flight(b: Bank): 0..IN_FLIGHT;
var n: 0..IN_FLIGHT;
begin
  n := 0;
  for i: 0..IN_FLIGHT-1 do
    if i < bank[b].flight_count then if bank[b].flight[i] = U then n := n + 1; endif; endif;
  endfor;
  return n;
end;

function reads_in_flight(b: Bank): 0..IN_FLIGHT;
begin
  return bank[b].flight_count - updates_in_flight(b);
end;

function age(s: Stamp): 0..STAMP_MOD-1;
begin
  return (arrivals + STAMP_MOD - s) % STAMP_MOD;
end;

function reads_at_port(b: Bank): 0..1;
begin
  if resp_valid then if resp_bank = b then return 1; endif; endif;
  return 0;
end;

function spill_at_hub(b: Bank): 0..SPILL_HUB_DEPTH+1;
var n: 0..SPILL_HUB_DEPTH+1;
begin
  n := 0;
  for i: 0..SPILL_HUB_DEPTH-1 do
    if i < hub_count then if hub[i] = b then n := n + 1; endif; endif;
  endfor;
  if spill_valid then if spill_bank = b then n := n + 1; endif; endif;
  return n;
end;

-- START

startstate "after the sweep"
begin
  for b: Bank do
    undefine bank[b].queue;
    bank[b].queue_count := 0;
    undefine bank[b].flight;
    bank[b].flight_count := 0;
    bank[b].credits := RESP_DEPTH;
    bank[b].credits_back := 0;
    bank[b].entry_credits := 0;
    bank[b].spill_count := 0;
    undefine bank[b].resp;
    bank[b].resp_count := 0;
    free[b] := QUEUE_DEPTH;
  endfor;
  for s: 0..1 do
    undefine beat[s];
    beat[s].valid := false;
  endfor;
  cmd_ready := true;
  arrivals := 0;
  resp_valid := false;
  undefine resp_bank;
  undefine order;
  order_count := 0;
  undefine hub;
  hub_count := 0;
  next_bank := 0;
  spill_valid := false;
  undefine spill_bank;
end;

-- INGRESS EDGE

-- One rule is one edge of the ingress. The beat in the ingress register is
-- written into the bank queues, the free counts drop by its entries, a new
-- beat may be accepted, and cmd_ready is registered from the counts before
-- the edge.
ruleset k0: 0..2*BANKS; k1: 0..2*BANKS do
  rule "ingress edge"
    (cmd_ready | (k0 = 0 & k1 = 0))
  ==>
  var ready: boolean; b: Bank;
  begin
    ready := true;
    for c: Bank do
      if free[c] < in_beat(c) then error "free count below zero"; endif;
      if free[c] - in_beat(c) < READY_FREE then ready := false; endif;
    endfor;

    -- queue write
    for s: 0..1 do
      if beat[s].valid then
        b := beat[s].bank;
        if bank[b].queue_count >= QUEUE_DEPTH then error "entry arrives at a full bank queue"; endif;
        bank[b].queue[bank[b].queue_count] := beat[s].op;
        bank[b].queue_count := bank[b].queue_count + 1;
      endif;
    endfor;
    for c: Bank do
      free[c] := free[c] - in_beat(c);
    endfor;

    -- acceptance
    for s: 0..1 do
      undefine beat[s];
      beat[s].valid := false;
    endfor;
    if k0 > 0 then
      beat[0].valid := true;
      beat[0].bank := (k0 - 1) / 2;
      beat[0].op := ((k0 - 1) % 2 = 0) ? U : R;
    endif;
    if k1 > 0 then
      beat[1].valid := true;
      beat[1].bank := (k1 - 1) / 2;
      beat[1].op := ((k1 - 1) % 2 = 0) ? U : R;
    endif;

    cmd_ready := ready;
  end;
endruleset;

-- BANK MESSAGES

ruleset b: Bank do

  rule "queue credit returns to the ingress"
    bank[b].entry_credits > 0
  ==>
  begin
    if free[b] >= QUEUE_DEPTH then error "queue credit returned that was never spent"; endif;
    free[b] := free[b] + 1;
    bank[b].entry_credits := bank[b].entry_credits - 1;
  end;

  rule "bank issues"
    bank[b].queue_count > 0 & bank[b].flight_count < IN_FLIGHT
    & (bank[b].queue[0] = U
       ? SPILL_DEPTH - bank[b].spill_count >= updates_in_flight(b) + (OLD_SPILL_STOP ? 0 : 1)
       : bank[b].credits > 0)
  ==>
  begin
    alias k: bank[b] do
      if k.queue[0] = R then k.credits := k.credits - 1; endif;
      k.flight[k.flight_count] := k.queue[0];
      k.flight_count := k.flight_count + 1;
      for i: 0..QUEUE_DEPTH-1 do
        if i + 1 < k.queue_count then k.queue[i] := k.queue[i+1]; endif;
      endfor;
      undefine k.queue[k.queue_count-1];
      k.queue_count := k.queue_count - 1;
      if k.entry_credits >= QUEUE_DEPTH then error "more queue credits than entries"; endif;
      k.entry_credits := k.entry_credits + 1;
    endalias;
  end;

  -- The oldest operation in flight is written. An update may or may not wrap.
  ruleset wrap: boolean do
    rule "bank writes"
      bank[b].flight_count > 0 & (bank[b].flight[0] = U | !wrap) & (WRAPS | !wrap)
    ==>
    begin
      alias k: bank[b] do
        if k.flight[0] = U then
          if wrap then
            if k.spill_count >= SPILL_DEPTH then error "spill record arrives at a full spill queue"; endif;
            k.spill_count := k.spill_count + 1;
          endif;
        else
          if k.resp_count >= RESP_DEPTH then error "response arrives at a full response queue"; endif;
          k.resp[k.resp_count].stamp := arrivals;
          k.resp_count := k.resp_count + 1;
          order[order_count] := b;
          order_count := order_count + 1;
          arrivals := (arrivals + 1) % STAMP_MOD;
        endif;
        for i: 0..IN_FLIGHT-1 do
          if i + 1 < k.flight_count then k.flight[i] := k.flight[i+1]; endif;
        endfor;
        undefine k.flight[k.flight_count-1];
        k.flight_count := k.flight_count - 1;
      endalias;
    end;
  endruleset;

  rule "response credit returns to the bank"
    bank[b].credits_back > 0
  ==>
  begin
    if bank[b].credits >= RESP_DEPTH then error "response credit returned that was never spent"; endif;
    bank[b].credits := bank[b].credits + 1;
    bank[b].credits_back := bank[b].credits_back - 1;
  end;

endruleset;

-- RESPONSE PATH

-- The output register takes the waiting response with the oldest stamp.
rule "response output register loads"
  !resp_valid & exists c: Bank do bank[c].resp_count > 0 endexists
==>
var pick: Bank; found: boolean;
begin
  found := false;
  undefine pick;
  for c: Bank do
    if bank[c].resp_count > 0 then
      if !found then
        pick := c;
        found := true;
      elsif age(bank[c].resp[0].stamp) > age(bank[pick].resp[0].stamp) then
        pick := c;
      endif;
    endif;
  endfor;

  assert order_count > 0 & order[0] = pick "response sent ahead of an older one";
  for i: 0..BANKS*RESP_DEPTH-1 do
    if i + 1 < order_count then order[i] := order[i+1]; endif;
  endfor;
  undefine order[order_count-1];
  order_count := order_count - 1;

  alias k: bank[pick] do
    for i: 0..RESP_DEPTH-1 do
      if i + 1 < k.resp_count then k.resp[i] := k.resp[i+1]; endif;
    endfor;
    undefine k.resp[k.resp_count-1];
    k.resp_count := k.resp_count - 1;
  endalias;
  resp_valid := true;
  resp_bank := pick;
end;

rule "response transferred"
  resp_valid
==>
begin
  if bank[resp_bank].credits_back >= RESP_DEPTH then error "response with no read outstanding"; endif;
  bank[resp_bank].credits_back := bank[resp_bank].credits_back + 1;
  resp_valid := false;
  undefine resp_bank;
end;

-- SPILL PATH

rule "hub takes a spill record"
  hub_count < SPILL_HUB_DEPTH & exists c: Bank do bank[c].spill_count > 0 endexists
==>
var pick: Bank;
begin
  if bank[next_bank].spill_count > 0 then
    pick := next_bank;
  else
    pick := (next_bank + 1) % BANKS;
  endif;
  bank[pick].spill_count := bank[pick].spill_count - 1;
  hub[hub_count] := pick;
  hub_count := hub_count + 1;
  next_bank := (pick + 1) % BANKS;
end;

rule "spill output register loads"
  !spill_valid & hub_count > 0
==>
begin
  spill_valid := true;
  spill_bank := hub[0];
  for i: 0..SPILL_HUB_DEPTH-1 do
    if i + 1 < hub_count then hub[i] := hub[i+1]; endif;
  endfor;
  undefine hub[hub_count-1];
  hub_count := hub_count - 1;
end;

rule "spill record transferred"
  spill_valid
==>
begin
  spill_valid := false;
  undefine spill_bank;
end;

-- PROPERTIES

invariant "queue credits conserved"
  forall b: Bank do
    free[b] + bank[b].queue_count + bank[b].entry_credits = QUEUE_DEPTH
  endforall;

invariant "response credits conserved"
  forall b: Bank do
    bank[b].credits + reads_in_flight(b) + bank[b].resp_count + reads_at_port(b)
      + bank[b].credits_back = RESP_DEPTH
  endforall;

invariant "cmd_ready only with room for two beats"
  cmd_ready -> forall b: Bank do free[b] - in_beat(b) >= 2 endforall;
