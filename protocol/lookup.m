-- tag lookup pipeline, cycle by cycle, with two owners of one partition.
-- A vertex is known by its number alone, and FLUSH, PRESET and a change of
-- the counter's top bit all reach the tags as one flush request.

const
  SLOTS: 2;
  SPAN: 4;
  FIFO: 1;

type
  owner_t: 0..1;
  slot_t: 0..SLOTS-1;
  tag_t: 0..SPAN/SLOTS-1;
  vertex_t: 0..SPAN-1;
  position_t: 0..2;

  line_t: record
    valid: boolean;
    tag: tag_t;
  end;

  write_t: record
    valid: boolean;
    allocation: boolean;
    slot: slot_t;
    tag: tag_t;
    owner: array [owner_t] of boolean;
  end;

  triangle_t: record
    valid: boolean;
    after: boolean;
    vertex: array [position_t] of vertex_t;
    mask: array [owner_t] of boolean;
    position: position_t;
  end;

var
  -- ingress
  waiting: triangle_t;

  -- flush: requested, then one word a cycle and one quiet cycle
  requested: boolean;
  word: 0..SLOTS+1;
  flushing: boolean;

  -- lookup stage and tag macros
  stage: triangle_t;
  memory: array [owner_t] of array [slot_t] of line_t;
  written: write_t;
  results: 0..FIFO;

  -- reference of what each owner holds once every flit sent so far has arrived
  cache: array [owner_t] of array [slot_t] of vertex_t;
  stash: array [owner_t] of array [1..2] of vertex_t;

function slot_of(v: vertex_t): slot_t;
begin
  return v % SLOTS;
end;

function tag_of(v: vertex_t): tag_t;
begin
  return v / SLOTS;
end;

-- mirror as the next read will see it
function settled(o: owner_t; s: slot_t): boolean;
begin
  if written.valid & written.slot = s & written.owner[o] then
    return written.allocation;
  endif;
  return memory[o][s].valid;
end;

function settled_tag(o: owner_t; s: slot_t): tag_t;
begin
  if written.valid & written.slot = s & written.owner[o] then
    return written.tag;
  endif;
  return memory[o][s].tag;
end;

procedure retire_write();
begin
  if written.valid then
    for o: owner_t do
      if written.owner[o] then
        memory[o][written.slot].valid := written.allocation;
        if written.allocation then
          memory[o][written.slot].tag := written.tag;
        else
          undefine memory[o][written.slot].tag;
        endif;
      endif;
    endfor;
  endif;
  undefine written;
  written.valid := false;
end;

function uncached_at(k: position_t): boolean;
begin
  for j: position_t do
    if j < k then
      if slot_of(stage.vertex[j]) = slot_of(stage.vertex[k])
         & tag_of(stage.vertex[j]) != tag_of(stage.vertex[k]) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure look_up();
var v: vertex_t; k: position_t; s: slot_t; t: tag_t; uncached: boolean;
    line: line_t; wrote: write_t;
begin
  k := stage.position;
  v := stage.vertex[k];
  s := slot_of(v);
  t := tag_of(v);

  uncached := uncached_at(k);

  undefine wrote;
  wrote.valid := false;
  if uncached then
    for o: owner_t do
      if stage.mask[o] then
        stash[o][k] := v;
      endif;
    endfor;
  else
    wrote.valid := true;
    wrote.allocation := true;
    wrote.slot := s;
    wrote.tag := t;
    for o: owner_t do
      wrote.owner[o] := stage.mask[o];
      if stage.mask[o] then
        -- the macro returns the old word, so the previous allocation is bypassed
        line := memory[o][s];
        if written.valid & written.allocation & written.slot = s & written.owner[o] then
          line.valid := true;
          line.tag := written.tag;
        endif;
        if line.valid & line.tag = t then
          if isundefined(cache[o][s]) then
            error "hit on a slot that the owner may not hold";
          endif;
          if cache[o][s] != v then
            error "hit on a slot that holds another vertex";
          endif;
        else
          cache[o][s] := v;
        endif;
      endif;
    endfor;
  endif;

  retire_write();
  written := wrote;

  -- triangle as each owner of its mask will use it
  if k = 2 then
    for o: owner_t do
      if stage.mask[o] then
        for j: position_t do
          if uncached_at(j) then
            if isundefined(stash[o][j]) then
              error "triangle names an empty record";
            elsif stash[o][j] != stage.vertex[j] then
              error "triangle names the wrong vertex";
            endif;
          elsif isundefined(cache[o][slot_of(stage.vertex[j])]) then
            error "triangle names an empty slot";
          elsif cache[o][slot_of(stage.vertex[j])] != stage.vertex[j] then
            error "triangle names the wrong vertex";
          endif;
        endfor;
      endif;
    endfor;
    undefine stash;
    undefine stage;
    stage.valid := false;
  else
    stage.position := k + 1;
  endif;
