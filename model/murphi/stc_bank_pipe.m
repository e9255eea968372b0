-- SIZES AND SWITCHES

const
  COUNTERS: 2;
  PACKET_FIELD: 4;         -- 2-bit packet field
  BYTE_FIELD: 4;           -- 2-bit byte field
  INC_MIN: 0;
  INC_MAX: 1;
  QUEUE_DEPTH: 2;
  SPILL_DEPTH: 2;
  RESP_DEPTH: 2;
  WAIT_LIMIT: 4;           -- edges a head entry may wait with both ports free
  INJECTION: false;        -- allow parity injection

  -- Stop only for the updates already in flight, with no place for the one
  -- being issued. Set to true to see a spill record lost.
  OLD_SPILL_STOP: false;

  -- The wide-counter store clears its copy when it sees the read-clear
  -- response. Set to true to check that no record of an earlier update to
  -- that counter is still on its way at that point.
  CHECK_STORE_CLEAR: false;

  -- The second of two entries to one counter, written in one beat to an
  -- idle bank, must take the first one's value in flight. The bank counts as
  -- idle with nothing queued or in flight, an empty spill queue and every
  -- response credit home. Set to true to drop the last two conditions.
  IDLE_WITHOUT_PORTS: false;

type
  Counter: scalarset(COUNTERS);
  PacketValue: 0..PACKET_FIELD-1;
  ByteValue: 0..BYTE_FIELD-1;
  Increment: INC_MIN..INC_MAX;
  Opcode: enum { U, R, RC };
  Phase: enum { READ_EDGE, WRITE_EDGE };

  Command: record
    op: Opcode;
    ctr: Counter;
    inc: Increment;
    pair: boolean;         -- second of a pair written to an idle bank
  end;

  Word: record
    packets: PacketValue;
    bytes: ByteValue;
    bad: boolean;          -- stored parity inverted
  end;

  -- What the reference expects of one operation
  Expect: record
    packets: PacketValue;
    bytes: ByteValue;
    parity_error: boolean;
    packet_carry: boolean;
    byte_carry: boolean;
  end;

  Slot: record
    valid: boolean;
    cmd: Command;
    hazard: boolean;       -- same word as the operation issued before it
    data: Word;            -- SRAM read data
    expect: Expect;
  end;

  Result: record
    pending: boolean;      -- write edge still to come
    op: Opcode;
    ctr: Counter;
    resp_packets: PacketValue;
    resp_bytes: ByteValue;
    parity_error: boolean;
    write_packets: PacketValue;
    write_bytes: ByteValue;
    packet_carry: boolean;
    byte_carry: boolean;
    expect: Expect;
  end;

  -- Queue entries keep only what a later check reads. The data of a
  -- response and the carries of a record are checked on entry.
  Queued: record
    ctr: Counter;
    read_clear: boolean;
    older: 0..SPILL_DEPTH;   -- records of earlier updates still queued
  end;

  QueueIndex: 0..QUEUE_DEPTH;
  SpillIndex: 0..SPILL_DEPTH;
  RespIndex: 0..RESP_DEPTH;

-- BANK STATE

var
  phase: Phase;
  queue: array [0..QUEUE_DEPTH-1] of Command;
  queue_count: QueueIndex;
  stage1: Slot;
  stage2: Slot;
  stage3: Result;
  sram: array [Counter] of Word;
  credits: RespIndex;
  credit_return: boolean;
  spill: array [0..SPILL_DEPTH-1] of Queued;
  spill_count: SpillIndex;
  resp: array [0..RESP_DEPTH-1] of Queued;
  resp_count: RespIndex;
  armed: boolean;
  inject_ctr: Counter;

-- REFERENCE

var
  ref_packets: array [Counter] of PacketValue;
  ref_bytes: array [Counter] of ByteValue;
  ref_bad: array [Counter] of boolean;
  last_issued: boolean;
  last_ctr: Counter;
  waiting: 0..WAIT_LIMIT;

-- HELPERS

procedure clear_slot(var s: Slot);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_result(var r: Result);
begin
  undefine r;
  r.pending := false;
end;

function updates_in_flight(): 0..3;
var n: 0..3;
begin
  n := 0;
  if stage1.valid then if stage1.cmd.op = U then n := n + 1; endif; endif;
  if stage2.valid then if stage2.cmd.op = U then n := n + 1; endif; endif;
  if stage3.pending then if stage3.op = U then n := n + 1; endif; endif;
  return n;
end;

