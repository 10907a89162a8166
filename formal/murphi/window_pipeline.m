-- RX window pipeline

-- Three contexts are used. With four, the safety checks alone pass over 9.3 million
-- states in eleven minutes, and at three the check that every segment can retire
-- takes four times as long as the safety checks, so four contexts are left out of
-- the regular run.
const
  CONTEXTS: 3;
  CONNS: 2;
  HOLD: 2;
  VERDICT: 8;
  FIELDS: 2 * CONNS + 3 * CONTEXTS;
  TAGS: FIELDS + 2;
  FRESH_SEGMENT: FIELDS;
  FRESH_CONFIG: FIELDS + 1;
  NONE: CONTEXTS;

-- A window state is abstract. Every U2 result that changes the state and every
-- configuration write makes a new value, named by a tag that is renumbered into
-- first-use order after each edge. A context's stage counts the edges since its
-- segment's first beat, up to 5, and its results are in (complete) VERDICT edges
-- after its last beat.
type
  slot_t: 0..CONTEXTS-1;
  index_t: 0..CONTEXTS;
  conn_t: 0..CONNS-1;
  tag_t: 0..TAGS-1;
  map_t: 0..TAGS;
  stage_t: 0..5;
  wait_t: 0..VERDICT;
  hold_t: 0..HOLD;

  context_t: record
    busy: boolean;
    conn: conn_t;
    stage: stage_t;
    last: boolean;
    since_last: wait_t;
    dead: boolean;
    superseded: boolean;
    changed: boolean;
    written: boolean;
    skipped: boolean;
    hold: hold_t;
    retired: boolean;
    match: index_t;
    data: tag_t;
    input: tag_t;
    out: tag_t;
  end;

  contexts_t: array [slot_t] of context_t;
  tagmap_t: array [tag_t] of map_t;

var
  ctx: contexts_t;
  mem: array [conn_t] of tag_t;
  ref: array [conn_t] of tag_t;
  front_valid: boolean;
  front_conn: conn_t;
  front_last: boolean;
  front_dead: boolean;
  u2_fresh: boolean;
  u2_ctx: slot_t;
  cfg_pending: boolean;
  cfg_conn: conn_t;

-- Helpers

procedure blank(var c: context_t);
begin
  c.busy := false;
  c.conn := 0;
  c.stage := 0;
  c.last := false;
  c.since_last := 0;
  c.dead := false;
  c.superseded := false;
  c.changed := false;
  c.written := false;
  c.skipped := false;
  c.hold := 0;
  c.retired := false;
  c.match := NONE;
  c.data := 0;
  c.input := 0;
  c.out := 0;
end;

function busy_count(): index_t;
var n: index_t;
begin
  n := 0;
  for i: slot_t do
    if ctx[i].busy then
      n := n + 1;
    endif;
  end;
  return n;
end;

function segment_open(): boolean;
var n: index_t;
begin
  n := busy_count();
  if front_valid then
    return !front_last;
  endif;
  return n > 0 & !ctx[n-1].last;
end;

function live(c: context_t): boolean;
begin
  return c.busy & !c.dead & !c.superseded;
end;

function complete(c: context_t): boolean;
begin
  return c.busy & (c.retired | (c.last & c.since_last = VERDICT));
end;

function oldest_unretired(): index_t;
begin
  for i: slot_t do
    if ctx[i].busy & !ctx[i].retired then
      return i;
    endif;
  end;
  return NONE;
end;

function offered(): boolean;
var r: index_t;
begin
  r := oldest_unretired();
  return r != NONE & complete(ctx[r]);
end;

function u2_due(): boolean;
begin
  for i: slot_t do
    if ctx[i].busy & ctx[i].stage = 3 then
      return true;
    endif;
  end;
  return false;
end;

procedure visit(t: tag_t; var map: tagmap_t; var next: map_t);
begin
  if map[t] = TAGS then
    map[t] := next;
    next := next + 1;
  endif;
end;

-- Canonical form

procedure compact();
var
  packed: contexts_t;
  remap: array [slot_t] of index_t;
  k: index_t;
