-- mirror protocol by messages: one source and the two owners of one far
-- die, both on one link

const
  SLOTS: 1;
  SPAN: 4;
  WINDOW: 2;
  DEPTH: 1;

type
  owner_t: 0..1;
  slot_t: 0..SLOTS-1;
  tag_t: 0..SPAN/SLOTS-1;
  number_t: 0..SPAN-1;
  vertex_t: 0..2*SPAN-1;
  position_t: 0..2;
  kind_t: enum { FILL, UNCACHED, TRIANGLE };

  -- Order tags are cut to one bit for each owner that toggles with every
  -- triangle sent to it. named and far are for the checks only.
  flit_t: record
    kind: kind_t;
    half: 0..1;
    index: 0..2;
    data: vertex_t;
    slot: array [position_t] of slot_t;
    flag: array [position_t] of boolean;
    order: array [owner_t] of boolean;
    named: array [position_t] of vertex_t;
    far: 0..3;
  end;

  queue_t: record
    count: 0..DEPTH;
    entry: array [0..DEPTH-1] of flit_t;
  end;

  line_t: record
    valid: boolean;
    tag: tag_t;
  end;

  job_t: record
    busy: boolean;
    step: 0..6;
    vertex: array [position_t] of vertex_t;
    uncached: array [position_t] of boolean;
    miss: array [position_t] of array [owner_t] of boolean;
    mask: array [owner_t] of boolean;
  end;

  part_t: record
    pending: boolean;
    kind: kind_t;
    index: 0..2;
    data: vertex_t;
  end;

var
  -- source
  next: number_t;
  generation: 0..1;
  known: 0..WINDOW;
  flushing: boolean;
  order: array [owner_t] of boolean;
  mirror: array [owner_t] of array [slot_t] of line_t;
  job: job_t;
  queue: array [owner_t] of queue_t;
  links: 0..2*DEPTH;
  link: array [0..2*DEPTH-1] of 1..3;

  -- owners
  cache: array [owner_t] of array [slot_t] of vertex_t;
  stash: array [owner_t] of array [1..2] of vertex_t;
  part: array [owner_t] of part_t;
  expect: array [owner_t] of boolean;

function slot_of(v: vertex_t): slot_t;
begin
  return v % SLOTS;
end;

function tag_of(v: vertex_t): tag_t;
begin
  return (v % SPAN) / SLOTS;
end;

function bit(m: 1..3; o: owner_t): boolean;
begin
  if o = 0 then return m % 2 = 1; endif;
  return m >= 2;
end;

-- vertex received back steps before the counter
function recent(back: 1..WINDOW): vertex_t;
begin
  if next >= back then
    return generation * SPAN + next - back;
  else
    return (1 - generation) * SPAN + next + SPAN - back;
  endif;
end;

function target(o: owner_t): boolean;
var k: position_t;
begin
  if job.step = 6 then
    return job.mask[o];
  endif;
  k := job.step / 2;
  if job.uncached[k] then
    return job.mask[o];
  endif;
  return job.miss[k][o];
end;

procedure receive(o: owner_t; f: flit_t);
var got: vertex_t;
begin
  if part[o].pending then
    if f.kind = TRIANGLE | f.half != 1 | f.kind != part[o].kind
       | f.index != part[o].index | f.data != part[o].data then
      error "owner got a flit that splits a vertex";
    endif;
    if f.kind = FILL then
      cache[o][f.index] := f.data;
    else
      stash[o][f.index] := f.data;
    endif;
    undefine part[o];
    part[o].pending := false;

  elsif f.kind = TRIANGLE then
    if f.flag[0] then
      error "vertex 0 sent uncached";
    endif;
    for k: position_t do
      undefine got;
      if f.flag[k] then
        if !isundefined(stash[o][k]) then got := stash[o][k]; endif;
      else
        if !isundefined(cache[o][f.slot[k]]) then got := cache[o][f.slot[k]]; endif;
      endif;
      if isundefined(got) then
        error "triangle names an empty slot or record";
      endif;
      if got != f.named[k] then
        error "triangle names the wrong vertex";
      endif;
    endfor;
    if f.order[o] != expect[o] then
      error "order tag not the next one";
    endif;
    expect[o] := !expect[o];

    -- records are rewritten before every use, so drop them to keep the state small
    undefine stash[o];

  else
    if f.half != 0 then
      error "second half of a vertex without the first";
    endif;
    part[o].pending := true;
    part[o].kind := f.kind;
    part[o].index := f.index;
    part[o].data := f.data;
  endif;
end;

-- Forget what no later flit can use, so equal states compare equal. A slot
-- that the mirror holds invalid is filled before its next use.
procedure settle(o: owner_t);
begin
  if queue[o].count = 0 & !part[o].pending then
    for s: slot_t do
      if !mirror[o][s].valid then
        undefine cache[o][s];
      endif;
    endfor;
  endif;
end;

procedure pop(o: owner_t; var f: flit_t);
begin
  f := queue[o].entry[0];
  for i: 0..DEPTH-1 do
    if i + 1 < queue[o].count then
      queue[o].entry[i] := queue[o].entry[i + 1];
    endif;
  endfor;
  undefine queue[o].entry[queue[o].count - 1];
  queue[o].count := queue[o].count - 1;
