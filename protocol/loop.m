-- enqueue and grant loop of one source at one output, cycle by cycle

const
  QUEUE_DEPTH: 6;
  CREDITS: 16;

type
  flag_t: 0..1;

var
  held: 0..QUEUE_DEPTH;
  pulse: array [1..3] of flag_t;
  count: 0..15;
  grant: array [4..6] of flag_t;
  flit: array [7..11] of flag_t;
  buffer: 0..CREDITS;
  returning: array [13..14] of flag_t;
  credit: 0..CREDITS;

  -- a grant was lost to a missing credit since the loop was last empty
  starved: boolean;

function one(b: boolean): flag_t;
begin
  if b then return 1; endif;
  return 0;
end;

procedure cycle(write: boolean; free: boolean);
var pop: boolean; take: boolean; request: boolean; granted: boolean; freed: boolean;
begin
  -- queue write, or a stall of the packer
  pop := grant[6] = 1;
  take := write & (held < QUEUE_DEPTH | pop);
  if write & !take & !starved then
    error "packer stalled although no grant was lost";
  endif;

  -- arbiter at the spine centre
  request := count > 0 | pulse[3] = 1;
  granted := request & credit > 0;
  if request & !granted then
    starved := true;
  endif;
  if count + pulse[3] - one(granted) > 15 then
    error "arbiter count overflow";
  endif;
  count := count + pulse[3] - one(granted);

  -- receiver, then the credit return
  freed := free & buffer > 0;
  if buffer + flit[11] - one(freed) > CREDITS then
    error "receiver buffer overflow";
  endif;
  buffer := buffer + flit[11] - one(freed);
  credit := credit - one(granted) + returning[14];
  returning[14] := returning[13];
  returning[13] := one(freed);

  -- grant and flit registers
  for i: 7..10 do
    flit[18 - i] := flit[17 - i];
  endfor;
  flit[7] := grant[6];
  grant[6] := grant[5];
  grant[5] := grant[4];
  grant[4] := one(granted);

  -- enqueue pulse registers
  pulse[3] := pulse[2];
  pulse[2] := pulse[1];
  pulse[1] := one(take);
  held := held + one(take) - one(pop);

  if held = 0 & count = 0 & credit = CREDITS then
    starved := false;
  endif;
end;

startstate
begin
  held := 0;
  count := 0;
  buffer := 0;
  credit := CREDITS;
  starved := false;
  for i: 1..3 do pulse[i] := 0; endfor;
  for i: 4..6 do grant[i] := 0; endfor;
  for i: 7..11 do flit[i] := 0; endfor;
  for i: 13..14 do returning[i] := 0; endfor;
end;

ruleset write: boolean; free: boolean do
rule "cycle"
  true
==>
begin
  cycle(write, free);
end;
endruleset;

invariant "counts match the queue"
  held = pulse[1] + pulse[2] + pulse[3] + count + grant[4] + grant[5] + grant[6];

invariant "no credit lost"
  credit + grant[4] + grant[5] + grant[6]
  + flit[7] + flit[8] + flit[9] + flit[10] + flit[11]
  + buffer + returning[13] + returning[14] = CREDITS;

liveness "loop drains"
  held = 0 & credit = CREDITS;
