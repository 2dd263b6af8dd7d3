-- One rule is one core cycle of the top's receive side: frame buffers, bank
-- write slots, the valid bitmap, the merge head, the read in flight and the
-- output stage. The two planes are the two planes that write one bank (the
-- home bank) while four planes are live, each sending every fourth tag in
-- order, and a reorder buffer of 16 stands in for 512. The other bank's
-- planes only set that bank's bits in its write slots. Tags count from the
-- merge head, so banks are named relative to the head's bank (0) and the
-- phase bit is kept as "read slot of the head's bank". A plane sends without
-- looking at rxf_ready, as in the RTL, so a first beat that finds it low is a
-- refusal.
-- Left out: frame payloads (a tag stands for its frame), planes that carry
-- both tag parities (fewer than four live planes, re-striping, a plane coming
-- back, where a refusal is allowed), the other bank's frame buffers and
-- pointer, gaps between the beats of one frame (a frame takes four cycles, or
-- ends bad at its second beat), replays after a refusal, frames that arrive
-- behind the head, the first cycle after reset (rxf_ready low) and starvation
-- of frames other than the head.

const
  PLANES: 2;
  BUFFERS: 2;
  REORDER: 16;
  STAGE: 3;
  BEATS: 4;
  LATENCY: 6;
  WRITE_BY: 5;  -- cycles from a frame's last beat to its write

  -- Twice the reorder buffer, so a frame behind the head is told from one
  -- ahead of it.
  TAGS: 32;

  -- Set false to see the latency bound fail
  HEAD_FIRST: true;

  -- Set false for the earlier rxf_ready, the free register alone
  HANDOFF: true;

  -- Each plane sends every fourth tag in order, as the striper deals them
  -- with four live planes. Set false to let a plane send any tag of its bank
  -- in the reorder buffer, duplicates included.
  IN_ORDER: true;
  FIRST_CHOICES: IN_ORDER ? 1 : REORDER / 2;

type
  plane_t: 0..PLANES-1;
  buffer_t: 0..BUFFERS-1;
  slot_t: 0..REORDER-1;
  tag_t: 0..TAGS-1;
  bit_t: 0..1;
  state_t: enum { FREE, FILL, FULL };

  -- input choice of a plane in a cycle: 0 no beat, 1 next beat (last beat
  -- good), 2 close bad, 3.. first beat of its next tag, or of the home bank's
  -- tag 2 * (c - 3) + home with IN_ORDER false
  choice_t: 0..FIRST_CHOICES+2;

  buffer_rec_t: record
    state: state_t;
    tag: tag_t;
    wait: 0..WRITE_BY+1;  -- cycle of the frame, its last beat is cycle 0
  end;

var
  phase: bit_t;                      -- 0 in the read slot of the head's bank
  home: bit_t;                       -- bank of the two planes
  valid: array [slot_t] of boolean;  -- slot k holds tag k
  buffer: array [plane_t] of array [buffer_t] of buffer_rec_t;
  older: array [plane_t] of buffer_t;
  beats: array [plane_t] of 0..BEATS-1;  -- beats of the open frame, 0 for none
  filling: array [plane_t] of buffer_t;
  pointer: plane_t;                      -- write round-robin of the home bank
  next_tag: array [plane_t] of tag_t;
  release: boolean;                      -- registered write decision
  release_plane: plane_t;
  release_index: buffer_t;
  read_valid: boolean;
  read_tag: tag_t;
  stage: array [0..STAGE-1] of tag_t;
  occupied: 0..STAGE;
  room_count: 0..STAGE;                  -- registered occupied plus in flight

  -- checking only
  expect: tag_t;                         -- next tag for the host
  watching: boolean;
  watch_tag: tag_t;
  watch_cycle: 1..LATENCY;

-- FUNCTIONS

function bank(t: tag_t): bit_t;
begin
  return t % 2;
end;

function ahead(t: tag_t): boolean;
begin
  return t < REORDER;
end;

function busy(p: plane_t; i: buffer_t): boolean;
begin
  return buffer[p][i].state != FREE;
end;

function released(p: plane_t; i: buffer_t): boolean;
begin
  return release & release_plane = p & release_index = i;
end;

function waiting(p: plane_t; i: buffer_t): boolean;
begin
  return buffer[p][i].state = FULL & bank(buffer[p][i].tag) = phase;
end;

function legal(p: plane_t; c: choice_t): boolean;
begin
  -- tags are given only inside the reorder buffer, as by the credit window
  if beats[p] = 0 then
    return c = 0 | (c >= 3 & (!IN_ORDER | next_tag[p] < REORDER));
  elsif beats[p] = 1 then
    return c = 1 | c = 2;
  else
    return c = 1;
  endif;
end;

function first_tag(p: plane_t; c: choice_t): tag_t;
begin
  if IN_ORDER then
    return next_tag[p];
  else
    return 2 * (c - 3) + home;
  endif;
end;

-- Setting only the other bank's first tag loses no behaviour of the home
-- bank, since the head can pass that bank at full speed all the same.
function other_write(o: boolean): boolean;
begin
  return !o | (phase = home & !valid[1 - home]);
