-- ===========================================================================
-- stream_order.m : stream-order rules of one connection
-- ===========================================================================
-- Left out: connections other than the one checked, because the rules never
-- read another connection's state; segments shorter than 64 bytes, which
-- make no update; the offset base, which moves E, H and R together and which
-- no position rule reads (a first segment's chunk 0 is only eligible or
-- not); the clear, which the model starts from with the first segment at
-- any offset.

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------

const
  OFFSET_SPAN   : 32;     -- offsets modulo 2^5
  HALF_SPAN     : 16;
  QUARTER_SPAN  : 8;      -- a hole is given up this far ahead
  BEHIND        : 3;      -- earliest segment start before E
  AHEAD         : 9;      -- latest segment start after E
  MAX_LENGTH    : 3;
  TRACKED       : 13;     -- positions from E that can hold received bytes
  SEQ_OFFSET    : 21;     -- sequence number minus stream offset
  INIT_DEPTH    : 4;

  -- false: init queue and no far-ahead row, as first written
  SPECIFIED     : true;

type
  offset_t  : 0..OFFSET_SPAN-1;
  signed_t  : -HALF_SPAN..HALF_SPAN-1;
  step_t    : -OFFSET_SPAN..OFFSET_SPAN;
  length_t  : 1..MAX_LENGTH;
  start_t   : -BEHIND..AHEAD;
  split_t   : 0..3;
  request_t : 0..INIT_DEPTH-1;
  class_t   : enum { IN_ORDER, GAP, DUPLICATE, OVERLAP };

  init_t : record
    start  : offset_t;
    length : length_t;
  end;

var
  E, H, R, S : offset_t;
  anchor     : offset_t;
  request    : array [request_t] of init_t;
  requests   : 0..INIT_DEPTH;
  received   : array [offset_t] of boolean;

-- ---------------------------------------------------------------------------
-- Serial arithmetic
-- ---------------------------------------------------------------------------

function add(a : offset_t; n : step_t) : offset_t;
begin
  return (a + n + OFFSET_SPAN) % OFFSET_SPAN;
end;

function serial(a, b : offset_t) : signed_t;
begin
  if (a - b + OFFSET_SPAN) % OFFSET_SPAN >= HALF_SPAN then
    return (a - b + OFFSET_SPAN) % OFFSET_SPAN - OFFSET_SPAN;
  end;
  return (a - b + OFFSET_SPAN) % OFFSET_SPAN;
end;

function lt(a, b : offset_t) : boolean;
begin
  return serial(a, b) < 0;
end;

function le(a, b : offset_t) : boolean;
begin
  return serial(a, b) <= 0;
end;

function seen() : boolean;
begin
  return !(H = E & R != E);
end;

function in_range(p, low, high : offset_t) : boolean;
begin
  return le(low, p) & lt(p, high);
end;

-- ---------------------------------------------------------------------------
-- S2 update
-- ---------------------------------------------------------------------------

procedure stage_two(seq : offset_t; length : length_t);
var
  P, Q, E1, S1, top : offset_t;
begin
  P := add(E, (seq - S + OFFSET_SPAN) % OFFSET_SPAN);
  Q := add(P, length);

  if SPECIFIED & serial(P, E) >= QUARTER_SPAN then
    E := Q;
    S := add(seq, length);
    R := Q;
    H := Q;

  elsif le(Q, E) then
    -- duplicate

  elsif le(P, E) then
    E1 := Q;
    S1 := add(seq, length);
    if R != E then
      if le(R, E1) then
        top := E1;
        if lt(E1, H) then
          top := H;
        end;
        S := add(S1, serial(top, E1));
        E := top;
        R := top;
        H := top;
      else
        E := E1;
        S := S1;
      end;
    else
      E := E1;
      S := S1;
      R := E1;
      H := E1;
    end;

  else
    if R = E then
      R := P;
      H := Q;
    elsif le(P, H) & le(R, Q) then
      if lt(P, R) then
        R := P;
      end;
      if lt(H, Q) then
        H := Q;
      end;
    elsif lt(Q, R) then
      R := P;
      H := Q;
    end;
  end;
end;

function classify(P, c, e : offset_t) : class_t;
begin
  if le(e, E) then
    return DUPLICATE;
  elsif lt(c, E) then
    return OVERLAP;
  elsif lt(E, P) then
    return GAP;
  end;
  return IN_ORDER;
end;

-- ---------------------------------------------------------------------------
-- Checks on one update
-- ---------------------------------------------------------------------------

-- Bytes below E or in [R, H) are tracked. A tracked byte may only be given
-- up when a segment below the range replaces it, or with the bytes before
-- given_up when a segment far ahead moves E past a hole.
procedure check_update(old_E, old_R, old_H : offset_t; replaced : boolean;
                       given_up : offset_t);
var
  p : offset_t;
begin
  assert !lt(E, old_E) "E moved backwards";
  assert seen() "update produced the not-seen marker";

  for i : 0..TRACKED-1 do
    p := add(old_E, i);
    if lt(p, E) & !lt(p, given_up) then
      assert received[p] "E covers a byte never received";
    end;
    if R != E & in_range(p, R, H) then
      assert received[p] "range covers a byte never received";
    end;
    if old_R != old_E & in_range(p, old_R, old_H) & !replaced then
      assert lt(p, E) | (R != E & in_range(p, R, H))
             "tracked byte given up";
    end;
  end;
end;

-- Bytes outside the tracked positions are kept false, so that states differ
-- only in what the checks can read.
procedure normalise(old_low : offset_t);
var
  low : offset_t;
  p   : offset_t;
