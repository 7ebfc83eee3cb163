-- SIZES
const
  QP_COUNT: 2;                     -- swap_qps assumes two
  PSN_SPACE: 16;
  HALF_SPACE: 8;
  SLOTS: 4;                        -- slot = PSN[1:0]
  PACKET_CYCLES: 2;                -- header word, then payload and ICRC
  NONE: QP_COUNT;

type
  qp_t: 0..QP_COUNT - 1;
  qp_or_none_t: 0..NONE;
  psn_t: 0..PSN_SPACE - 1;
  distance_t: 0..PSN_SPACE - 1;
  slot_t: 0..SLOTS - 1;
  word_kind_t: enum { NO_WORD, ACK_NO_CREDIT, ACK_UNLIMITED, NAK };

  context_t: record
    oldest: psn_t;
    next: psn_t;
    limit: psn_t;
    ring: psn_t;                   -- ring offset of the limit, in packets
    credit_limit: psn_t;           -- undefined while unlimited
    unlimited: boolean;
    priority: boolean;             -- rewound by a NAK and not yet granted
  end;

  slot_entry_t: record
    address: psn_t;                -- ring offset of the packet
    owner: psn_t;                  -- PSN that wrote the entry, model only
  end;

  grant_t: record
    qp: qp_t;
    psn: psn_t;
  end;

var
  context: array [qp_t] of context_t;
  slot: array [qp_t] of array [slot_t] of slot_entry_t;
  grant: grant_t;                  -- held for the header cycle only
  remaining: 0..PACKET_CYCLES;     -- cycles left of the packet on the output
  round_robin: qp_t;               -- last QP granted outside a parallel NAK grant
  quiet: boolean;                  -- no more words, timeouts, fragments or link stalls, model only

-- PSN ARITHMETIC
function distance(origin: psn_t; target: psn_t): distance_t;
begin
  return (target + PSN_SPACE - origin) % PSN_SPACE;
end;

function before(a: psn_t; b: psn_t): boolean;
begin
  return distance(a, b) >= 1 & distance(a, b) < HALF_SPACE;
end;

function later(a: psn_t; b: psn_t): psn_t;
begin
  if before(a, b) then
    return b;
  end;
  return a;
end;

function plus(a: psn_t; k: 0..PSN_SPACE): psn_t;
begin
  return (a + k) % PSN_SPACE;
end;

function minus(a: psn_t; k: 0..PSN_SPACE): psn_t;
begin
  return (a + PSN_SPACE - k) % PSN_SPACE;
end;

function fresh_allowed(q: qp_t): boolean;
begin
  alias c: context[q] do
    return c.next = c.limit
         & distance(c.oldest, c.limit) < SLOTS
         & (c.unlimited | c.oldest = c.limit | before(c.limit, c.credit_limit));
  end;
end;

-- Two QPs are exchanged so that the last one granted is always QP 1, because the
-- QPs differ only in their place in the round-robin order.
procedure swap_qps();
var held: context_t;
    entries: array [slot_t] of slot_entry_t;
begin
  held := context[0];
  context[0] := context[1];
  context[1] := held;
  entries := slot[0];
  slot[0] := slot[1];
  slot[1] := entries;
  if remaining = PACKET_CYCLES then
    grant.qp := 1 - grant.qp;
  end;
  round_robin := 1 - round_robin;
end;

-- All PSNs of one QP move down by its oldest PSN and the slot table turns with
-- them, which keeps slots and modular order, so states differing only in the
-- position of the window fold together. PSN wrap is left to the message model.
procedure normalize(q: qp_t);
var shift: psn_t;
    entries: array [slot_t] of slot_entry_t;
    turned: slot_t;