end;

function last_good_head(p: plane_t; c: choice_t): boolean;
begin
  return beats[p] = BEATS - 1 & c = 1 & buffer[p][filling[p]].tag = 0;
end;

procedure tag_step(var t: tag_t);
begin
  t := (t + TAGS - 1) % TAGS;
end;

-- the head moved on, so every tag moves down by one
procedure head_step();
begin
  for k: 0..REORDER-2 do
    valid[k] := valid[k + 1];
  end;
  valid[REORDER-1] := false;
  phase := 1 - phase;
  home := 1 - home;
  for p: plane_t do
    for i: buffer_t do
      if buffer[p][i].state != FREE then
        tag_step(buffer[p][i].tag);
      endif;
    end;
    if IN_ORDER then
      tag_step(next_tag[p]);
    endif;
  end;
  for k: 0..STAGE-1 do
    if k < occupied then
      tag_step(stage[k]);
    endif;
  end;
  if read_valid then
    tag_step(read_tag);
  endif;
  tag_step(expect);
  if watching then
    tag_step(watch_tag);
  endif;
end;

-- START

ruleset first: plane_t do
startstate
begin
  undefine buffer;
  undefine next_tag;
  undefine filling;
  undefine release_plane;
  undefine release_index;
  undefine stage;
  undefine read_tag;
  undefine watch_tag;
  undefine watch_cycle;
  phase := 0;
  home := 0;
  for k: slot_t do
    valid[k] := false;
  end;
  for p: plane_t do
    for i: buffer_t do
      buffer[p][i].state := FREE;
    end;
    older[p] := 0;
    beats[p] := 0;
  end;
  if IN_ORDER then
    next_tag[first] := 0;
    next_tag[1 - first] := 2;
  endif;
  pointer := 0;
  release := false;
  read_valid := false;
  occupied := 0;
  room_count := 0;
  expect := 0;
  watching := false;
end;
end;

-- CYCLE

-- host: 0 not ready, 1 ready, 2 ready and watch the head frame ending now
-- other: the other bank's planes write its first tag in the reorder buffer
ruleset c0: choice_t; c1: choice_t; host: 0..2; other: boolean do
rule "core cycle"
  legal(0, c0) & legal(1, c1) & other_write(other) & (!watching | host > 0)
  & (host < 2 | (!watching & (last_good_head(0, c0) | last_good_head(1, c1))))