function reads_in_flight(): 0..3;
var n: 0..3;
begin
  n := 0;
  if stage1.valid then if stage1.cmd.op != U then n := n + 1; endif; endif;
  if stage2.valid then if stage2.cmd.op != U then n := n + 1; endif; endif;
  if stage3.pending then if stage3.op != U then n := n + 1; endif; endif;
  return n;
end;

function writes_in_flight(c: Counter): boolean;
begin
  if stage1.valid then if stage1.cmd.ctr = c & stage1.cmd.op != R then return true; endif; endif;
  if stage2.valid then if stage2.cmd.ctr = c & stage2.cmd.op != R then return true; endif; endif;
  if stage3.pending then if stage3.ctr = c & stage3.op != R then return true; endif; endif;
  return false;
end;

function bank_idle(): boolean;
begin
  return queue_count = 0 & !stage1.valid & !stage2.valid & !stage3.pending;
end;

function can_issue(): boolean;
var need: 0..4;
begin
  if queue_count = 0 then return false; endif;
  if queue[0].op = U then
    need := updates_in_flight();
    if !OLD_SPILL_STOP then need := need + 1; endif;
    return SPILL_DEPTH - spill_count >= need;
  else
    return credits > 0;
  endif;
end;

-- REFERENCE STEP

-- The reference takes each operation when it issues. A bank issues in queue
-- order, so this is acceptance order.
procedure reference_issue(cmd: Command; forwarded: boolean; var x: Expect);
var c: Counter; packets: 0..2*PACKET_FIELD; bytes: 0..2*BYTE_FIELD;
begin
  c := cmd.ctr;
  x.packets := ref_packets[c];
  x.bytes := ref_bytes[c];
  x.parity_error := ref_bad[c] & !forwarded;
  x.packet_carry := false;
  x.byte_carry := false;
  switch cmd.op
  case U:
    packets := ref_packets[c] + 1;
    bytes := ref_bytes[c] + cmd.inc;
    ref_packets[c] := packets % PACKET_FIELD;
    ref_bytes[c] := bytes % BYTE_FIELD;
    x.packet_carry := packets >= PACKET_FIELD;
    x.byte_carry := bytes >= BYTE_FIELD;
  case R:
  case RC:
    ref_packets[c] := 0;
    ref_bytes[c] := 0;
  endswitch;
end;

-- ADD STAGE

procedure add_stage(var r: Result);
var base_packets: PacketValue; base_bytes: ByteValue; packets: 0..2*PACKET_FIELD; bytes: 0..2*BYTE_FIELD;
begin
  if stage2.hazard then
    base_packets := stage3.write_packets;
    base_bytes := stage3.write_bytes;
    r.parity_error := false;
  else
    base_packets := stage2.data.packets;
    base_bytes := stage2.data.bytes;
    r.parity_error := stage2.data.bad;
  endif;

  r.pending := true;
  r.op := stage2.cmd.op;
  r.ctr := stage2.cmd.ctr;
  r.resp_packets := base_packets;
  r.resp_bytes := base_bytes;
  r.packet_carry := false;
  r.byte_carry := false;
  r.expect := stage2.expect;
  switch stage2.cmd.op
  case U:
    packets := base_packets + 1;
    bytes := base_bytes + stage2.cmd.inc;
    r.write_packets := packets % PACKET_FIELD;
    r.write_bytes := bytes % BYTE_FIELD;
    r.packet_carry := packets >= PACKET_FIELD;
    r.byte_carry := bytes >= BYTE_FIELD;
  case R:
    r.write_packets := base_packets;
    r.write_bytes := base_bytes;
  case RC:
    r.write_packets := 0;
    r.write_bytes := 0;
  endswitch;
end;

-- WRITE SLOT