begin
  shift := context[q].oldest;
  if shift != 0 then
    alias c: context[q] do
      c.oldest := 0;
      c.next := minus(c.next, shift);
      c.limit := minus(c.limit, shift);
      c.ring := minus(c.ring, shift);
      if !c.unlimited then
        c.credit_limit := minus(c.credit_limit, shift);
      end;
    end;
    entries := slot[q];
    undefine slot[q];
    for s: slot_t do
      if !isundefined(entries[s].owner) then
        turned := (s + SLOTS - shift % SLOTS) % SLOTS;
        slot[q][turned].owner := minus(entries[s].owner, shift);
        slot[q][turned].address := minus(entries[s].address, shift);
      end;
    end;
    if remaining = PACKET_CYCLES then
      if grant.qp = q then
        grant.psn := minus(grant.psn, shift);
      end;
    end;
  end;
end;

-- INITIAL STATE
startstate "both QPs enabled at PSN 0, output idle"
begin
  undefine context;
  undefine slot;
  undefine grant;
  for q: qp_t do
    context[q].oldest := 0;
    context[q].next := 0;
    context[q].limit := 0;
    context[q].ring := 0;
    context[q].credit_limit := 0;
    context[q].unlimited := false;
    context[q].priority := false;
  end;
  remaining := 0;
  round_robin := 1;
  quiet := false;
end;

rule "environment goes quiet"
  !quiet
==>
begin
  quiet := true;
end;