begin
  k := 0;
  for i: slot_t do
    blank(packed[i]);
    remap[i] := NONE;
  end;
  for i: slot_t do
    if ctx[i].busy then
      packed[k] := ctx[i];
      remap[i] := k;
      k := k + 1;
    endif;
  end;
  for i: slot_t do
    if packed[i].busy & packed[i].match != NONE then
      packed[i].match := remap[packed[i].match];
    endif;
  end;
  if u2_fresh then
    assert remap[u2_ctx] != NONE "U2 register names a freed context";
    u2_ctx := remap[u2_ctx];
  else
    u2_ctx := 0;
  endif;
  ctx := packed;
end;

-- Connections are interchangeable. Exchange connection 0 with the one of the oldest
-- segment in flight, so a state and its mirror image are stored once. Traces can
-- therefore swap the two connections between steps.
procedure exchange(c: conn_t);
var t: tag_t;
begin
  for i: slot_t do
    if ctx[i].busy & ctx[i].conn = c then
      ctx[i].conn := 0;
    elsif ctx[i].busy & ctx[i].conn = 0 then
      ctx[i].conn := c;
    endif;
  end;
  if front_valid & front_conn = c then
    front_conn := 0;
  elsif front_valid & front_conn = 0 then
    front_conn := c;
  endif;
  if cfg_pending & cfg_conn = c then
    cfg_conn := 0;
  elsif cfg_pending & cfg_conn = 0 then
    cfg_conn := c;
  endif;
  t := mem[0];
  mem[0] := mem[c];
  mem[c] := t;
  t := ref[0];
  ref[0] := ref[c];
  ref[c] := t;
end;

procedure mirror();
begin
  if ctx[0].busy then
    exchange(ctx[0].conn);
  elsif front_valid then
    exchange(front_conn);
  elsif cfg_pending then
    exchange(cfg_conn);
  endif;
end;

procedure renumber();
var
  map: tagmap_t;
  next: map_t;
  keep_input: array [slot_t] of boolean;
  keep_out: array [slot_t] of boolean;
begin
  for t: tag_t do
    map[t] := TAGS;
  end;
  next := 0;

  -- drop values no longer read
  for i: slot_t do
    keep_input[i] := ctx[i].busy & ctx[i].stage >= 3 & live(ctx[i])
                     & !ctx[i].written & !ctx[i].skipped;
    keep_out[i] := ctx[i].busy & ctx[i].stage >= 4 & live(ctx[i]);
    if ctx[i].stage >= 3 then
      ctx[i].data := 0;
    endif;
    if !keep_input[i] then
      ctx[i].input := 0;
    endif;
    if !keep_out[i] then
      ctx[i].out := 0;
    endif;
    if !live(ctx[i]) | ctx[i].written | ctx[i].skipped then
      ctx[i].changed := false;
    endif;
    if ctx[i].retired then
      ctx[i].since_last := 0;
    endif;
  end;

  -- number tags in order of first use
  for c: conn_t do
    visit(mem[c], map, next);
  end;
  for c: conn_t do
    visit(ref[c], map, next);
  end;
  for i: slot_t do
    if ctx[i].busy & ctx[i].stage < 3 then
      visit(ctx[i].data, map, next);
    endif;
    if keep_input[i] then
      visit(ctx[i].input, map, next);
    endif;
    if keep_out[i] then
      visit(ctx[i].out, map, next);
    endif;
  end;
  assert next <= FIELDS "more live window values than fields";

  for c: conn_t do
    mem[c] := map[mem[c]];
    ref[c] := map[ref[c]];
  end;
  for i: slot_t do
    if ctx[i].busy & ctx[i].stage < 3 then
      ctx[i].data := map[ctx[i].data];
    endif;
    if keep_input[i] then
      ctx[i].input := map[ctx[i].input];
    endif;
    if keep_out[i] then
      ctx[i].out := map[ctx[i].out];
    endif;
  end;
end;

-- Reset

startstate "reset"
begin
  for i: slot_t do
    blank(ctx[i]);
  end;
  for c: conn_t do
    mem[c] := c;
    ref[c] := c;
  end;
  front_valid := false;
  front_conn := 0;
  front_last := false;
  front_dead := false;
  u2_fresh := false;
  u2_ctx := 0;
  cfg_pending := false;
  cfg_conn := 0;