begin
  if seen() then
    low := E;
  else
    low := add(anchor, -BEHIND);
  end;
  for i : 0..TRACKED-1 do
    p := add(old_low, i);
    if serial(p, low) < 0 | serial(p, low) >= TRACKED then
      received[p] := false;
    end;
  end;
end;

procedure enqueue(start : offset_t; length : length_t);
begin
  request[requests].start  := start;
  request[requests].length := length;
  requests := requests + 1;
end;

-- ---------------------------------------------------------------------------
-- Segment arrival
-- ---------------------------------------------------------------------------

ruleset start : start_t; length : length_t; good : boolean do
rule "segment"
  good | !seen()
==>
var
  P, Q, seq, c, e   : offset_t;
  old_E, old_R      : offset_t;
  old_H, old_S      : offset_t;
  position          : 0..MAX_LENGTH;
  class             : class_t;
  any_gap           : boolean;
  all_duplicate     : boolean;
  any_advance       : boolean;
  reach             : offset_t;
  more              : boolean;
  far               : boolean;
begin
  if seen() then
    P := add(E, start);
  else
    P := add(anchor, start);
  end;
  Q   := add(P, length);
  seq := add(P, SEQ_OFFSET);

  if !seen() then
    -- first segment counts nothing
    if SPECIFIED & good then
      E := Q;
      S := add(Q, SEQ_OFFSET);
      R := Q;
      H := Q;
      anchor := 0;
    elsif !SPECIFIED & good & requests < INIT_DEPTH then
      enqueue(P, length);
    end;

  else
    -- chunk records, classified against the E read for the segment
    for split : split_t do
      any_gap       := false;
      all_duplicate := true;
      any_advance   := false;
      position      := 0;
      for i : 1..MAX_LENGTH do
        if i <= length & (i = length | (split / i) % 2 = 1) then
          c := add(P, position);
          e := add(P, i);
          class := classify(P, c, e);
          if class = GAP then
            any_gap := true;
          end;
          if class != DUPLICATE then
            all_duplicate := false;
          end;
          if class = IN_ORDER | class = OVERLAP then
            any_advance := true;
          end;
          if class = OVERLAP then
            assert lt(E, e) "overlap chunk does not straddle E";
          end;
          position := i;
        end;
      end;
      assert all_duplicate = le(Q, E) "duplicate records disagree with S2";
      assert any_gap = lt(E, P) "gap records disagree with S2";
      assert any_advance = (le(P, E) & lt(E, Q)) "records disagree with S2";
    end;

    -- coverage that an in-order segment must reach
    reach := E;
    if le(P, E) & lt(E, Q) then
      more := true;
      for i : 0..TRACKED-1 do
        if more then
          if in_range(reach, P, Q) | (R != E & in_range(reach, R, H)) then
            reach := add(reach, 1);
          else
            more := false;
          end;
        end;
      end;
    end;

    for i : 0..MAX_LENGTH-1 do
      if i < length & le(E, add(P, i)) then
        received[add(P, i)] := true;
      end;
    end;

    old_E := E;
    old_R := R;
    old_H := H;
    old_S := S;
    far   := SPECIFIED & serial(P, E) >= QUARTER_SPAN;
    stage_two(seq, length);

    if far then
      check_update(old_E, old_R, old_H, true, P);
    else
      check_update(old_E, old_R, old_H, lt(old_E, P) & lt(Q, old_R), old_E);
    end;
    if le(P, old_E) & lt(old_E, Q) then
      assert lt(old_E, E) "in-order segment did not advance E";
      assert E = reach "E stopped short of received bytes";
    end;
    if le(Q, old_E) then
      assert E = old_E & R = old_R & H = old_H & S = old_S
             "duplicate changed the state";
    end;
    normalise(old_E);
  end;
end;
endruleset;

-- ---------------------------------------------------------------------------
-- Init request written to the bank, as first written
-- ---------------------------------------------------------------------------

rule "init written"
  requests > 0
==>
var
  head         : init_t;
  old_E, old_R : offset_t;
  old_H        : offset_t;
  old_low      : offset_t;
  was_seen     : boolean;
begin
  head := request[0];
  for i : 0..INIT_DEPTH-2 do
    request[i] := request[i + 1];
  end;
  undefine request[INIT_DEPTH - 1];
  requests := requests - 1;

  old_E := E;
  old_R := R;
  old_H := H;
  was_seen := seen();
  if was_seen then
    old_low := E;
    for i : 0..MAX_LENGTH-1 do
      if i < head.length & le(E, add(head.start, i)) then
        received[add(head.start, i)] := true;
      end;
    end;
  else
    old_low := add(anchor, -BEHIND);
  end;

  E := add(head.start, head.length);
  S := add(E, SEQ_OFFSET);
  R := E;
  H := E;
  if was_seen then
    check_update(old_E, old_R, old_H, false, old_E);
  end;

  anchor := 0;
  normalise(old_low);
end;

-- ---------------------------------------------------------------------------
-- Start after a clear
-- ---------------------------------------------------------------------------

ruleset first : offset_t do
startstate "cleared"
begin
  E := 0;
  H := 0;
  R := 1;
  S := 0;
  anchor := first;
  for i : request_t do
    undefine request[i];
  end;
  requests := 0;
  for p : offset_t do
    received[p] := false;
  end;
end;
endruleset;

-- ---------------------------------------------------------------------------
-- Invariants
-- ---------------------------------------------------------------------------

invariant "S tracks E"
  seen() -> (S - E + OFFSET_SPAN) % OFFSET_SPAN = SEQ_OFFSET;

invariant "range ordered"
  seen() & R != E -> lt(E, R) & lt(R, H);

invariant "marker untouched"
  !seen() -> E = 0 & H = 0 & R = 1 & S = 0;