procedure write_slot();
var taken: boolean; q: Queued;
begin
  assert stage3.parity_error = stage3.expect.parity_error "parity outcome differs from the reference";

  taken := false;
  if stage3.op != R then
    if armed then
      if inject_ctr = stage3.ctr then
        taken := true;
        armed := false;
        undefine inject_ctr;
      endif;
    endif;
    sram[stage3.ctr].packets := stage3.write_packets;
    sram[stage3.ctr].bytes := stage3.write_bytes;
    sram[stage3.ctr].bad := taken;
    ref_bad[stage3.ctr] := taken;
  endif;

  -- response into the hub response queue
  if stage3.op != U then
    assert stage3.resp_packets = stage3.expect.packets & stage3.resp_bytes = stage3.expect.bytes
      "response value differs from the reference";
    if resp_count >= RESP_DEPTH then error "response arrives at a full response queue"; endif;
    undefine q;
    -- Every record of an earlier update to this counter is already in the
    -- spill queue, because the pipeline writes in issue order.
    if CHECK_STORE_CLEAR then
      q.ctr := stage3.ctr;
      q.read_clear := stage3.op = RC;
      q.older := 0;
      for i: 0..SPILL_DEPTH-1 do
        if i < spill_count then
          if spill[i].ctr = stage3.ctr then q.older := q.older + 1; endif;
        endif;
      endfor;
    endif;
    resp[resp_count] := q;
    resp_count := resp_count + 1;
  endif;

  -- record into the spill queue
  assert stage3.packet_carry = stage3.expect.packet_carry & stage3.byte_carry = stage3.expect.byte_carry
    "spill record missing, made twice or with wrong carries";
  if stage3.packet_carry | stage3.byte_carry then
    if spill_count >= SPILL_DEPTH then error "spill record lost at a full spill queue"; endif;
    undefine q;
    if CHECK_STORE_CLEAR then q.ctr := stage3.ctr; endif;
    spill[spill_count] := q;
    spill_count := spill_count + 1;
  endif;

  stage3.pending := false;
end;

-- ONE EDGE OF THE BANK CLOCK

procedure edge(arrivals: 0..2; first: Command; second: Command;
               spill_ready: boolean; resp_ready: boolean);
var
  issue: boolean;
  head: Command;
  next1: Slot;
  next3: Result;
  q: Queued;
  stalled: boolean;
  idle_before: boolean;
begin
  issue := phase = READ_EDGE & can_issue();
  stalled := (spill_count > 0 & !spill_ready) | (resp_count > 0 & !resp_ready);
  idle_before := bank_idle();
  if !IDLE_WITHOUT_PORTS then
    idle_before := idle_before & spill_count = 0 & credits = RESP_DEPTH;
  endif;

  -- spill port
  if spill_count > 0 & spill_ready then
    q := spill[0];
    if CHECK_STORE_CLEAR then
      for i: 0..RESP_DEPTH-1 do
        if i < resp_count then
          if resp[i].ctr = q.ctr & resp[i].older > 0 then resp[i].older := resp[i].older - 1; endif;
        endif;
      endfor;
    endif;
    for i: 0..SPILL_DEPTH-2 do
      if i + 1 < spill_count then spill[i] := spill[i+1]; endif;
    endfor;
    undefine spill[spill_count-1];
    spill_count := spill_count - 1;
  endif;

  -- response drain and credit return
  if credit_return then
    assert credits < RESP_DEPTH "response credit above its limit";
    credits := credits + 1;
  endif;
  credit_return := false;
  if resp_count > 0 & resp_ready then
    q := resp[0];
    if CHECK_STORE_CLEAR then
      if q.read_clear then
        assert q.older = 0 "read-clear response leaves ahead of a spill record of an earlier update";
      endif;
    endif;
    for i: 0..RESP_DEPTH-2 do
      if i + 1 < resp_count then resp[i] := resp[i+1]; endif;
    endfor;
    undefine resp[resp_count-1];
    resp_count := resp_count - 1;
    credit_return := true;
  endif;

  if phase = READ_EDGE then

    -- issue from the queue head
    clear_slot(next1);
    if issue then
      head := queue[0];
      next1.valid := true;
      next1.cmd := head;
      next1.hazard := false;
      if stage2.valid then next1.hazard := stage2.cmd.ctr = head.ctr; endif;
      if !next1.hazard then next1.data := sram[head.ctr]; endif;
      if last_issued then
        reference_issue(head, last_ctr = head.ctr, next1.expect);
      else
        reference_issue(head, false, next1.expect);
      endif;
      if head.pair then
        assert next1.hazard "second entry of a pair to an idle bank read the word";
      endif;
      undefine next1.cmd.pair;
      if head.op != U then credits := credits - 1; endif;
      for i: 0..QUEUE_DEPTH-2 do
        if i + 1 < queue_count then queue[i] := queue[i+1]; endif;
      endfor;
      undefine queue[queue_count-1];
      queue_count := queue_count - 1;
      last_issued := true;
      last_ctr := head.ctr;
    else
      last_issued := false;
      undefine last_ctr;
    endif;

    -- add stage into stage 3
    assert !stage3.pending "stage 3 not written before the next read edge";
    assert !stage1.valid "stage 1 holds an operation on a read edge";
    if stage2.valid then
      clear_result(next3);
      add_stage(next3);
      stage3 := next3;
    else
      clear_result(stage3);
    endif;

    clear_slot(stage2);
    stage1 := next1;

  else

    if stage3.pending then write_slot(); endif;
    stage2 := stage1;
    clear_slot(stage1);

    -- Keep the write value only for a forwarding operation behind it. Nothing
    -- else reads stage 3 before it loads again.
    if stage2.valid & stage2.hazard then
      next3 := stage3;
      clear_result(stage3);
      stage3.write_packets := next3.write_packets;
      stage3.write_bytes := next3.write_bytes;
    else
      clear_result(stage3);
    endif;

  endif;

  -- queue write
  if arrivals >= 1 then
    queue[queue_count] := first;
    queue[queue_count].pair := false;
    queue_count := queue_count + 1;
  endif;
  if arrivals = 2 then
    queue[queue_count] := second;
    queue[queue_count].pair := idle_before & first.ctr = second.ctr;
    queue_count := queue_count + 1;
  endif;

  -- bounded wait of the head entry
  if issue | stalled | queue_count = 0 then
    waiting := 0;
  elsif waiting < WAIT_LIMIT then
    waiting := waiting + 1;
  endif;

  if phase = READ_EDGE then phase := WRITE_EDGE; else phase := READ_EDGE; endif;