end;

-- One clock edge. beat: 0 none, 1 one-beat segment, 2 first of two beats, 3 last
-- beat. config: 0 for none, or one more than the connection of a new configuration
-- write. stall: an output holds back the oldest verdict or its record at this edge.
-- change: the segment in U2 changes its connection's state.
-- A verdict and its record are offered together, and the context retires at the
-- first edge by which both have left. One stall input therefore covers every order
-- in which the two outputs take them.
procedure clock(beat: 0..3; conn: conn_t; dead: boolean; config: 0..CONNS;
                stall: boolean; change: boolean);
var
  old: contexts_t;
  old_ref: array [conn_t] of tag_t;
  n: index_t;
  w: index_t;
  m: index_t;
  r: index_t;
  k: index_t;
  slot_free: boolean;
  u2_next: boolean;
  u2_next_ctx: slot_t;
begin
  old := ctx;
  old_ref := ref;
  n := busy_count();
  u2_next := false;
  u2_next_ctx := 0;

  -- age the contexts
  for i: slot_t do
    if ctx[i].busy then
      if ctx[i].stage < 5 then
        ctx[i].stage := ctx[i].stage + 1;
      endif;
      if ctx[i].last & ctx[i].since_last < VERDICT & !ctx[i].retired then
        ctx[i].since_last := ctx[i].since_last + 1;
      endif;
      if ctx[i].written & ctx[i].hold > 0 then
        ctx[i].hold := ctx[i].hold - 1;
      endif;
    endif;
  end;

  -- use the macro slot: read at edge 1, then a configuration write
  slot_free := false;
  if front_valid then
    ctx[n].busy := true;
    ctx[n].conn := front_conn;
    ctx[n].stage := 1;
    ctx[n].last := front_last;
    ctx[n].since_last := front_last ? 1 : 0;
    ctx[n].dead := front_dead;
    ctx[n].data := mem[front_conn];
  elsif cfg_pending then
    mem[cfg_conn] := FRESH_CONFIG;
    ref[cfg_conn] := FRESH_CONFIG;
    for i: slot_t do
      if ctx[i].busy & ctx[i].conn = cfg_conn then
        ctx[i].superseded := true;
      endif;
    end;
    cfg_pending := false;
  else
    slot_free := true;
  endif;

  -- write back the oldest complete context in a free slot, or skip it if it is dead,
  -- superseded or unchanged
  w := NONE;
  for i: slot_t do
    if w = NONE & ctx[i].busy & !ctx[i].written & !ctx[i].skipped then
      w := i;
    endif;
  end;
  if w != NONE & complete(old[w]) then
    if !live(ctx[w]) | !ctx[w].changed then
      ctx[w].skipped := true;
    elsif slot_free then
      assert !ctx[w].written "second write-back from one context";
      assert !ctx[w].dead & !ctx[w].superseded "write-back from a dead or superseded context";
      for j: slot_t do
        if j < w then
          assert !(live(ctx[j]) & ctx[j].conn = ctx[w].conn & !ctx[j].written & !ctx[j].skipped)
            "write-backs of one connection out of segment order";
        endif;
      end;
      assert mem[ctx[w].conn] = ctx[w].input "write-back skips a state of its connection";
      mem[ctx[w].conn] := ctx[w].out;
      ctx[w].written := true;
      ctx[w].hold := HOLD;
    endif;
  endif;

  -- pipeline stages of the contexts that were busy before this edge
  for i: slot_t do
    if old[i].busy & ctx[i].busy then
      if old[i].stage = 1 then
        -- edge 2: match the youngest older live context of the same connection
        m := NONE;
        for j: slot_t do
          if j < i & live(old[j]) & old[j].conn = old[i].conn then
            m := j;
          endif;
        end;
        ctx[i].match := m;
      elsif old[i].stage = 2 then
        -- edge 3, U1: the U2 register, the matched context or the macro data. A
        -- context holds its new state from edge 5, so only the U2 register carries
        -- the state of a predecessor two cycles ahead.
        m := old[i].match;
        if u2_fresh & live(old[u2_ctx]) & old[u2_ctx].conn = old[i].conn then
          ctx[i].input := old[u2_ctx].out;
        elsif m != NONE & live(old[m]) & old[m].stage = 5 then
          ctx[i].input := old[m].out;
        else
          ctx[i].input := old[i].data;
        endif;
        ctx[i].match := NONE;
        if !ctx[i].superseded then
          assert ctx[i].input = old_ref[old[i].conn]
            "U1 state differs from the state of all earlier live segments";
        endif;
      elsif old[i].stage = 3 then
        -- edge 4, U2
        ctx[i].changed := change;
        ctx[i].out := change ? FRESH_SEGMENT : ctx[i].input;
        u2_next := true;
        u2_next_ctx := i;
        if ctx[i].last & !ctx[i].dead & !ctx[i].superseded then
          ref[ctx[i].conn] := ctx[i].out;
        endif;
      endif;
    endif;
  end;
  u2_fresh := u2_next;
  u2_ctx := u2_next_ctx;

  -- take the last beat of the open segment
  if beat = 3 then
    if front_valid then
      k := n;
    else
      k := n - 1;
    endif;
    ctx[k].last := true;
    ctx[k].dead := dead;
    ctx[k].since_last := 0;
    if dead then
      assert !ctx[k].written "write-back from a segment that turns out dead";
    endif;
    if ctx[k].stage >= 4 & !dead & !ctx[k].superseded then
      ref[ctx[k].conn] := ctx[k].out;
    endif;
  endif;

  -- take a first beat
  front_valid := beat = 1 | beat = 2;
  front_conn := front_valid ? conn : 0;
  front_last := beat = 1;
  front_dead := beat = 1 & dead;

  -- retire the oldest complete context unless an output holds it back
  r := oldest_unretired();
  if r != NONE & complete(old[r]) then
    if !stall then
      ctx[r].retired := true;
    endif;
  endif;

  -- free the oldest context two edges after its write, once it has retired
  if ctx[0].busy & ctx[0].retired & (ctx[0].skipped | (ctx[0].written & ctx[0].hold = 0)) then
    assert ctx[0].retired "context freed before its verdict and record left";
    assert ctx[0].written | ctx[0].skipped "context freed before its write-back";
    blank(ctx[0]);
  endif;

  -- accept a configuration write
  if config > 0 then
    cfg_pending := true;
    cfg_conn := config - 1;
  endif;

  compact();
  mirror();
  renumber();
