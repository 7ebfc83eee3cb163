-- SIZES
const
  QP_COUNT: 2;
  PSN_SPACE: 8;                    -- 3-bit PSNs, so the window wraps often
  HALF_SPACE: 4;
  WINDOW: 2;                       -- slots, slot = PSN mod WINDOW
  CREDIT_MAX: 1;                   -- AETH credit 0 to CREDIT_MAX
  UNLIMITED: CREDIT_MAX + 1;       -- stands for credit code 31
  SILENT: CREDIT_MAX + 2;          -- responder answers nothing
  DATA_SPACE: 4;
  LINK_DEPTH: 2;
  ACK_DEPTH: 1;                    -- two ran past five minutes

type
  qp_t: scalarset(QP_COUNT);
  psn_t: 0..PSN_SPACE - 1;
  distance_t: 0..PSN_SPACE - 1;
  data_t: 0..DATA_SPACE - 1;
  slot_t: 0..WINDOW - 1;
  credit_t: 0..UNLIMITED;
  answer_t: 0..SILENT;
  kind_t: enum { ACK, NAK };

  packet_t: record
    qp: qp_t;
    psn: psn_t;
    data: data_t;
  end;

  response_t: record
    qp: qp_t;
    kind: kind_t;
    psn: psn_t;
    credit: credit_t;              -- undefined on a NAK
  end;

  sender_t: record
    oldest: psn_t;
    next: psn_t;
    limit: psn_t;
    credit_limit: psn_t;           -- undefined while unlimited
    unlimited: boolean;
    fresh_data: data_t;            -- data of the next fresh packet
    slot_psn: array [slot_t] of psn_t;   -- owner, undefined when free
    slot_data: array [slot_t] of data_t;
  end;

  responder_t: record
    expected: psn_t;
    data: data_t;
  end;

var
  sender: array [qp_t] of sender_t;
  responder: array [qp_t] of responder_t;
  link: array [0..LINK_DEPTH - 1] of packet_t;
  link_count: 0..LINK_DEPTH;
  acks: array [0..ACK_DEPTH - 1] of response_t;
  ack_count: 0..ACK_DEPTH;

-- PSN ARITHMETIC
function distance(origin: psn_t; target: psn_t): distance_t;
begin
  return (target + PSN_SPACE - origin) % PSN_SPACE;
end;

function before(a: psn_t; b: psn_t): boolean;
begin
  return distance(a, b) >= 1 & distance(a, b) < HALF_SPACE;
end;

function increment(a: psn_t): psn_t;
begin
  return (a + 1) % PSN_SPACE;
end;

function fresh_allowed(q: qp_t): boolean;
begin
  alias s: sender[q] do
    return s.next = s.limit
         & distance(s.oldest, s.limit) < WINDOW
         & (s.unlimited | s.oldest = s.limit | before(s.limit, s.credit_limit));
  end;
end;

-- CHANNELS
procedure send_packet(q: qp_t; p: psn_t; d: data_t);
begin
  link[link_count].qp := q;
  link[link_count].psn := p;
  link[link_count].data := d;
  link_count := link_count + 1;
end;

procedure drop_packet(position: 0..LINK_DEPTH - 1);
var i: 0..LINK_DEPTH;
begin
  i := position;
  while i + 1 < LINK_DEPTH do
    link[i] := link[i + 1];
    i := i + 1;
  end;
  undefine link[LINK_DEPTH - 1];
  link_count := link_count - 1;
end;

-- The ACK channel is lossy, so a full channel simply loses the answer.
procedure send_response(q: qp_t; k: kind_t; p: psn_t; c: answer_t);
begin
  if ack_count < ACK_DEPTH then
    acks[ack_count].qp := q;
    acks[ack_count].kind := k;
    acks[ack_count].psn := p;
    if k = ACK then
      acks[ack_count].credit := c;
    end;
    ack_count := ack_count + 1;
  end;
end;

procedure drop_response(position: 0..ACK_DEPTH - 1);
var i: 0..ACK_DEPTH;
begin
  i := position;
  while i + 1 < ACK_DEPTH do
    acks[i] := acks[i + 1];
    i := i + 1;
  end;
  undefine acks[ACK_DEPTH - 1];
  ack_count := ack_count - 1;
end;

-- Slots of PSNs first up to (not including) last are given back.
procedure free_slots(q: qp_t; first: psn_t; last: psn_t);
var p: psn_t;
begin
  p := first;
  while p != last do
    assert sender[q].slot_psn[p % WINDOW] = p "freed slot owned by another PSN";
    undefine sender[q].slot_psn[p % WINDOW];
    undefine sender[q].slot_data[p % WINDOW];
    p := increment(p);
  end;
end;

-- Reads each field once, because field reads dominate the run time.
function consistent(q: qp_t): boolean;
var oldest, next, limit, expected, p: psn_t;
    in_use: distance_t;
    fresh_data: data_t;
begin
  oldest := sender[q].oldest;
  next := sender[q].next;
  limit := sender[q].limit;
  in_use := distance(oldest, limit);
  fresh_data := sender[q].fresh_data;
  expected := responder[q].expected;

  assert distance(oldest, next) <= in_use "oldest <= next <= limit";
  assert in_use <= WINDOW "window within its slots";
  assert distance(oldest, expected) <= in_use "responder between oldest and limit";
  assert sender[q].unlimited
       | distance(oldest, sender[q].credit_limit) <= CREDIT_MAX + WINDOW
       | distance(sender[q].credit_limit, oldest) <= 1
    "credit limit within reach of the window";

  -- window positions 0 to WINDOW - 1 from the oldest cover every slot once
  for k := 0 to WINDOW - 1 do
    p := (oldest + k) % PSN_SPACE;
    alias owner: sender[q].slot_psn[p % WINDOW];
          data: sender[q].slot_data[p % WINDOW] do
      if k < in_use then
        assert !isundefined(owner) & !isundefined(data) "outstanding PSN without its slot";
        assert owner = p "slot owned by another PSN";
        assert data = (fresh_data + DATA_SPACE - distance(p, limit)) % DATA_SPACE "slot holds other data";
      else
        assert isundefined(owner) & isundefined(data) "free slot not empty";
      end;
    end;
  end;
  return true;
