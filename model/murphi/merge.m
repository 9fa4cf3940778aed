const
  TMAX: 2;                      -- latest record time
  DONE: TMAX + 1;               -- watermark of a partition with nothing more to send
  QDEPTH: 2;                    -- merge queue per partition
  WMARK_DELAY: 2;               -- registers from hit_wmark_o to the merge head
  COVER_CHECK: true;            -- false leaves the order check to show a misordered output
  QUIET: 10;                    -- edges allowed for draining once the partitions stop

type
  part_t: 0..1;
  time_t: 0..TMAX;
  mark_t: 0..DONE;
  count_t: 0..QDEPTH;
  held_t: 0..QDEPTH + 2;
  step_t: 0..2;                 -- rise of a partition's bound in one edge
  quiet_t: 0..QUIET;
  stall_t: 0..2;                -- 0 writer has room, 1 writer queue full, 2 level at DROP_MARK

  slot_t: record
    valid: boolean;
    time: time_t;
  end;

  part_state: record
    out: slot_t;                -- hit_valid_o, hit_data_o
    bound: mark_t;              -- no record still to come is earlier
    wmark: mark_t;              -- hit_wmark_o
  end;

  fork_state: record
    pin: slot_t;                -- pin register, every edge
    pin_wmark: mark_t;
    wmark_delay: mark_t;
    hold: slot_t;               -- record held at the fork
    queue: array[0..QDEPTH - 1] of time_t;
    count: count_t;
    held: held_t;               -- handed over, not yet merged or dropped
  end;

var
  part: array[part_t] of part_state;
  fork: array[part_t] of fork_state;
  last: mark_t;                 -- time of the last merged record
  quiet: quiet_t;               -- edges since both partitions stopped

-- HEADS

function seen_wmark(p: part_t): mark_t;
begin
  if WMARK_DELAY = 0 then
    return part[p].wmark;
  elsif WMARK_DELAY = 1 then
    return fork[p].pin_wmark;
  else
    return fork[p].wmark_delay;
  endif;
end;

function head_is_record(p: part_t): boolean;
begin
  return fork[p].count > 0 | fork[p].hold.valid;
end;

function head_time(p: part_t): mark_t;
begin
  if fork[p].count > 0 then
    return fork[p].queue[0];
  elsif fork[p].hold.valid then
    return fork[p].hold.time;
  else
    return seen_wmark(p);
  endif;
end;

function occupancy(p: part_t): held_t;
var n: held_t;
begin
  n := fork[p].count;
  if fork[p].pin.valid then n := n + 1; endif;
  if fork[p].hold.valid then n := n + 1; endif;
  return n;
end;

-- FORK ACCEPT AND READY

function accepts(p: part_t; stall: stall_t): boolean;
begin
  return fork[p].hold.valid & stall != 1
         & (fork[p].count < QDEPTH | stall = 2);
end;

function ready(p: part_t; stall: stall_t): boolean;
begin
  return !fork[p].pin.valid & (!fork[p].hold.valid | accepts(p, stall));
end;

-- Inputs of one edge are legal when the partition keeps its records in time
-- order and a stall only appears where it can matter.
function legal(p: part_t; step: step_t; load: boolean; stall: stall_t): boolean;
begin
  if part[p].bound + step > DONE then return false; endif;
  if load & (part[p].out.valid | part[p].bound + step > TMAX) then return false; endif;
  if stall != 0 & !fork[p].hold.valid then return false; endif;
  if stall = 2 & fork[p].count < QDEPTH then return false; endif;
  return true;
end;

function stopped(): boolean;
begin
  return part[0].bound = DONE & part[1].bound = DONE;
end;

function drained(): boolean;
begin
  return forall p: part_t do fork[p].held = 0 & !part[p].out.valid endforall;
end;

-- MERGE PICK

function winner(): 0..2;
var h0: mark_t; h1: mark_t;
begin
  h0 := head_time(0);
  h1 := head_time(1);
  if head_is_record(0) & h0 <= h1 then
    return 0;
  elsif head_is_record(1) & h1 <= h0 then
    return 1;
  else
    return 2;
  endif;
end;