-- CLOCK CYCLE
-- The ACK/NAK register is loaded from a port that takes any word, so its content
-- is chosen in the cycle that uses it. A word below the oldest PSN or above the
-- limit is counted and ignored like no word at all, and is left out. A timeout
-- shares its cycle only with a word for its own QP, because a word for the other
-- QP touches none of its state.
ruleset word_qp: qp_or_none_t;
        offset: 0..SLOTS;
        word_kind: word_kind_t;
        timeout: qp_or_none_t;
        link_credit: boolean;
        head: qp_or_none_t do
  rule "clock"
    (word_qp = NONE) = (word_kind = NO_WORD)
    & (word_qp != NONE | offset = 0)
    & (link_credit | head = NONE)
    & (remaining <= 1 | (link_credit & head = NONE))
    & (word_qp = NONE
       | offset + (word_kind = NAK ? 0 : 1)
         <= distance(context[word_qp].oldest, context[word_qp].limit))
    & (!quiet | (word_qp = NONE & timeout = NONE & link_credit & head = NONE))
    & (timeout = NONE | word_qp = NONE | word_qp = timeout)
    & (timeout = NONE | context[timeout].oldest != context[timeout].limit)
    & (head = NONE | fresh_allowed(head))
  ==>
  var oldest, next, limit: array [qp_t] of psn_t;
      priority: array [qp_t] of boolean;
      word_psn: psn_t;
      ack_taken, nak_taken: boolean;
      granted: qp_or_none_t;
      grant_psn: psn_t;
      fresh, parallel: boolean;
      candidate: qp_t;
      next_after_grant: psn_t;
  begin
    for q: qp_t do
      oldest[q] := context[q].oldest;
      next[q] := context[q].next;
      limit[q] := context[q].limit;
      priority[q] := context[q].priority;
    end;

    -- header of the packet starting now
    if remaining = PACKET_CYCLES then
      assert slot[grant.qp][grant.psn % SLOTS].owner = grant.psn "header uses the slot of another PSN";
      undefine grant;
    end;

    -- registered ACK/NAK word
    ack_taken := word_kind = ACK_NO_CREDIT | word_kind = ACK_UNLIMITED;
    nak_taken := word_kind = NAK;
    if word_qp != NONE then
      word_psn := plus(oldest[word_qp], offset);
    end;

    -- scheduler at a packet boundary
    granted := NONE;
    fresh := false;
    parallel := false;
    if remaining <= 1 & link_credit then

      -- pending priority, oldest NAK first
      for k := 1 to QP_COUNT do
        candidate := (round_robin + k) % QP_COUNT;
        if granted = NONE & priority[candidate] & next[candidate] != limit[candidate]
           & !(nak_taken & word_qp = candidate) then
          granted := candidate;
          grant_psn := next[candidate];
        end;
      end;

      -- priority grant in parallel with the rewind
      if granted = NONE & nak_taken then
        if word_psn != limit[word_qp] then
          granted := word_qp;
          grant_psn := word_psn;
          parallel := true;
        end;
      end;

      -- round robin
      for k := 1 to QP_COUNT do
        candidate := (round_robin + k) % QP_COUNT;
        if granted = NONE then
          if next[candidate] != limit[candidate] then
            granted := candidate;
            grant_psn := next[candidate];
          elsif head = candidate then
            granted := candidate;
            grant_psn := limit[candidate];
            fresh := true;
          end;
        end;
      end;
    end;

    -- output, grant register and slot table
    if granted != NONE then
      -- a grant in parallel with the rewind is no round-robin turn
      if !parallel then
        round_robin := granted;
      end;
      remaining := PACKET_CYCLES;
      grant.qp := granted;
      grant.psn := grant_psn;
      if fresh then
        assert distance(oldest[granted], limit[granted]) < SLOTS
          "slot reused while its PSN is outstanding";
        slot[granted][grant_psn % SLOTS].owner := grant_psn;
        slot[granted][grant_psn % SLOTS].address := context[granted].ring;
        context[granted].limit := plus(grant_psn, 1);
        context[granted].ring := plus(context[granted].ring, 1);
      else
        assert distance(oldest[granted], grant_psn) < distance(oldest[granted], limit[granted])
          "replay of a PSN that is not outstanding";
      end;
    elsif remaining > 0 then
      remaining := remaining - 1;
    end;

    -- per QP update, word or timeout against the grant
    for q: qp_t do
      alias c: context[q] do
        if granted = q then
          next_after_grant := plus(grant_psn, 1);
        else
          next_after_grant := next[q];
        end;
        if ack_taken & word_qp = q then
          c.oldest := plus(word_psn, 1);
          c.next := later(next_after_grant, c.oldest);
          if word_kind = ACK_UNLIMITED then
            c.unlimited := true;
            undefine c.credit_limit;
          else
            c.unlimited := false;
            c.credit_limit := c.oldest;
          end;
        elsif nak_taken & word_qp = q then
          c.oldest := word_psn;
          if parallel then
            c.next := plus(word_psn, 1);
          else
            c.next := word_psn;  -- rewind
            c.priority := true;
          end;
        elsif timeout = q then
          c.next := oldest[q];
        else
          c.next := next_after_grant;
        end;
        if granted = q | c.next = c.limit then
          c.priority := false;
        end;
      end;
    end;

    for q: qp_t do
      normalize(q);
    end;
    if round_robin = 0 then
      swap_qps();
    end;
  end;
end;

-- PROPERTIES
function consistent(q: qp_t): boolean;
var oldest, next, limit, ring, p: psn_t;
    in_use: distance_t;
begin
  oldest := context[q].oldest;
  next := context[q].next;
  limit := context[q].limit;
  ring := context[q].ring;
  in_use := distance(oldest, limit);
  assert distance(oldest, next) <= in_use "oldest <= next <= limit";
  assert in_use <= SLOTS "window within four slots";
  for k := 0 to SLOTS - 1 do
    if k < in_use then
      p := plus(oldest, k);
      assert !isundefined(slot[q][p % SLOTS].owner) "outstanding PSN without its slot";
      assert slot[q][p % SLOTS].owner = p "slot of an outstanding PSN taken by another";
      assert slot[q][p % SLOTS].address = minus(ring, distance(p, limit))
        "window not contiguous on the ring up to the limit";
    end;
  end;
  return true;
end;

invariant "retransmit state consistent"
  forall q: qp_t do consistent(q) end;

-- Arbitrary ACKs could always empty a window, so progress is asked of the
-- scheduler alone once the environment is quiet.
liveness "every owed replay is sent without further ACKs"
  quiet & remaining = 0
  & forall q: qp_t do context[q].next = context[q].limit end;