==>
var ready: array [plane_t] of boolean;
var held: array [plane_t] of array [buffer_t] of boolean;
var freed: array [plane_t] of array [buffer_t] of boolean;
var pick: array [plane_t] of array [buffer_t] of boolean;
var was_full: array [plane_t] of array [buffer_t] of boolean;
var watch: boolean;
var take: boolean;
var read: boolean;
var head_ready: boolean;
var any_waiting: boolean;
var picked: plane_t;
var hp: plane_t;
var hi: buffer_t;
var q: plane_t;
var i: buffer_t;
var c: choice_t;
var captured: tag_t;
var started: boolean;
begin
  started := false;
  watch := host = 2;

  -- rxf_ready, the free register or a buffer written now
  for p: plane_t do
    for j: buffer_t do
      held[p][j] := busy(p, j);
      freed[p][j] := released(p, j);
    end;
    ready[p] := !(held[p][0] & held[p][1]);
    if HANDOFF & (freed[p][0] | freed[p][1]) then
      ready[p] := true;
    endif;
  end;

  -- round-robin candidates, from the registered full bits
  for p: plane_t do
    for j: buffer_t do
      was_full[p][j] := buffer[p][j].state = FULL;
      pick[p][j] := waiting(p, j)
        & (!waiting(p, 1 - j) | older[p] = j);
    end;
  end;

  -- host port
  take := occupied > 0 & host > 0;
  if take then
    if stage[0] != expect then
      error "host received a frame out of tag order";
    endif;
    expect := (expect + 1) % TAGS;
    if watching & stage[0] = watch_tag then
      watching := false;
      undefine watch_tag;
      undefine watch_cycle;
    endif;
  endif;

  -- head read, in the read slot of the head's bank only
  read := valid[0] & phase = 0 & room_count < STAGE;

  -- write slot of the other bank, decided in the last cycle
  if release then
    alias b: buffer[release_plane][release_index] do
      if b.state != FULL | bank(b.tag) = phase then
        error "write outside the bank's write slot";
      endif;
      cover "frame written in cycle 5" b.wait = WRITE_BY;
      if ahead(b.tag) then
        if !valid[b.tag] then
          valid[b.tag] := true;
        endif;
      elsif b.tag < TAGS / 2 then
        error "frame beyond the reorder buffer";
      endif;
      b.state := FREE;
      undefine b.tag;
      undefine b.wait;
    end;
  endif;
  if other then
    valid[1 - home] := true;
  endif;

  -- plane beats
  for p: plane_t do
    if p = 0 then
      c := c0;
    else
      c := c1;
    endif;
    if beats[p] = 0 & c >= 3 then
      if !ready[p] then
        error "frame refused with four live planes";
      endif;
      if !held[p][0] then
        i := 0;
      elsif !held[p][1] | !freed[p][0] then
        i := 1;
      else
        i := 0;
      endif;
      if buffer[p][i].state != FREE then
        error "frame taken into a buffer in use";
      endif;
      cover "frame taken into the buffer written now" held[p][0] & held[p][1];
      buffer[p][i].state := FILL;
      buffer[p][i].tag := first_tag(p, c);
      filling[p] := i;
      beats[p] := 1;
    elsif beats[p] > 0 & c = 1 & beats[p] < BEATS - 1 then
      beats[p] := beats[p] + 1;
    elsif beats[p] > 0 & c = 1 then
      i := filling[p];
      buffer[p][i].state := FULL;
      buffer[p][i].wait := 0;
      if IN_ORDER then
        next_tag[p] := buffer[p][i].tag + 4;
      endif;
      if watch & buffer[p][i].tag = 0 then
        watching := true;
        started := true;
        watch_tag := 0;
        watch_cycle := 2;
      endif;
      beats[p] := 0;
      undefine filling[p];
    elsif beats[p] > 0 & c = 2 then
      buffer[p][filling[p]].state := FREE;
      undefine buffer[p][filling[p]].tag;
      beats[p] := 0;
      undefine filling[p];
    endif;
  end;

  -- next write of the bank read now, the head frame first
  head_ready := false;
  if HEAD_FIRST & phase = 0 & !read then
    for p: plane_t do
      for j: buffer_t do
        if !head_ready & buffer[p][j].state = FULL & buffer[p][j].tag = 0 then
          head_ready := true;
          hp := p;
          hi := j;
        endif;
      end;
    end;
  endif;

  -- The pointer follows the round-robin pick even when the head frame takes
  -- the slot instead, as in the RTL.
  any_waiting := false;
  for k: 0..PLANES-1 do
    q := (pointer + k) % PLANES;
    if !any_waiting & (pick[q][0] | pick[q][1]) then
      any_waiting := true;
      picked := q;
    endif;
  end;
  if any_waiting then
    pointer := (picked + 1) % PLANES;
  endif;
  cover "head frame takes the slot of another waiting frame"
    head_ready & any_waiting & !(hp = picked & pick[hp][hi]);
  if head_ready then
    release := true;
    release_plane := hp;
    release_index := hi;
  elsif any_waiting then
    release := true;
    release_plane := picked;
    release_index := pick[picked][1] ? 1 : 0;
  else
    release := false;
    undefine release_plane;
    undefine release_index;
  endif;

  -- output stage
  if read_valid then
    captured := read_tag;
  endif;
  if take then
    for k: 0..STAGE-2 do
      if k + 1 < occupied then
        stage[k] := stage[k + 1];
      endif;
    end;
    occupied := occupied - 1;
    undefine stage[occupied];
  endif;
  if read_valid then
    if occupied = STAGE then
      error "output stage overflow";
    endif;
    stage[occupied] := captured;
    occupied := occupied + 1;
  endif;
  read_valid := read;
  if read then
    read_tag := 0;
  else
    undefine read_tag;
  endif;
  if read & !take then
    room_count := room_count + 1;
  elsif take & !read then
    room_count := room_count - 1;
  endif;

  -- head
  if read then
    valid[0] := false;
    head_step();
  endif;

  -- older only matters while both buffers wait
  for p: plane_t do
    if buffer[p][0].state = FULL & buffer[p][1].state = FULL then
      if !was_full[p][0] then
        older[p] := 1;
      elsif !was_full[p][1] then
        older[p] := 0;
      endif;
    else
      older[p] := 0;
    endif;
  end;

  -- age of every waiting frame
  for p: plane_t do
    for j: buffer_t do
      if buffer[p][j].state = FULL & buffer[p][j].wait <= WRITE_BY then
        buffer[p][j].wait := buffer[p][j].wait + 1;
      endif;
    end;
  end;

  phase := 1 - phase;

  -- latency of the watched head frame
  if watching & !started then
    if watch_cycle = LATENCY then
      error "head frame not presented within six cycles";
    endif;
    watch_cycle := watch_cycle + 1;
  endif;
end;
end;

-- PROPERTIES

invariant "room count is the occupied entries plus the read in flight"
  room_count = occupied + (read_valid ? 1 : 0);

invariant "host expects the oldest frame still in the pipeline"
  (occupied > 0 -> stage[0] = expect)
  & (occupied = 0 & read_valid -> read_tag = expect)
  & (occupied = 0 & !read_valid -> expect = 0);

-- counted from the last beat at the plane port as cycle 0, so a frame still
-- waiting at the start of cycle 6 has missed its write slot
invariant "every frame is written or dropped by cycle 5 after its last beat"
  forall p: plane_t do forall j: buffer_t do
    buffer[p][j].state = FULL -> buffer[p][j].wait <= WRITE_BY
  end end;

-- a frame in the stage, one in flight, and the head reads this cycle and the
-- next, which is the pattern of one frame per cycle
cover "one frame per cycle"
  occupied = 1 & read_valid & room_count < STAGE & valid[0] & valid[1] & phase = 0;