startstate
begin
  for p: part_t do
    part[p].out.valid := false;
    undefine part[p].out.time;
    part[p].bound := 0;
    part[p].wmark := 0;
    fork[p].pin.valid := false;
    undefine fork[p].pin.time;
    fork[p].pin_wmark := 0;
    fork[p].wmark_delay := 0;
    if WMARK_DELAY < 2 then undefine fork[p].wmark_delay; endif;
    if WMARK_DELAY < 1 then undefine fork[p].pin_wmark; endif;
    fork[p].hold.valid := false;
    undefine fork[p].hold.time;
    undefine fork[p].queue;
    fork[p].count := 0;
    fork[p].held := 0;
  endfor;
  last := 0;
  quiet := 0;
end;

ruleset step0: step_t; load0: boolean; step1: step_t; load1: boolean;
        stall0: stall_t; stall1: stall_t; take: boolean do
rule "clock"
  legal(0, step0, load0, stall0) & legal(1, step1, load1, stall1)
  & (!stopped() | (!drained() & stall0 = 0 & stall1 = 0 & take))
==>
var
  np: array[part_t] of part_state;
  nf: array[part_t] of fork_state;
  next: mark_t;
  load: boolean;
  stall: stall_t;
  pick: 0..2;
  n: count_t;
begin
  np := part;
  nf := fork;

  -- merge output
  pick := winner();
  if take & pick != 2 then
    if fork[pick].count > 0 then
      assert fork[pick].queue[0] >= last "merge emits a record earlier than the previous one";
      last := fork[pick].queue[0];
      for i: 0..QDEPTH - 2 do
        if i + 1 < fork[pick].count then
          nf[pick].queue[i] := fork[pick].queue[i + 1];
        endif;
      endfor;
      undefine nf[pick].queue[fork[pick].count - 1];
      nf[pick].count := fork[pick].count - 1;
      nf[pick].held := nf[pick].held - 1;
    endif;
  endif;

  for p: part_t do
    if p = 0 then
      next := part[p].bound + step0; load := load0; stall := stall0;
    else
      next := part[p].bound + step1; load := load1; stall := stall1;
    endif;

    -- fork into the merge queue, or drop
    if accepts(p, stall) then
      if fork[p].count < QDEPTH then
        n := nf[p].count;
        nf[p].queue[n] := fork[p].hold.time;
        nf[p].count := n + 1;
      else
        nf[p].held := nf[p].held - 1;
      endif;
      nf[p].hold.valid := false;
      undefine nf[p].hold.time;
    endif;

    -- pin register to the fork
    if fork[p].pin.valid then
      assert !nf[p].hold.valid "pin register overwrites the record held at the fork";
      nf[p].hold := fork[p].pin;
    endif;

    -- handover
    if part[p].out.valid & ready(p, stall) then
      nf[p].pin := part[p].out;
      nf[p].held := nf[p].held + 1;
      np[p].out.valid := false;
      undefine np[p].out.time;
    else
      nf[p].pin.valid := false;
      undefine nf[p].pin.time;
    endif;

    -- watermark registers
    if WMARK_DELAY >= 2 then nf[p].wmark_delay := fork[p].pin_wmark; endif;
    if WMARK_DELAY >= 1 then nf[p].pin_wmark := part[p].wmark; endif;

    -- partition: next record or a later bound, watermark as high as allowed
    if load then
      np[p].out.valid := true;
      np[p].out.time := next;
    endif;
    np[p].bound := next;
    if np[p].out.valid then
      np[p].wmark := np[p].out.time;
    else
      np[p].wmark := np[p].bound;
    endif;
  endfor;

  if stopped() & quiet < QUIET then
    quiet := quiet + 1;
  endif;
  part := np;
  fork := nf;
end;
end;

-- PROPERTIES

invariant "no record lost except counted drops"
  forall p: part_t do fork[p].held = occupancy(p) endforall;

invariant "a watermark never overtakes the record it covers"
  !COVER_CHECK | forall p: part_t do
    (fork[p].count < 1 | head_time(p) <= fork[p].queue[0])
    & (fork[p].count < 2 | head_time(p) <= fork[p].queue[1])
    & (!fork[p].hold.valid | head_time(p) <= fork[p].hold.time)
    & (!fork[p].pin.valid | head_time(p) <= fork[p].pin.time)
    & (!part[p].out.valid | head_time(p) <= part[p].out.time)
    & head_time(p) <= part[p].bound
  endforall;

-- Once both partitions have stopped, the merge and the forks run freely and
-- must empty within QUIET edges from any state the run had reached.
invariant "no deadlock"
  quiet < QUIET | drained();
