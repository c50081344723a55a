-- CONSTANTS

const
  SEQ_MOD: 8;          -- sequence numbers on the link, 2^16 in the design
  GHOST_MOD: 16;       -- absolute numbers kept by the model only
  WINDOW: 2;           -- frames A may have unacknowledged
  WIRE_DEPTH: 2;
  STORE_DEPTH: 2;
  IMPAIR_BUDGET: 2;    -- impairments and core resets together
  RELEASE_MAX: 2;
  RESET_BUDGET: 1;
  OVERTAKE_MAX: 1;     -- live frames that may pass a due stored frame

  FORWARD: 0;          -- port carrying A to B
  REVERSE: 1;          -- port carrying B to A

  -- Set true to reproduce the race in which a retransmission is classed out of
  -- window because its acknowledgement has left the block but not reached A.
  STRICT_CLASS: false;

  -- Set true to require the window relearned after a core reset to agree with
  -- A before A has had more than a window of frames acknowledged.
  STRICT_RELEARN: false;

-- TYPES

type
  seq_t: 0..SEQ_MOD-1;
  ghost_t: 0..GHOST_MOD-1;
  port_t: 0..1;
  kind_t: enum { DATA, ACK, NAK };
  class_t: enum { NEW, RETRANSMISSION, OUT_OF_WINDOW };
  action_t: enum { DROP, DUPLICATE, HOLD_ONE, HOLD_TWO };

  frame_t: record
    kind: kind_t;
    number: ghost_t;     -- seq of DATA, ack of ACK and NAK
    fresh: boolean;      -- A sent this DATA frame as new
  end;

  wire_t: record
    count: 0..WIRE_DEPTH;
    slot: array [0..WIRE_DEPTH-1] of frame_t;
  end;

  stored_t: record
    frame: frame_t;
    wait: 0..RELEASE_MAX;    -- live frames still to be sent before it is due
  end;

  store_t: record
    count: 0..STORE_DEPTH;
    slot: array [0..STORE_DEPTH-1] of stored_t;
  end;

-- STATE

var
  a_oldest: ghost_t;
  a_next: ghost_t;
  a_send: ghost_t;
  b_expected: ghost_t;

  toward: array [port_t] of wire_t;    -- sender to the port's receive pins
  away: array [port_t] of wire_t;      -- port's transmit pins to the receiver
  stored: array [port_t] of store_t;
  overtaken: array [port_t] of 0..OVERTAKE_MAX;

  window_known: boolean;
  window_oldest: seq_t;
  window_next: seq_t;
  window_learning: boolean;            -- first DATA frame after a core reset
  settled: boolean;                    -- window agrees with A since the reset
  relearn_advances: 0..WINDOW+1;       -- advances of A while not settled

  impairments_left: 0..IMPAIR_BUDGET;
  resets_left: 0..RESET_BUDGET;
  advanced: boolean;                   -- the last step moved A's oldest

-- ARITHMETIC

function Wire(n: ghost_t): seq_t;
begin
  return n % SEQ_MOD;
end;

function Distance(first: ghost_t; last: ghost_t): ghost_t;
begin
  return (last + GHOST_MOD - first) % GHOST_MOD;
end;

function SeqDistance(first: seq_t; last: seq_t): seq_t;
begin
  return (last + SEQ_MOD - first) % SEQ_MOD;
end;

-- QUEUES

procedure Push(var w: wire_t; f: frame_t);
begin
  assert w.count < WIRE_DEPTH "wire overflow";
  w.slot[w.count] := f;
  w.count := w.count + 1;
end;

procedure Pop(var w: wire_t);
begin
  for i := 0 to WIRE_DEPTH - 2 do
    w.slot[i] := w.slot[i + 1];
  end;
  undefine w.slot[WIRE_DEPTH - 1];
  w.count := w.count - 1;
end;

procedure Store(p: port_t; f: frame_t; wait: 0..RELEASE_MAX);
begin
  assert stored[p].count < STORE_DEPTH "store refused";
  stored[p].slot[stored[p].count].frame := f;
  stored[p].slot[stored[p].count].wait := wait;
  stored[p].count := stored[p].count + 1;
end;

procedure Release(p: port_t);
begin
  for i := 0 to STORE_DEPTH - 2 do
    stored[p].slot[i] := stored[p].slot[i + 1];
  end;
  undefine stored[p].slot[STORE_DEPTH - 1];
  stored[p].count := stored[p].count - 1;
end;

function PendingNew(): ghost_t;
var n: ghost_t;
begin
  n := 0;
  for i := 0 to WIRE_DEPTH - 1 do
    if i < toward[FORWARD].count then
      if toward[FORWARD].slot[i].fresh then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

-- RETRY WINDOW OF THE FORWARD PORT

function Agrees(): boolean;
begin
  return window_next = Wire(Distance(PendingNew(), a_next)) &
         SeqDistance(Wire(a_oldest), window_oldest) <= Distance(a_oldest, b_expected);
end;

procedure Classify(f: frame_t);
var
  s: seq_t;
  class: class_t;
  learned: boolean;