end;

procedure flush_word();
begin
  retire_write();
  if word < SLOTS then
    written.valid := true;
    written.allocation := false;
    written.slot := word;
    for o: owner_t do
      written.owner[o] := true;
    endfor;
  endif;
  word := word + 1;
end;

-- the lookup stage is free at the end of this cycle
function stage_frees(drain: boolean): boolean;
begin
  if !stage.valid then return true; endif;
  return !flushing & stage.position = 2 & (results < FIFO | (drain & results > 0));
end;

-- one clock cycle: beat 0 none or a vertex, 1 flush request, 2 triangle
procedure cycle(beat: 0..2; a, b, c: vertex_t; both: boolean; one: owner_t; drain: boolean);
var pushed: boolean; entering: triangle_t; pending: boolean; moved: boolean;
begin
  -- With the packer idle, pending work must move every cycle, which also
  -- rules out a deadlock between a flush and the triangle behind it.
  pending := results = 0 & (stage.valid | waiting.valid | requested | flushing);
  moved := false;

  -- lookup stage or flush engine
  pushed := false;
  if flushing then
    moved := true;
    flush_word();
    if word = SLOTS + 1 then
      flushing := false;
      word := 0;
    endif;
  elsif stage.valid & (results < FIFO | (drain & results > 0)) then
    look_up();
    pushed := true;
    moved := true;
  else
    retire_write();
  endif;

  -- packer takes a vertex result
  if drain & results > 0 then
    results := results - 1;
  endif;
  if pushed then
    results := results + 1;
  endif;

  -- flush starts once every earlier triangle has left the packer
  if requested & !stage.valid & results = 0 & (!waiting.valid | waiting.after) then
    requested := false;
    flushing := true;
    moved := true;
    word := 0;
    undefine cache;
  endif;

  -- next triangle into the lookup stage
  if !stage.valid & waiting.valid & (!waiting.after | (!requested & !flushing)) then
    moved := true;
    stage := waiting;
    stage.after := false;
    stage.position := 0;
    undefine waiting;
    waiting.valid := false;
  endif;

  if pending & !moved then
    error "lookup and flush stopped with the packer idle";
  endif;

  -- ingress
  if beat = 1 then
    requested := true;
  elsif beat = 2 then
    -- straight into the free stage, else held until the flush is over
    undefine entering;
    entering.valid := true;
    entering.after := false;
    entering.position := 0;
    entering.vertex[0] := a;
    entering.vertex[1] := b;
    entering.vertex[2] := c;
    for o: owner_t do
      entering.mask[o] := both | o = one;
    endfor;
    if requested | flushing then
      waiting := entering;
      waiting.after := true;
    else
      stage := entering;
    endif;
  endif;

  -- a slot that the mirror holds invalid is filled before its next use
  for o: owner_t do
    for s: slot_t do
      if !settled(o, s) then
        undefine cache[o][s];
      endif;
    endfor;
  endfor;
end;

startstate
begin
  undefine waiting;
  waiting.valid := false;
  requested := false;
  word := 0;
  flushing := false;
  undefine stage;
  stage.valid := false;
  for o: owner_t do
    for s: slot_t do
      memory[o][s].valid := false;
      undefine memory[o][s].tag;
    endfor;
  endfor;
  undefine written;
  written.valid := false;
  results := 0;
  undefine cache;
  undefine stash;
end;

-- The ingress takes a beat only while no flush is pending, except for one
-- triangle held behind it. Beats stay in order behind a waiting triangle.
ruleset beat: 0..1; drain: boolean do
rule "cycle"
  beat = 0 | (!requested & !flushing & !waiting.valid)
==>
begin
  cycle(beat, 0, 0, 0, true, 0, drain);
end;
endruleset;

-- a triangle goes to owner 0 or to both, since owner 1 alone is the same
-- case with the owners swapped
ruleset a: vertex_t; b: vertex_t; c: vertex_t; both: boolean; drain: boolean do
rule "cycle, triangle"
  !waiting.valid & (requested | flushing | stage_frees(drain))
==>
begin
  cycle(2, a, b, c, both, 0, drain);
end;
endruleset;

invariant "mirror matches the owners"
  flushing | forall o: owner_t do forall s: slot_t do
    !settled(o, s)
    | (!isundefined(cache[o][s]) & cache[o][s] = settled_tag(o, s) * SLOTS + s)
  endforall endforall;