end;

-- START

startstate "after the sweep"
begin
  phase := READ_EDGE;
  undefine queue;
  queue_count := 0;
  clear_slot(stage1);
  clear_slot(stage2);
  clear_result(stage3);
  for c: Counter do
    sram[c].packets := 0;
    sram[c].bytes := 0;
    sram[c].bad := false;
    ref_packets[c] := 0;
    ref_bytes[c] := 0;
    ref_bad[c] := false;
  endfor;
  credits := RESP_DEPTH;
  credit_return := false;
  undefine spill;
  spill_count := 0;
  undefine resp;
  resp_count := 0;
  armed := false;
  undefine inject_ctr;
  last_issued := false;
  undefine last_ctr;
  waiting := 0;
end;

-- ENVIRONMENT

const
  INCREMENTS: INC_MAX - INC_MIN + 1;
  KINDS: INCREMENTS + 2;             -- updates of every increment, read, read-clear

type
  Kind: 0..KINDS;                    -- 0 for no entry

function decode(k: Kind; c: Counter): Command;
var cmd: Command;
begin
  undefine cmd;
  cmd.ctr := c;
  if k <= INCREMENTS then
    cmd.op := U;
    cmd.inc := INC_MIN + k - 1;
  elsif k = INCREMENTS + 1 then
    cmd.op := R;
  else
    cmd.op := RC;
  endif;
  return cmd;
end;

-- One rule is one edge. The environment writes up to two entries into the
-- queue and drives spill_ready and the response drain.
ruleset k1: Kind; c1: Counter; k2: Kind; c2: Counter; spill_ready: boolean; resp_ready: boolean do
  rule "edge"
    (k1 > 0 | k2 = 0)
    & (k2 > 0 | c2 = c1)
    & (k1 = 0 ? 0 : (k2 = 0 ? 1 : 2)) <= QUEUE_DEPTH - queue_count
    & (spill_count > 0 | spill_ready)
    & (resp_count > 0 | resp_ready)
  ==>
  var first: Command; second: Command; arrivals: 0..2;
  begin
    undefine first;
    undefine second;
    arrivals := 0;
    if k1 > 0 then first := decode(k1, c1); arrivals := 1; endif;
    if k2 > 0 then second := decode(k2, c2); arrivals := 2; endif;
    edge(arrivals, first, second, spill_ready, resp_ready);
  end;
endruleset;

-- An injection arrives from the register side between two edges. Only one
-- word at a time may hold bad parity.
ruleset c: Counter do
  rule "arm injection"
    INJECTION & !armed & forall w: Counter do !sram[w].bad endforall
  ==>
  begin
    armed := true;
    inject_ctr := c;
  end;
endruleset;

-- PROPERTIES

invariant "response credits within their limit"
  credits <= RESP_DEPTH;

invariant "response credits conserved"
  credits + reads_in_flight() + resp_count + (credit_return ? 1 : 0) = RESP_DEPTH;

invariant "stored word equals the reference when no write is in flight"
  forall c: Counter do
    !writes_in_flight(c) -> (sram[c].packets = ref_packets[c] & sram[c].bytes = ref_bytes[c])
  endforall;

invariant "queued entry issued within the wait limit"
  waiting < WAIT_LIMIT;