begin
  s := Wire(f.number);
  learned := !window_known;
  if !window_known then
    window_known := true;
    window_oldest := s;
    window_next := (s + 1) % SEQ_MOD;
    class := NEW;
  elsif s = window_next then
    window_next := (s + 1) % SEQ_MOD;
    class := NEW;
  elsif SeqDistance(window_oldest, s) < SeqDistance(window_oldest, window_next) then
    class := RETRANSMISSION;
  else
    class := OUT_OF_WINDOW;
  endif;

  -- ownership of the window, not checked while it is relearned after a reset
  if settled then
    if f.fresh then
      assert class = NEW "a new frame of A was not classed new";
    elsif learned then
      assert window_learning "a retransmission of A was classed new";
    elsif class = OUT_OF_WINDOW & !STRICT_CLASS then
      assert Distance(f.number, b_expected) >= 1 & Distance(f.number, b_expected) <= WINDOW
        "a retransmission that B had not yet received was classed out of window";
    else
      assert class = RETRANSMISSION "a retransmission of A was not classed a retransmission";
    endif;
  endif;
  window_learning := false;
end;

procedure Acknowledge(n: seq_t);
begin
  if window_known then
    if SeqDistance(window_oldest, n) <= SeqDistance(window_oldest, window_next) then
      window_oldest := n;
    endif;
  endif;
end;

-- PORT OUTPUT

procedure Transmit(p: port_t; f: frame_t);
begin
  Push(away[p], f);
  if p = REVERSE & f.kind != DATA then
    Acknowledge(Wire(f.number));
  endif;
end;

function HeadDue(p: port_t): boolean;
begin
  return stored[p].count > 0 & stored[p].slot[0].wait = 0;
end;

function MayPass(p: port_t): boolean;
begin
  return !HeadDue(p) | overtaken[p] < OVERTAKE_MAX;
end;

procedure CountLive(p: port_t);
begin
  if HeadDue(p) then
    overtaken[p] := overtaken[p] + 1;
  endif;
  for i := 0 to STORE_DEPTH - 1 do
    if i < stored[p].count then
      if stored[p].slot[i].wait > 0 then
        stored[p].slot[i].wait := stored[p].slot[i].wait - 1;
      endif;
    endif;
  end;
end;

-- NORMALIZATION

-- Every rule is unchanged when all sequence numbers move by the same amount,
-- so each state is stored with A's oldest at 0 to keep the state count down.
procedure ShiftWire(var w: wire_t; k: ghost_t);
begin
  for i := 0 to WIRE_DEPTH - 1 do
    if i < w.count then
      w.slot[i].number := Distance(k, w.slot[i].number);
    endif;
  end;
end;

procedure Normalize();
var k: ghost_t;
begin
  k := a_oldest;
  a_oldest := 0;
  a_next := Distance(k, a_next);
  a_send := Distance(k, a_send);
  b_expected := Distance(k, b_expected);
  for p: port_t do
    ShiftWire(toward[p], k);
    ShiftWire(away[p], k);
    for i := 0 to STORE_DEPTH - 1 do
      if i < stored[p].count then
        stored[p].slot[i].frame.number := Distance(k, stored[p].slot[i].frame.number);
      endif;
    end;
  end;
  if window_known then
    window_oldest := SeqDistance(Wire(k), window_oldest);
    window_next := SeqDistance(Wire(k), window_next);
  endif;
  advanced := (k != 0);

  -- relearning after a core reset, which ignores acknowledgements already
  -- on their way to A
  if !settled & window_known then
    if Agrees() & away[REVERSE].count = 0 then
      settled := true;
    elsif advanced & relearn_advances <= WINDOW then
      relearn_advances := relearn_advances + 1;
    endif;
  endif;
end;

-- START

startstate
begin
  a_oldest := 0;
  a_next := 0;
  a_send := 0;
  b_expected := 0;
  for p: port_t do
    toward[p].count := 0;
    undefine toward[p].slot;
    away[p].count := 0;
    undefine away[p].slot;
    stored[p].count := 0;
    undefine stored[p].slot;
    overtaken[p] := 0;
  end;
  window_known := false;
  undefine window_oldest;
  undefine window_next;
  window_learning := true;
  impairments_left := IMPAIR_BUDGET;
  resets_left := RESET_BUDGET;
  advanced := false;
  settled := true;
  relearn_advances := 0;
end;

-- ENDPOINT A

rule "A sends a DATA frame"
  toward[FORWARD].count < WIRE_DEPTH &
  (a_send != a_next | Distance(a_oldest, a_next) < WINDOW)
==>
var f: frame_t;
begin
  f.kind := DATA;
  f.number := a_send;
  f.fresh := (a_send = a_next);
  if a_send = a_next then
    a_next := (a_next + 1) % GHOST_MOD;
  endif;
  a_send := (a_send + 1) % GHOST_MOD;
  Push(toward[FORWARD], f);
  Normalize();
end;

-- The timer restarts at every send, so it expires only after the last one.
rule "A times out"
  a_oldest != a_next & a_send = a_next
==>
begin
  a_send := a_oldest;
  Normalize();
