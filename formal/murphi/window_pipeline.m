-- RX window pipeline

-- Three contexts are used. With four, the safety checks pass over about 6.9 million
-- states in six minutes, but the check that every segment can retire then runs far
-- past five minutes, so four contexts are left out of the regular run.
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

-- A window state is abstract. Every U2 result and every configuration write makes a
-- new value, named by a tag that is renumbered into first-use order after each edge.
-- A context's stage counts the edges since its segment's first beat, up to 5.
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
    retired: boolean;
    written: boolean;
    hold: hold_t;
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
  c.retired := false;
  c.written := false;
  c.hold := 0;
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

procedure renumber();
var
  map: tagmap_t;
  next: map_t;
begin
  for t: tag_t do
    map[t] := TAGS;
  end;
  next := 0;

  -- drop values no longer read
  for i: slot_t do
    if ctx[i].stage >= 3 then
      ctx[i].data := 0;
    endif;
    if ctx[i].stage < 3 | ctx[i].written then
      ctx[i].input := 0;
    endif;
    if ctx[i].stage < 4 then
      ctx[i].out := 0;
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
    if ctx[i].busy then
      if ctx[i].stage < 3 then
        visit(ctx[i].data, map, next);
      endif;
      if ctx[i].stage >= 3 & !ctx[i].written then
        visit(ctx[i].input, map, next);
      endif;
      if ctx[i].stage >= 4 then
        visit(ctx[i].out, map, next);
      endif;
    endif;
  end;
  assert next <= FIELDS "more live window values than fields";

  for c: conn_t do
    mem[c] := map[mem[c]];
    ref[c] := map[ref[c]];
  end;
  for i: slot_t do
    if ctx[i].busy then
      if ctx[i].stage < 3 then
        ctx[i].data := map[ctx[i].data];
      endif;
      if ctx[i].stage >= 3 & !ctx[i].written then
        ctx[i].input := map[ctx[i].input];
      endif;
      if ctx[i].stage >= 4 then
        ctx[i].out := map[ctx[i].out];
      endif;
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

-- Clock

-- beat: 0 none, 1 one-beat segment, 2 first of two beats, 3 last beat
-- config: 0 for none, or one more than the connection of a new configuration write
-- stall: the verdict output does not take a verdict at this edge
ruleset beat: 0..3 do
ruleset conn: conn_t do
ruleset dead: boolean do
ruleset config: 0..CONNS do
ruleset stall: boolean do
rule "clock"
  (beat = 0 -> (conn = 0 & !dead)) &
  (beat = 2 -> !dead) &
  (beat = 3 -> conn = 0) &
  ((beat = 1 | beat = 2) -> (!segment_open() & !front_valid & busy_count() < CONTEXTS)) &
  (beat = 3 -> segment_open()) &
  (config > 0 -> !cfg_pending)
==>
var
  old: contexts_t;
  old_ref: array [conn_t] of tag_t;
  n: index_t;
  w: index_t;
  m: index_t;
  r: index_t;
  k: index_t;
  u2_next: boolean;
  u2_next_ctx: slot_t;
begin
  old := ctx;
  old_ref := ref;
  n := busy_count();
  u2_next := false;
  u2_next_ctx := 0;

  -- age the contexts and free those whose hold ends
  for i: slot_t do
    if ctx[i].busy then
      if ctx[i].stage < 5 then
        ctx[i].stage := ctx[i].stage + 1;
      endif;
      if ctx[i].last & ctx[i].since_last < VERDICT then
        ctx[i].since_last := ctx[i].since_last + 1;
      endif;
      if ctx[i].written then
        ctx[i].hold := ctx[i].hold - 1;
        if ctx[i].hold = 0 then
          blank(ctx[i]);
        endif;
      endif;
    endif;
  end;

  -- use the macro slot: read at edge 1, configuration write or write-back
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
    w := NONE;
    for i: slot_t do
      if w = NONE & ctx[i].busy & ctx[i].retired & !ctx[i].written then
        w := i;
      endif;
    end;
    if w != NONE then
      assert !ctx[w].written "second write-back from one context";
      assert !ctx[w].dead & !ctx[w].superseded "write-back from a dead or superseded context";
      for j: slot_t do
        if j < w then
          assert !(live(ctx[j]) & ctx[j].conn = ctx[w].conn & !ctx[j].written)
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
        ctx[i].out := FRESH_SEGMENT;
        u2_next := true;
        u2_next_ctx := i;
        if ctx[i].last & !ctx[i].dead & !ctx[i].superseded then
          ref[ctx[i].conn] := FRESH_SEGMENT;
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
    if ctx[k].stage >= 4 & !dead & !ctx[k].superseded then
      ref[ctx[k].conn] := ctx[k].out;
    endif;
  endif;

  -- take a first beat
  front_valid := beat = 1 | beat = 2;
  front_conn := front_valid ? conn : 0;
  front_last := beat = 1;
  front_dead := beat = 1 & dead;

  -- retire the oldest segment when its verdict is registered, VERDICT edges after
  -- its last beat or later if the verdict output stalls
  r := NONE;
  for i: slot_t do
    if r = NONE & ctx[i].busy & !ctx[i].retired then
      r := i;
    endif;
  end;
  if r != NONE & !stall then
    if ctx[r].last & ctx[r].since_last = VERDICT then
      ctx[r].retired := true;
    endif;
  endif;

  -- free retired contexts that will never write
  for i: slot_t do
    if ctx[i].busy & ctx[i].retired & !ctx[i].written & (ctx[i].dead | ctx[i].superseded) then
      blank(ctx[i]);
    endif;
  end;

  -- accept a configuration write
  if config > 0 then
    cfg_pending := true;
    cfg_conn := config - 1;
  endif;

  compact();
  renumber();
end;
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