end;

-- Inputs and outputs of an edge that do not depend on the RX beat
function edge_allowed(config: 0..CONNS; stall: boolean; change: boolean): boolean;
begin
  return (config > 0 -> !cfg_pending) &
         (stall -> offered()) &
         (!change -> u2_due());
end;

function first_allowed(): boolean;
begin
  return !segment_open() & !front_valid & busy_count() < CONTEXTS;
end;

-- Clock

ruleset config: 0..CONNS do
ruleset stall: boolean do
ruleset change: boolean do

  rule "no beat"
    edge_allowed(config, stall, change)
  ==>
    clock(0, 0, false, config, stall, change);
  end;

  ruleset conn: conn_t do
  ruleset dead: boolean do
    rule "one-beat segment"
      first_allowed() & edge_allowed(config, stall, change)
    ==>
      clock(1, conn, dead, config, stall, change);
    end;
  end;
  end;

  ruleset conn: conn_t do
    rule "first of two beats"
      first_allowed() & edge_allowed(config, stall, change)
    ==>
      clock(2, conn, false, config, stall, change);
    end;
  end;

  ruleset dead: boolean do
    rule "last beat"
      segment_open() & edge_allowed(config, stall, change)
    ==>
      clock(3, 0, dead, config, stall, change);
    end;
  end;

end;
end;
end;

-- Properties

invariant "U2 register names a busy context"
  u2_fresh -> ctx[u2_ctx].busy;

invariant "contexts are packed"
  forall i: slot_t do
    (i > 0 & ctx[i].busy) -> ctx[i-1].busy
  end;

liveness "every segment in flight can retire"
  busy_count() = 0 & !front_valid;