end;

-- INITIAL STATE
startstate "all QPs enabled at PSN 0"
begin
  undefine sender;
  undefine responder;
  undefine link;
  undefine acks;
  for q: qp_t do
    sender[q].oldest := 0;
    sender[q].next := 0;
    sender[q].limit := 0;
    sender[q].credit_limit := 0;
    sender[q].unlimited := false;
    sender[q].fresh_data := 0;
    responder[q].expected := 0;
    responder[q].data := 0;
  end;
  link_count := 0;
  ack_count := 0;
end;

-- SENDER
ruleset q: qp_t do
  alias s: sender[q] do

    rule "fresh packet"
      fresh_allowed(q) & link_count < LINK_DEPTH
    ==>
    begin
      cover "fresh packet past the credit limit"
        !s.unlimited & !before(s.limit, s.credit_limit);
      assert isundefined(s.slot_psn[s.limit % WINDOW]) "slot reused while its PSN is outstanding";
      s.slot_psn[s.limit % WINDOW] := s.limit;
      s.slot_data[s.limit % WINDOW] := s.fresh_data;
      send_packet(q, s.limit, s.fresh_data);
      s.fresh_data := (s.fresh_data + 1) % DATA_SPACE;
      s.limit := increment(s.limit);
      s.next := s.limit;
    end;

    -- Replays are exempt from end-to-end credit.
    rule "replay packet"
      s.next != s.limit & link_count < LINK_DEPTH
    ==>
    begin
      cover "replay past the credit limit"
        !s.unlimited & !before(s.next, s.credit_limit);
      assert s.slot_psn[s.next % WINDOW] = s.next "replay reads the slot of another PSN";
      send_packet(q, s.next, s.slot_data[s.next % WINDOW]);
      s.next := increment(s.next);
    end;

    rule "timeout"
      s.oldest != s.limit & s.next != s.oldest
    ==>
    begin
      cover "timeout with two outstanding" distance(s.oldest, s.limit) = 2;
      s.next := s.oldest;
    end;

  end;
end;

-- RESPONDER
ruleset answer: answer_t do
  rule "responder takes a packet"
    link_count > 0
  ==>
  var q: qp_t;
      p: psn_t;
      d: data_t;
  begin
    q := link[0].qp;
    p := link[0].psn;
    d := link[0].data;
    drop_packet(0);
    alias r: responder[q] do
      if p = r.expected then
        assert d = r.data "data lost, repeated or out of order";
        r.expected := increment(r.expected);
        r.data := (r.data + 1) % DATA_SPACE;
        if answer != SILENT then
          send_response(q, ACK, p, answer);
        end;
      elsif before(r.expected, p) then
        if answer != SILENT then
          send_response(q, NAK, r.expected, 0);
        end;
      elsif before(p, r.expected) then
        if answer != SILENT then
          send_response(q, ACK, (r.expected + PSN_SPACE - 1) % PSN_SPACE, answer);
        end;
      else
        error "packet PSN outside the responder's half space";
      end;
    end;
  end;
end;

-- SENDER TAKES ACK OR NAK
rule "sender takes a response"
  ack_count > 0
==>
var q: qp_t;
    k: kind_t;
    p: psn_t;
    c: credit_t;
begin
  q := acks[0].qp;
  k := acks[0].kind;
  p := acks[0].psn;
  if k = ACK then
    c := acks[0].credit;
  end;
  drop_response(0);
  alias s: sender[q] do
    if k = ACK then
      if distance(s.oldest, p) < distance(s.oldest, s.limit) then
        cover "late coalesced ACK after a timeout"
          s.next = s.oldest & distance(s.oldest, p) = 1;
        free_slots(q, s.oldest, increment(p));
        s.oldest := increment(p);
        if before(s.next, s.oldest) then
          s.next := s.oldest;
        end;
        if c = UNLIMITED then
          s.unlimited := true;
          undefine s.credit_limit;
        else
          s.unlimited := false;
          s.credit_limit := (s.oldest + c) % PSN_SPACE;
        end;
      elsif before(p, s.oldest) then
        cover "stale ACK ignored" true;
      else
        error "ACK beyond the send limit";
      end;
    else
      if distance(s.oldest, p) <= distance(s.oldest, s.limit) then
        cover "NAK of the first of two outstanding"
          p = s.oldest & distance(s.oldest, s.limit) = 2;
        free_slots(q, s.oldest, p);
        s.oldest := p;
        s.next := p;  -- rewind
      else
        -- The ACK channel keeps order, so no NAK arrives below the oldest PSN.
        error "NAK outside oldest to limit";
      end;
    end;
  end;
end;

-- LOSS
ruleset position: 0..LINK_DEPTH - 1 do
  rule "packet lost"
    position < link_count
  ==>
  begin
    drop_packet(position);
  end;
end;

ruleset position: 0..ACK_DEPTH - 1 do
  rule "response lost"
    position < ack_count
  ==>
  begin
    drop_response(position);
  end;
end;

-- PROPERTIES
invariant "sender and responder consistent"
  forall q: qp_t do consistent(q) end;

liveness "every QP drains"
  link_count = 0 & ack_count = 0
  & forall q: qp_t do sender[q].oldest = sender[q].limit end;
