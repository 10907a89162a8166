-- Window tracker rules

-- Sizes are the specification's scaled down: sequence numbers to 5 bits, stored
-- range ends to 3 bits (reach 2**3 - 1), lengths to 0..4. Segments start from just
-- behind the edge to HALF - LOW ahead of it, the scaled 2**31 - 2**24 within which
-- the counts are exact.
const
  SEQ: 32;
  HALF: 16;
  LOW: 8;
  REACH: 7;
  LENMAX: 4;
  BEHIND: 5;
  AHEAD: 8;

type
  seq_t: 0..SEQ-1;
  low_t: 0..LOW-1;
  len_t: 0..LENMAX;
  count_t: 0..3*LENMAX;

  window_t: record
    e: seq_t;
    a1: seq_t; b1: seq_t;
    a2: seq_t; b2: seq_t;
  end;

var
  w: window_t;
  have: array [seq_t] of boolean;

-- Modular order

function sub(x: seq_t; y: seq_t): seq_t;
begin
  return (x + SEQ - y) % SEQ;
end;

function add(x: seq_t; y: 0..SEQ): seq_t;
begin
  return (x + y) % SEQ;
end;

function lt(x: seq_t; y: seq_t): boolean;
begin
  return sub(x, y) >= HALF;
end;

function le(x: seq_t; y: seq_t): boolean;
begin
  return !lt(y, x);
end;

function smin(x: seq_t; y: seq_t): seq_t;
begin
  if lt(x, y) then return x; else return y; endif;
end;

function smax(x: seq_t; y: seq_t): seq_t;
begin
  if lt(x, y) then return y; else return x; endif;
end;

-- Stored form

function expand(e: seq_t; v: low_t): seq_t;
var high: 0..SEQ/LOW;
begin
  high := e / LOW;
  if v < e % LOW then
    high := high + 1;
  endif;
  return (high % (SEQ/LOW)) * LOW + v;
end;

function stored_end(a: seq_t; b: seq_t; v: seq_t): low_t;
begin
  if a = b then return 0; else return v % LOW; endif;
end;

-- Keep only the stored bits: the edge and the low bits of each range end.
procedure store(var x: window_t);
var a1: low_t; b1: low_t; a2: low_t; b2: low_t;
begin
  a1 := stored_end(x.a1, x.b1, x.a1);
  b1 := stored_end(x.a1, x.b1, x.b1);
  a2 := stored_end(x.a2, x.b2, x.a2);
  b2 := stored_end(x.a2, x.b2, x.b2);
  x.a1 := expand(x.e, a1);
  x.b1 := expand(x.e, b1);
  x.a2 := expand(x.e, a2);
  x.b2 := expand(x.e, b2);
end;

function inside(x: seq_t; a: seq_t; b: seq_t): boolean;
begin
  return a != b & le(a, x) & lt(x, b);
end;

function tracked(e: seq_t; a1: seq_t; b1: seq_t; a2: seq_t; b2: seq_t; x: seq_t): boolean;
begin
  return lt(x, e) | inside(x, a1, b1) | inside(x, a2, b2);
end;

-- Classification

function over(s: seq_t; e: seq_t; a: seq_t; b: seq_t): count_t;
begin
  if a = b | !lt(s, b) | !lt(a, e) then
    return 0;
  endif;
  return sub(smin(e, b), smax(s, a));
end;

function retransmitted(s: seq_t; l: len_t): count_t;
var e: seq_t; behind: count_t;
begin
  e := add(s, l);
  if !lt(s, w.e) then
    behind := 0;
  elsif lt(e, w.e) | e = w.e then
    behind := l;
  else
    behind := sub(w.e, s);
  endif;
  return behind + over(s, e, w.a1, w.b1) + over(s, e, w.a2, w.b2);
end;

-- Update