end;

startstate
begin
  next := 0;
  generation := 0;
  known := 0;
  flushing := false;
  for o: owner_t do
    order[o] := false;
    expect[o] := false;
    for s: slot_t do
      mirror[o][s].valid := false;
      undefine mirror[o][s].tag;
      undefine cache[o][s];
    endfor;
    undefine stash[o];
    undefine part[o];
    part[o].pending := false;
    undefine queue[o];
    queue[o].count := 0;
  endfor;
  undefine job;
  job.busy := false;
  links := 0;
  undefine link;
end;

-- geometry stream

rule "vertex"
  !flushing
==>
begin
  next := (next + 1) % SPAN;
  if next = 0 then
    generation := 1 - generation;
  endif;
  if known < WINDOW then
    known := known + 1;
  endif;

  -- top bit of the counter changed
  if next % (SPAN / 2) = 0 then
    flushing := true;
  endif;
end;

ruleset a: 1..WINDOW; b: 1..WINDOW; c: 1..WINDOW; m: 1..3 do
rule "triangle"
  !flushing & !job.busy & a <= known & b <= known & c <= known
==>
var s: slot_t; t: tag_t; hit: boolean;
begin
  job.busy := true;
  job.step := 0;
  job.vertex[0] := recent(a);
  job.vertex[1] := recent(b);
  job.vertex[2] := recent(c);
  for o: owner_t do
    job.mask[o] := bit(m, o);
  endfor;

  -- lookup, vertex 0 to 2
  for k: position_t do
    s := slot_of(job.vertex[k]);
    t := tag_of(job.vertex[k]);
    job.uncached[k] := false;
    for j: position_t do
      if j < k & slot_of(job.vertex[j]) = s & tag_of(job.vertex[j]) != t then
        job.uncached[k] := true;
      endif;
    endfor;
    for o: owner_t do
      job.miss[k][o] := false;
      if job.mask[o] & !job.uncached[k] then
        hit := false;
        if mirror[o][s].valid then
          hit := mirror[o][s].tag = t;
        endif;
        job.miss[k][o] := !hit;
        mirror[o][s].valid := true;
        mirror[o][s].tag := t;
      endif;
    endfor;
  endfor;
end;
endruleset;

rule "flush beat"
  !flushing
==>
begin
  flushing := true;
end;

ruleset p: number_t do
rule "preset beat"
  !flushing
==>
begin
  next := p;
  generation := 1 - generation;
  known := 0;
  flushing := true;
end;
endruleset;

rule "flush"
  flushing & !job.busy
==>
begin
  for o: owner_t do
    for s: slot_t do
      mirror[o][s].valid := false;
      undefine mirror[o][s].tag;
    endfor;
    settle(o);
  endfor;
  flushing := false;
end;

-- packer, one flit to a set of owner queues a step

rule "pack"
  job.busy & forall o: owner_t do !target(o) | queue[o].count < DEPTH endforall
==>
var f: flit_t; far: 0..3; k: position_t;
begin
  undefine f;
  if job.step = 6 then
    f.kind := TRIANGLE;
    for o: owner_t do
      if job.mask[o] then
        f.order[o] := order[o];
        order[o] := !order[o];
      endif;
    endfor;
    for j: position_t do
      f.slot[j] := slot_of(job.vertex[j]);
      f.flag[j] := job.uncached[j];
      f.named[j] := job.vertex[j];
    endfor;
  else
    k := job.step / 2;
    f.half := job.step % 2;
    f.data := job.vertex[k];
    if job.uncached[k] then
      f.kind := UNCACHED;
      f.index := k;
    else
      f.kind := FILL;
      f.index := slot_of(job.vertex[k]);
    endif;
  endif;

  far := 0;
  if target(0) then far := far + 1; endif;
  if target(1) then far := far + 2; endif;
  f.far := far;

  for o: owner_t do
    if target(o) then
      queue[o].entry[queue[o].count] := f;
      queue[o].count := queue[o].count + 1;
    endif;
  endfor;
  if far != 0 then
    if links = 2 * DEPTH then
      error "link order FIFO overflow";
    endif;
    link[links] := far;
    links := links + 1;
  endif;

  if job.step = 6 then
    undefine job;
    job.busy := false;
  else
    job.step := job.step + 1;
  endif;
end;

-- link output
rule "link output"
  links > 0
==>
var m: 1..3; f: flit_t;
begin
  m := link[0];
  for i: 0..2*DEPTH-1 do
    if i + 1 < links then
      link[i] := link[i + 1];
    endif;
  endfor;
  undefine link[links - 1];
  links := links - 1;

  for o: owner_t do
    if bit(m, o) then
      if queue[o].count = 0 then
        error "link order names an empty queue";
      endif;
      pop(o, f);
      if f.far != m then
        error "link carries a flit twice or splits it";
      endif;
      receive(o, f);
      settle(o);
    endif;
  endfor;
end;

liveness "queues drain"
  !job.busy & !flushing & links = 0
  & forall o: owner_t do queue[o].count = 0 endforall;