end;

rule "A receives an acknowledgement"
  away[REVERSE].count > 0
==>
var
  f: frame_t;
  step: seq_t;
  resent: ghost_t;
begin
  f := away[REVERSE].slot[0];
  Pop(away[REVERSE]);
  assert f.kind != DATA "A received a DATA frame";
  step := SeqDistance(Wire(a_oldest), Wire(f.number));
  if step <= SeqDistance(Wire(a_oldest), Wire(a_next)) then
    assert Distance(a_oldest, f.number) = step "A took a stale acknowledgement as new";
    resent := Distance(a_oldest, a_send);
    a_oldest := f.number;
    if f.kind = NAK | resent < step then
      a_send := a_oldest;
    endif;
  else
    assert Distance(f.number, a_oldest) >= 1 & Distance(f.number, a_oldest) <= GHOST_MOD / 2
      "A received an acknowledgement of a frame it has not sent";
  endif;
  Normalize();
end;

-- ENDPOINT B

rule "B receives a DATA frame"
  away[FORWARD].count > 0 & toward[REVERSE].count < WIRE_DEPTH
==>
var
  f: frame_t;
  reply: frame_t;
  ahead: seq_t;
begin
  f := away[FORWARD].slot[0];
  Pop(away[FORWARD]);
  assert f.kind = DATA "B received an acknowledgement";
  ahead := SeqDistance(Wire(b_expected), Wire(f.number));
  if ahead = 0 then
    assert f.number = b_expected "B delivered a frame other than the one expected";
    b_expected := (b_expected + 1) % GHOST_MOD;
    reply.kind := ACK;
  elsif ahead < WINDOW then
    assert Distance(b_expected, f.number) = ahead "B received a frame beyond the window";
    reply.kind := NAK;
  else
    assert Distance(f.number, b_expected) = SEQ_MOD - ahead "B received a frame older than the sequence space";
    reply.kind := ACK;
  endif;
  reply.number := b_expected;
  undefine reply.fresh;
  Push(toward[REVERSE], reply);
  Normalize();
end;

-- PORTS OF THE BLOCK

ruleset p: port_t do

  rule "port passes a live frame"
    toward[p].count > 0 & away[p].count < WIRE_DEPTH & MayPass(p)
  ==>
  var f: frame_t;
  begin
    f := toward[p].slot[0];
    Pop(toward[p]);
    if p = FORWARD then
      Classify(f);
    endif;
    Transmit(p, f);
    CountLive(p);
    Normalize();
  end;

  ruleset action: action_t do
    rule "port impairs a live frame"
      impairments_left > 0 & toward[p].count > 0 &
      (action = DROP | stored[p].count < STORE_DEPTH) &
      (action != DUPLICATE | away[p].count < WIRE_DEPTH & MayPass(p))
    ==>
    var f: frame_t;
    begin
      f := toward[p].slot[0];
      Pop(toward[p]);
      impairments_left := impairments_left - 1;
      if p = FORWARD then
        Classify(f);
      endif;
      switch action
      case DROP:
      case DUPLICATE:
        Transmit(p, f);
        CountLive(p);
        Store(p, f, 0);
      case HOLD_ONE:
        Store(p, f, 1);
      case HOLD_TWO:
        Store(p, f, 2);
      endswitch;
      Normalize();
    end;
  end;

  rule "port inserts a stored frame"
    stored[p].count > 0 & away[p].count < WIRE_DEPTH & stored[p].slot[0].wait = 0
  ==>
  var f: frame_t;
  begin
    f := stored[p].slot[0].frame;
    Release(p);
    overtaken[p] := 0;
    Transmit(p, f);
    Normalize();
  end;

end;

-- CORE RESET OF THE BLOCK

-- Frames in the FIFOs, in the pipelines and in the replay buffer are lost.
-- Frames already on the link to an endpoint are not.
rule "core reset of the block"
  resets_left > 0 & impairments_left > 0
==>
begin
  resets_left := resets_left - 1;
  impairments_left := impairments_left - 1;
  for p: port_t do
    toward[p].count := 0;
    undefine toward[p].slot;
    stored[p].count := 0;
    undefine stored[p].slot;
    overtaken[p] := 0;
  end;
  window_known := false;
  undefine window_oldest;
  undefine window_next;
  window_learning := true;
  settled := false;
  relearn_advances := 0;
  Normalize();
end;

-- CHECKS

invariant "the forward port's next follows A"
  window_known & settled -> window_next = Wire(Distance(PendingNew(), a_next));

invariant "the forward port's oldest lies between A and B"
  window_known & settled ->
    SeqDistance(Wire(a_oldest), window_oldest) <= Distance(a_oldest, b_expected);

invariant "a relearned window agrees with A within a window of acknowledgements"
  STRICT_RELEARN -> settled | relearn_advances <= WINDOW;

invariant "A never has more than its window outstanding"
  Distance(a_oldest, a_next) <= WINDOW & Distance(a_oldest, a_send) <= Distance(a_oldest, a_next);

liveness "A keeps making progress" advanced;
liveness "the window agrees with A again after a core reset" settled;