procedure update(var w: window_t; s: seq_t; l: len_t; var lost: boolean);
var e: seq_t; r1: boolean; r2: boolean; t1: boolean; t2: boolean;
begin
  lost := false;
  e := add(s, l);
  r1 := w.a1 != w.b1;
  r2 := w.a2 != w.b2;

  if l = 0 then
    -- nothing
  elsif le(s, w.e) & lt(w.e, e) then
    if r2 & le(w.a2, e) then
      w.e := smax(e, w.b2);
      w.a1 := 0; w.b1 := 0; w.a2 := 0; w.b2 := 0;
    elsif r1 & le(w.a1, e) then
      w.e := smax(e, w.b1);
      w.a1 := w.a2; w.b1 := w.b2; w.a2 := 0; w.b2 := 0;
    else
      w.e := e;
    endif;
  elsif lt(w.e, s) then
    if lt(add(w.e, REACH), e) then
      lost := true;
    else
      t1 := r1 & le(s, w.b1) & le(w.a1, e);
      t2 := r2 & le(s, w.b2) & le(w.a2, e);
      if t1 & t2 then
        w.a1 := smin(s, w.a1); w.b1 := smax(e, w.b2); w.a2 := 0; w.b2 := 0;
      elsif t1 then
        w.a1 := smin(s, w.a1); w.b1 := smax(e, w.b1);
      elsif t2 then
        w.a2 := smin(s, w.a2); w.b2 := smax(e, w.b2);
      elsif !r1 then
        w.a1 := s; w.b1 := e;
      elsif lt(e, w.a1) then
        lost := r2;
        w.a2 := w.a1; w.b2 := w.b1; w.a1 := s; w.b1 := e;
      elsif !r2 then
        w.a2 := s; w.b2 := e;
      elsif lt(e, w.a2) then
        lost := true;
        w.a2 := s; w.b2 := e;
      else
        lost := true;
      endif;
    endif;
  endif;
end;

-- Start

startstate "reset"
begin
  w.e := 0;
  w.a1 := 0; w.b1 := 0; w.a2 := 0; w.b2 := 0;
  for x: seq_t do
    have[x] := lt(x, 0);
  end;
end;

-- Segments

-- Any segment in the sender's span may arrive, which covers in-order, reordered,
-- duplicated, lost and retransmitted traffic from every sender.
ruleset offset: 0..BEHIND+AHEAD do
ruleset l: len_t do
rule "segment"
  true
==>
var
  after: window_t; kept: window_t;
  s: seq_t; x: seq_t; y: seq_t;
  lost: boolean; dropped: boolean; held: boolean;
  count: count_t;
begin
  s := sub(add(w.e, offset), BEHIND);

  -- classify byte by byte against what was received
  count := 0;
  for i: 0..LENMAX-1 do
    if i < l then
      x := add(s, i);
      if tracked(w.e, w.a1, w.b1, w.a2, w.b2, x) then
        count := count + 1;
        assert have[x] "byte counted as retransmitted was never received";
      else
        assert !have[x] "byte counted as new twice without a loss";
      endif;
    endif;
  end;
  assert retransmitted(s, l) = count "retx count differs from the bytes it covers";

  -- update and keep only the stored bits
  after := w;
  update(after, s, l, lost);
  kept := after;
  store(kept);
  assert (kept.a1 = kept.b1) = (after.a1 = after.b1) & (kept.a2 = kept.b2) = (after.a2 = after.b2)
    "stored range ends change emptiness";
  assert (after.a1 = after.b1 | (kept.a1 = after.a1 & kept.b1 = after.b1))
       & (after.a2 = after.b2 | (kept.a2 = after.a2 & kept.b2 = after.b2))
    "stored range ends do not expand back";
  if after.a1 = after.b1 then
    after.a1 := 0; after.b1 := 0;
  endif;
  if after.a2 = after.b2 then
    after.a2 := 0; after.b2 := 0;
  endif;

  -- mark the segment received and look for dropped data
  for i: 0..LENMAX-1 do
    if i < l then
      have[add(s, i)] := true;
    endif;
  end;
  for k: 0..REACH do
    if k < sub(after.e, w.e) then
      -- the edge moved, so this sequence value starts over one lap later
      have[add(w.e, HALF + k)] := false;
    endif;
  end;
  dropped := false;
  for k: 0..BEHIND+AHEAD+LENMAX do
    y := add(sub(w.e, BEHIND), k);
    held := tracked(after.e, after.a1, after.b1, after.a2, after.b2, y);
    if have[y] & !held then
      dropped := true;
      have[y] := false;
    endif;
    assert have[y] | !held "state holds a byte that never arrived";
  end;
  assert dropped = lost "not-recorded status differs from the data dropped";
  w := after;
end;
end;
end;

-- State invariants

function range_ok(a: seq_t; b: seq_t): boolean;
begin
  return (a = 0 & b = 0) | (lt(w.e, a) & lt(a, b) & le(b, add(w.e, REACH)));
end;

invariant "ranges lie ahead of the edge and within reach"
  range_ok(w.a1, w.b1) & range_ok(w.a2, w.b2);

invariant "R2 is empty when R1 is empty"
  w.a1 = w.b1 -> w.a2 = w.b2;

invariant "R1 lies below R2 and does not touch it"
  w.a1 = w.b1 | w.a2 = w.b2 | lt(w.b1, w.a2);

invariant "every byte held is below the edge or inside a range, and no other"
  forall y: seq_t do
    have[y] = tracked(w.e, w.a1, w.b1, w.a2, w.b2, y)
  end;
