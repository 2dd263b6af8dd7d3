-- Near top, two planes and far merge, one message per rule. Plane 0 runs the
-- link protocol over lanes (FIFOs) that lose and corrupt frames. Plane 1 is
-- clean: a frame leaving its FIFO reaches the far merge in one step, it
-- returns the far head as credit and never fails. The far planes send no
-- data, so far data is one rule that sets the near "accepted since" flag.
-- A frame on a lane is a copy; the frame is owned by the top, a near plane or
-- the far merge.
-- Timing facts kept as guards: the replay timeout fires only on a quiet link,
-- frames and credits on a lane stay younger than half the tag space, software
-- re-enables an end only after its lanes have emptied, and the far host takes
-- at most HANDSHAKE_STEPS frames during one near handshake.
-- Left out: beats, markers and lock (a lock timeout is a forced failure),
-- timer values, retry limits above 1, runs longer than three host frames, a
-- second lane fault or forced failure, a third re-enable, faults on plane 1,
-- a handshake timeout of a far plane (a forced failure) or before the bound,
-- a late recall after the plane has come up (a second forced failure).

const
  PLANES: 2;
  WINDOW: 2;
  REORDER: 4;
  LANE_DEPTH: 2;
  RETRY_LIMIT: 1;
  FAULTS: 1;
  FORCES: 1;
  CLEAN: 1;
  HOST_FRAMES: 3;
  REENABLES: 2;

  -- Sequence numbers and tags keep the real ratios: the sequence space is four
  -- replay windows (256 and 64), so a half-space compare tells a duplicate from
  -- a gap, and the tag space is four reorder buffers, so a credit that is a
  -- whole reorder buffer ahead is still less than half the space ahead.
  SEQS: 8;
  TAGS: 16;

  -- Rules added by the model runs; each one set false gives its counterexample
  FIX_INIT_RESTART: true;
  FIX_ANSWER_AFTER_INIT: true;
  FIX_NO_ACK_IN_HANDSHAKE: true;
  FIX_STALE_REPLAY: true;
  FIX_FIRST_DATA: true;

  -- The RTL fixes two of them another way. Set false for the model's own fix:
  -- the end restarts on an init without an acknowledge while up, and no tag is
  -- issued while a re-enabled plane with frames is in its handshake.
  RTL_INIT_FAIL: true;
  RTL_HANDSHAKE_TIMEOUT: true;

  -- The RTL's lap bound, false for the model without it. It also stops the
  -- stale replay while REORDER is at most QUARTER.
  LAP_BOUND: true;
  QUARTER: TAGS / 4;

  -- Far host frames within lock_timeout. The RTL carries at most about 38,000
  -- frames in 65,535 cycles against the 65,024 tags of a lap, and the bound
  -- takes the same share of TAGS - REORDER, rounded up.
  HANDSHAKE_STEPS: (TAGS - REORDER) * 38000 / 65024 + 1;

type
  plane_t: 0..PLANES-1;
  plane_or_none_t: 0..PLANES;
  seq_t: 0..SEQS-1;
  tag_t: 0..TAGS-1;
  slot_t: 0..REORDER-1;
  win_t: 0..WINDOW-1;
  count_t: 0..WINDOW;
  kind_t: enum { IDLE, DATA, INIT };
  ack_t: enum { ANONE, AACK, ANACK, AINIT };

  -- tags count from the merge head; fresh is false for a copy of a frame
  -- that the far host has already taken
  frame_t: record
    tag: tag_t;
    fresh: boolean;
  end;

  -- near to far; initack is the init acknowledge of the far start number
  fwd_t: record
    kind: kind_t;
    seq: seq_t;
    body: frame_t;
    initack: boolean;
  end;

  -- far to near
  rev_t: record
    kind: kind_t;
    ack: ack_t;
    num: seq_t;
    credit: tag_t;
  end;

  fwd_lane_t: record
    n: 0..LANE_DEPTH;
    f: array [0..LANE_DEPTH-1] of fwd_t;
  end;

  rev_lane_t: record
    n: 0..LANE_DEPTH;
    f: array [0..LANE_DEPTH-1] of rev_t;
  end;

  near_t: record
    txdone: boolean;
    rxdone: boolean;
    failed: boolean;
    base: seq_t;          -- oldest unacknowledged
    count: count_t;       -- frames in the replay memory
    replay: array [win_t] of frame_t;
    send: seq_t;          -- send pointer
    start: seq_t;         -- where the running replay started
    sending: boolean;     -- a new frame is leaving the FIFO
    retries: 0..RETRY_LIMIT;
    fifo_valid: boolean;
    fifo: frame_t;
    ackinit: boolean;     -- receive side acknowledges the far init
    since: boolean;       -- far data accepted since the handshake
    steps: 0..HANDSHAKE_STEPS;  -- far host frames since the handshake started
  end;

  far_t: record
    txdone: boolean;
    rxdone: boolean;
    failed: boolean;
    expected: seq_t;
    ack: ack_t;
    num: seq_t;
    nack: boolean;        -- next frame carries a nack
    errored: boolean;     -- an error seen since expected last changed
    taken: seq_t;         -- start number taken at the handshake
    since: boolean;       -- data accepted since the handshake
  end;

var
  near: array [plane_t] of near_t;
  far: array [plane_t] of far_t;
  fwd: array [plane_t] of fwd_lane_t;
  rev: array [plane_t] of rev_lane_t;

  -- near top
  next_tag: 0..REORDER;
  issued: 0..HOST_FRAMES;
  credit: tag_t;
  rr: plane_t;
  live: array [plane_t] of boolean;
  queue_valid: array [plane_t] of boolean;
  queue: array [plane_t] of frame_t;

  -- far merge, slot k holds tag k
  valid: array [slot_t] of boolean;
  stored: array [slot_t] of boolean;  -- fresh bit of the stored frame

  faults: 0..FAULTS;
  forces: 0..FORCES;
  reenables: 0..REENABLES;
  retry_failed: boolean;
  init_failed: boolean;
  handshake_failed: boolean;
  recall_failed: boolean;

-- FUNCTIONS

function seq_add(a: seq_t; b: 0..SEQS): seq_t;
begin
  return (a + b) % SEQS;
end;

function seq_diff(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQS - b) % SEQS;
end;

function tag_diff(a: tag_t; b: tag_t): tag_t;
begin
  return (a + TAGS - b) % TAGS;
end;

function near_up(p: plane_t): boolean;
begin
  return p = CLEAN | near[p].txdone & near[p].rxdone & !near[p].failed;
end;

function far_up(p: plane_t): boolean;
begin
  return p = CLEAN | far[p].txdone & far[p].rxdone & !far[p].failed;
end;

function next_seq(p: plane_t): seq_t;
begin
  return seq_add(near[p].base, near[p].count);
end;

function in_handshake(p: plane_t): boolean;
begin
  return !near[p].failed & !near_up(p);
end;

-- Handshake steps are counted only when the run has enough host frames to
-- reach the bound. Otherwise the count would add states and never matter.
function timed(): boolean;
begin
  return FIX_STALE_REPLAY & RTL_HANDSHAKE_TIMEOUT & HANDSHAKE_STEPS <= HOST_FRAMES;
end;

function replaying(p: plane_t): boolean;
begin
  return near[p].send != next_seq(p);
end;

function outstanding(t: tag_t): boolean;
begin
  return t < next_tag;
end;

function owners_ok(): boolean;
var n: array [tag_t] of array [boolean] of 0..8;
begin
  for x: tag_t do
    n[x][false] := 0;
    n[x][true] := 0;
  end;
  for p: plane_t do
    if queue_valid[p] then
      n[queue[p].tag][queue[p].fresh] := n[queue[p].tag][queue[p].fresh] + 1;
    endif;
    if near[p].fifo_valid then
      n[near[p].fifo.tag][near[p].fifo.fresh] := n[near[p].fifo.tag][near[p].fifo.fresh] + 1;
    endif;
    for k: 0..WINDOW-1 do
      if k < near[p].count then
        alias r: near[p].replay[seq_add(near[p].base, k) % WINDOW] do
          n[r.tag][r.fresh] := n[r.tag][r.fresh] + 1;
        end;
      endif;
    end;
  end;
  for x: tag_t do
    if n[x][false] > 1 | n[x][true] > 1 then
      return false;
    endif;
  end;
  for k: 0..REORDER-1 do
    if k < next_tag & n[k][true] = 0 & !valid[k] then
      return false;
    endif;
  end;
  return true;
end;

-- first live plane from rr, skipping one plane; PLANES when there is none
function target(skip: plane_or_none_t): plane_or_none_t;
var q: plane_t;
begin
  for k: 0..PLANES-1 do
    q := (rr + k) % PLANES;
    if live[q] & q != skip then
      return q;
    endif;
  end;
  return PLANES;
end;

function drain_pending(): boolean;
begin
  return exists p: plane_t do
    near[p].failed & (near[p].count > 0 | near[p].fifo_valid)
  end;
end;

function stranded(): boolean;
begin
  return exists p: plane_t do queue_valid[p] & !live[p] end;
end;

-- a plane back from re-enable that still holds frames from before it
function stale_plane(): boolean;
begin
  return exists p: plane_t do
    !near[p].failed & !near_up(p) & near[p].count > 0
  end;
end;

-- LAP BOUND

-- Tags count from the merge head, and the head is the number of host frames
-- issued less the tags outstanding, so the quarter needs no state of its own.
function quarter(t: tag_t): 0..3;
begin
  return ((issued + TAGS - next_tag + t) % TAGS) / QUARTER;
end;

-- the quarter that the next host tag would lap
function lapped(): 0..3;
begin
  return (quarter(next_tag) + 1) % 4;
end;

-- a frame of quarter q in the plane's FIFO or replay memory
function plane_holds(p: plane_t; q: 0..3): boolean;
begin
  if near[p].fifo_valid & quarter(near[p].fifo.tag) = q then
    return true;
  endif;
  for k: 0..WINDOW-1 do
    if k < near[p].count then
      if quarter(near[p].replay[seq_add(near[p].base, k) % WINDOW].tag) = q then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function held(q: 0..3): boolean;
begin
  return exists p: plane_t do
    queue_valid[p] & quarter(queue[p].tag) = q | plane_holds(p, q)
  end;
end;

function recalled(p: plane_t): boolean;
begin
  return LAP_BOUND & !live[p] & (exists r: plane_t do live[r] end)
    & plane_holds(p, lapped());
end;

-- frames sent at least once; the started frame has no lane copy yet
function sent_count(p: plane_t): count_t;
begin
  if near[p].sending then
    return near[p].count - 1;
  else
    return near[p].count;
  endif;
end;

-- CANONICAL FORM

-- Sequence numbers count from the oldest unacknowledged frame of the plane and
-- tags from the merge head, so states that differ by an offset are one state.

-- tags move down by one as the head advances
procedure tag_step(var f: frame_t);
begin
  if f.tag = 0 then
    if !f.fresh then
      error "frame copy older than one lap of the tag space";
    endif;
    f.fresh := false;
  endif;
  f.tag := (f.tag + TAGS - 1) % TAGS;
end;

procedure head_step();
begin
  next_tag := next_tag - 1;
  credit := (credit + TAGS - 1) % TAGS;
  for p: plane_t do
    if queue_valid[p] then
      tag_step(queue[p]);
    endif;
    if near[p].fifo_valid then
      tag_step(near[p].fifo);
    endif;
    for k: 0..WINDOW-1 do
      if k < near[p].count then
        tag_step(near[p].replay[k]);
      endif;
    end;
    for k: 0..LANE_DEPTH-1 do
      if k < fwd[p].n & fwd[p].f[k].kind = DATA then
        tag_step(fwd[p].f[k].body);
      endif;
      if k < rev[p].n then
        rev[p].f[k].credit := (rev[p].f[k].credit + TAGS - 1) % TAGS;
      endif;
    end;
  end;
  for k: 0..REORDER-2 do
    valid[k] := valid[k + 1];
    if valid[k] then
      stored[k] := stored[k + 1];
    else
      undefine stored[k];
    endif;
  end;
  valid[REORDER-1] := false;
  undefine stored[REORDER-1];
end;

procedure seq_shift(var x: seq_t; k: seq_t);
begin
  if !isundefined(x) then
    x := seq_diff(x, k);
  endif;
end;

-- sequence numbers of a plane move down as its oldest frame is freed
procedure base_step(p: plane_t; k: seq_t);
var r: array [win_t] of frame_t;
begin
  alias n: near[p] do
    for j: 0..WINDOW-1 do
      r[j] := n.replay[(j + k) % WINDOW];
    end;
    n.replay := r;
    n.base := 0;
    seq_shift(n.send, k);
    seq_shift(n.start, k);
  end;
  alias f: far[p] do
    seq_shift(f.expected, k);
    seq_shift(f.num, k);
    seq_shift(f.taken, k);
  end;
  for j: 0..LANE_DEPTH-1 do
    if j < fwd[p].n & fwd[p].f[j].kind != IDLE then
      seq_shift(fwd[p].f[j].seq, k);
    endif;
    if j < rev[p].n & rev[p].f[j].ack != ANONE then
      seq_shift(rev[p].f[j].num, k);
    endif;
  end;
end;

-- LANES

procedure fwd_push(p: plane_t; f: fwd_t);
begin
  fwd[p].f[fwd[p].n] := f;
  fwd[p].n := fwd[p].n + 1;
end;

procedure fwd_pop(p: plane_t);
begin
  for k: 0..LANE_DEPTH-1 do
    if k + 1 < fwd[p].n then
      fwd[p].f[k] := fwd[p].f[k + 1];
    endif;
  end;
  fwd[p].n := fwd[p].n - 1;
  undefine fwd[p].f[fwd[p].n];
end;

procedure rev_push(p: plane_t; f: rev_t);
begin
  rev[p].f[rev[p].n] := f;
  rev[p].n := rev[p].n + 1;
end;

procedure rev_pop(p: plane_t);
begin
  for k: 0..LANE_DEPTH-1 do
    if k + 1 < rev[p].n then
      rev[p].f[k] := rev[p].f[k + 1];
    endif;
  end;
  rev[p].n := rev[p].n - 1;
  undefine rev[p].f[rev[p].n];
end;

function fwd_repeat(p: plane_t; f: fwd_t): boolean;
begin
  return fwd[p].n > 0 & fwd[p].f[fwd[p].n - 1] = f;
end;

function rev_repeat(p: plane_t; f: rev_t): boolean;
begin
  return rev[p].n > 0 & rev[p].f[rev[p].n - 1] = f;
end;

-- NEAR PLANE

procedure near_fail(p: plane_t);
begin
  alias n: near[p] do
    -- a started frame already holds its replay slot, only its lane copy is cut
    n.failed := true;
    n.txdone := false;
    n.rxdone := false;
    n.sending := false;
    n.ackinit := false;
    n.steps := 0;
    undefine n.send;
    undefine n.start;
    undefine n.retries;
    undefine n.since;
  end;
end;

procedure near_reenable(p: plane_t);
begin
  alias n: near[p] do
    n.failed := false;
    n.send := n.base;
    n.start := n.base;
    n.retries := 0;
    n.since := false;
    n.steps := 0;
  end;
end;

procedure rewind(p: plane_t; point: seq_t);
begin
  alias n: near[p] do
    if n.retries = RETRY_LIMIT then
      retry_failed := true;
      near_fail(p);
    else
      n.retries := n.retries + 1;
      n.send := point;
      n.start := point;
    endif;
  end;
end;

-- acknowledgement of every frame up to a
procedure free_to(p: plane_t; a: seq_t);
var k: seq_t;
var offset: seq_t;
begin
  alias n: near[p] do
    k := seq_diff(seq_add(a, 1), n.base);
    if k = 0 then
      return;
    endif;
    if k > sent_count(p) then
      if k < SEQS / 2 then
        error "acknowledgement of a frame that was never sent";
      endif;
      return;
    endif;
    if !isundefined(n.send) then
      offset := seq_diff(n.send, n.base);
      if offset < k then
        n.send := seq_add(n.base, k);
      endif;
    endif;
    for j: 0..WINDOW-1 do
      if j < k then
        undefine n.replay[seq_add(n.base, j) % WINDOW];
      endif;
    end;
    n.count := n.count - k;
    if !isundefined(n.retries) then
      n.retries := 0;
    endif;
  end;
  base_step(p, k);
end;

procedure near_receive(p: plane_t; r: rev_t);
begin
  alias n: near[p] do
    if n.failed then
      return;
    endif;

    -- init of the far end
    if r.kind = INIT then
      if !near_up(p) then
        n.rxdone := true;
        n.ackinit := true;
        n.since := false;
      elsif FIX_INIT_RESTART & !RTL_INIT_FAIL & r.ack = ANONE then
        -- the far end restarted, so this end takes its number and restarts too
        n.txdone := false;
        n.ackinit := true;
        n.since := false;
        n.send := n.base;
        n.start := n.base;
        n.retries := 0;
      elsif !n.since & (!FIX_INIT_RESTART | r.ack = AINIT) then
        if r.ack = ANONE & !far[p].rxdone & !far[p].failed then
          error "near plane ignores a new far init that needs its answer";
        endif;
      else
        init_failed := true;
        near_fail(p);
        return;
      endif;
    endif;

    -- no acknowledgement in the handshake, so every init carries one S
    if r.ack = AINIT & !n.txdone & r.num = n.base & (n.rxdone | !FIX_ANSWER_AFTER_INIT) then
      n.txdone := true;
    elsif near_up(p) | !FIX_NO_ACK_IN_HANDSHAKE then
      switch r.ack
      case AACK:
        free_to(p, r.num);
      case AINIT:
        free_to(p, seq_diff(r.num, 1));
      case ANACK:
        free_to(p, seq_diff(r.num, 1));
        if near_up(p) & n.count > 0 & n.base = r.num & !(replaying(p) & n.start = r.num) then
          rewind(p, r.num);
        endif;
      else
      endswitch;
    endif;

    -- credit from live planes only
    if near_up(p) & tag_diff(r.credit, credit) < TAGS / 2 then
      credit := r.credit;
    endif;
    if near_up(p) then
      live[p] := true;
      n.steps := 0;
    endif;
  end;
end;

-- the far end would answer with ack progress
function far_progress(p: plane_t): boolean;
var a: seq_t;
var k: seq_t;
begin
  alias f: far[p] do
    if f.failed then
      return false;
    endif;
    if f.nack then
      a := seq_diff(f.expected, 1);
    elsif f.ack = AACK then
      a := f.num;
    elsif f.ack = AINIT then
      a := seq_diff(f.num, 1);
    else
      return false;
    endif;
    k := seq_diff(seq_add(a, 1), near[p].base);
    return k >= 1 & k <= sent_count(p);
  end;
end;

-- init or idle frame of the near plane
function near_frame(p: plane_t): fwd_t;
var x: fwd_t;
begin
  undefine x;
  if near[p].txdone then
    x.kind := IDLE;
  else
    x.kind := INIT;
    x.seq := near[p].base;
  endif;
  x.initack := near[p].ackinit;
  return x;
end;

-- FAR PLANE

procedure far_fail(p: plane_t);
begin
  alias f: far[p] do
    f.failed := true;
    f.txdone := false;
    f.rxdone := false;
    f.ack := ANONE;
    f.nack := false;
    f.errored := false;
    undefine f.expected;
    undefine f.num;
    undefine f.taken;
    undefine f.since;
  end;
end;

procedure far_error(p: plane_t);
begin
  alias f: far[p] do
    if !f.errored then
      f.errored := true;
      f.nack := true;
    endif;
  end;
end;

procedure merge(body: frame_t);
begin
  if body.tag < REORDER then
    if !valid[body.tag] then
      if !body.fresh then
        error "merge took a stale frame as new data";
      endif;
      valid[body.tag] := true;
      stored[body.tag] := body.fresh;
    endif;
  elsif body.tag < TAGS / 2 then
    error "frame beyond the reorder buffer";
  endif;
end;

procedure far_receive(p: plane_t; x: fwd_t);
var d: seq_t;
begin
  alias f: far[p] do
    if f.failed then
      return;
    endif;

    -- the first data frame may be the one that completes the handshake
    if FIX_FIRST_DATA & x.kind = DATA & f.rxdone & !f.txdone & x.initack then
      f.txdone := true;
    endif;

    switch x.kind
    case INIT:
      if !far_up(p) then
        f.expected := x.seq;
        f.ack := AINIT;
        f.num := x.seq;
        f.rxdone := true;
        f.taken := x.seq;
        f.since := false;
        f.errored := false;
        f.nack := false;
      elsif FIX_INIT_RESTART & !RTL_INIT_FAIL & !x.initack then
        f.txdone := false;
        f.expected := x.seq;
        f.ack := AINIT;
        f.num := x.seq;
        f.taken := x.seq;
        f.since := false;
        f.errored := false;
        f.nack := false;
      elsif x.seq = f.taken & !f.since & (x.initack | !FIX_INIT_RESTART) then
        if !x.initack & !near[p].rxdone & !near[p].failed then
          error "far plane ignores a new near init that needs its answer";
        endif;
      else
        init_failed := true;
        far_fail(p);
      endif;
    case DATA:
      if far_up(p) then
        d := seq_diff(x.seq, f.expected);
        if d = 0 then
          merge(x.body);
          f.expected := seq_add(f.expected, 1);
          f.ack := AACK;
          f.num := x.seq;
          f.errored := false;
          f.since := true;
        elsif d < WINDOW then
          far_error(p);
        elsif d < SEQS / 2 then
          error "data frame further ahead than the replay window";
        endif;
      endif;
    else
    endswitch;

    if !f.failed & !f.txdone & x.initack & (f.rxdone | !FIX_ANSWER_AFTER_INIT) then
      f.txdone := true;
    endif;
  end;
end;

function far_frame(p: plane_t): rev_t;
var r: rev_t;
begin
  alias f: far[p] do
    r.credit := 0;
    if f.failed then
      r.kind := IDLE;
      r.ack := ANONE;
      undefine r.num;
      return r;
    endif;
    if f.txdone then
      r.kind := IDLE;
    else
      r.kind := INIT;
    endif;
    if f.nack then
      r.ack := ANACK;
      r.num := f.expected;
    else
      r.ack := f.ack;
      if f.ack = ANONE then
        undefine r.num;
      else
        r.num := f.num;
      endif;
    endif;
    return r;
  end;
end;

-- lanes are far faster than the tag space wraps
function young(t: tag_t): boolean;
begin
  return tag_diff(t, 1) < REORDER | tag_diff(1, t) < TAGS / 2;
end;

function lanes_young(): boolean;
begin
  return forall p: plane_t do
    (forall k: 0..LANE_DEPTH-1 do
      k >= fwd[p].n | fwd[p].f[k].kind != DATA | young(fwd[p].f[k].body.tag)
    end)
    &
    (forall k: 0..LANE_DEPTH-1 do
      k >= rev[p].n | tag_diff(1, rev[p].f[k].credit) < TAGS / 2
    end)
  end;
end;

-- START

startstate
begin
  undefine near;
  undefine far;
  undefine fwd;
  undefine rev;
  undefine queue;
  undefine stored;
  for p: plane_t do
    alias n: near[p] do
      n.txdone := false;
      n.rxdone := false;
      n.failed := false;
      n.base := 0;
      n.count := 0;
      n.send := 0;
      n.sending := false;
      n.retries := 0;
      n.fifo_valid := false;
      n.ackinit := false;
      n.since := false;
      n.steps := 0;
    end;
    alias f: far[p] do
      f.txdone := false;
      f.rxdone := false;
      f.failed := false;
      f.ack := ANONE;
      f.nack := false;
      f.errored := false;
      f.since := false;
    end;
    fwd[p].n := 0;
    rev[p].n := 0;
    live[p] := p = CLEAN;
    queue_valid[p] := false;
  end;
  for s: slot_t do
    valid[s] := false;
  end;
  next_tag := 0;
  credit := 0;
  issued := 0;
  rr := 0;
  faults := 0;
  forces := 0;
  reenables := 0;
  retry_failed := false;
  init_failed := false;
  handshake_failed := false;
  recall_failed := false;
end;

-- NEAR TOP

rule "host frame tagged and striped"
  issued < HOST_FRAMES & tag_diff(next_tag, credit) < REORDER & !drain_pending() & !stranded()
  & (!FIX_STALE_REPLAY | RTL_HANDSHAKE_TIMEOUT | !stale_plane())
  & (!LAP_BOUND | !held(lapped()))
  & target(PLANES) < PLANES & !queue_valid[target(PLANES)]
==>
var q: plane_t;
begin
  q := target(PLANES);
  queue_valid[q] := true;
  queue[q].tag := next_tag;
  queue[q].fresh := true;
  next_tag := next_tag + 1;
  issued := issued + 1;
  rr := (q + 1) % PLANES;
end;

ruleset p: plane_t do

  rule "queue entry to plane FIFO"
    live[p] & queue_valid[p] & !near[p].fifo_valid
  ==>
  begin
    near[p].fifo_valid := true;
    near[p].fifo := queue[p];
    queue_valid[p] := false;
    undefine queue[p];
  end;

  -- the top sees a plane come up at once but may see its loss late
  rule "top sees the plane is down"
    live[p] & !near_up(p)
  ==>
  begin
    live[p] := false;
  end;

  rule "drained frame re-striped"
    near[p].failed & (near[p].count > 0 | near[p].fifo_valid)
    & target(p) < PLANES & !queue_valid[target(p)]
  ==>
  var q: plane_t;
  begin
    q := target(p);
    alias n: near[p] do
      queue_valid[q] := true;
      if n.count > 0 then
        queue[q] := n.replay[n.base % WINDOW];
        undefine n.replay[n.base % WINDOW];
        n.count := n.count - 1;
        base_step(p, 1);
      else
        queue[q] := n.fifo;
        n.fifo_valid := false;
        undefine n.fifo;
      endif;
    end;
    rr := (q + 1) % PLANES;
  end;

  rule "queued frame of a lost plane moved"
    queue_valid[p] & !live[p] & !drain_pending()
    & target(p) < PLANES & !queue_valid[target(p)]
  ==>
  var q: plane_t;
  begin
    q := target(p);
    queue_valid[q] := true;
    queue[q] := queue[p];
    queue_valid[p] := false;
    undefine queue[p];
    rr := (q + 1) % PLANES;
  end;

  rule "plane recalled"
    !near[p].failed & recalled(p)
  ==>
  begin
    recall_failed := true;
    near_fail(p);
  end;

-- NEAR PLANE TRANSMIT

  rule "near init frame"
    p != CLEAN & !near[p].failed & !near[p].txdone & fwd[p].n < LANE_DEPTH & !fwd_repeat(p, near_frame(p))
  ==>
  begin
    fwd_push(p, near_frame(p));
  end;

  -- idle frames matter only while they answer the far init
  rule "near idle frame"
    p != CLEAN & !near[p].failed & near[p].txdone & near[p].ackinit & !far[p].txdone
    & fwd[p].n < LANE_DEPTH & !fwd_repeat(p, near_frame(p))
  ==>
  begin
    fwd_push(p, near_frame(p));
  end;

  rule "new frame leaves the FIFO"
    p != CLEAN & near_up(p) & !near[p].sending & !replaying(p) & near[p].fifo_valid & near[p].count < WINDOW
  ==>
  begin
    alias n: near[p] do
      n.replay[next_seq(p) % WINDOW] := n.fifo;
      n.fifo_valid := false;
      undefine n.fifo;
      n.count := n.count + 1;
      n.send := next_seq(p);
      n.sending := true;
    end;
  end;

  rule "new frame sent"
    !near[p].failed & near[p].sending & fwd[p].n < LANE_DEPTH
  ==>
  var x: fwd_t;
  var s: seq_t;
  begin
    alias n: near[p] do
      s := seq_diff(next_seq(p), 1);
      x.kind := DATA;
      x.seq := s;
      x.body := n.replay[s % WINDOW];
      x.initack := n.ackinit;
      fwd_push(p, x);
      n.sending := false;
    end;
  end;

  rule "replayed frame sent"
    near_up(p) & !near[p].sending & replaying(p) & fwd[p].n < LANE_DEPTH
  ==>
  var x: fwd_t;
  begin
    alias n: near[p] do
      x.kind := DATA;
      x.seq := n.send;
      x.body := n.replay[n.send % WINDOW];
      x.initack := n.ackinit;
      fwd_push(p, x);
      n.send := seq_add(n.send, 1);
      if !replaying(p) then
        undefine n.start;
      endif;
    end;
  end;

  -- the timeout is longer than a round trip, so it fires only on a quiet link
  rule "replay timeout"
    near_up(p) & near[p].count > 0 & !near[p].sending & !replaying(p)
    & fwd[p].n = 0 & rev[p].n = 0
    & !(far[p].nack & !far[p].failed) & !far_progress(p)
  ==>
  begin
    rewind(p, near[p].base);
  end;

  -- The far host takes at most HANDSHAKE_STEPS frames during one handshake,
  -- and the timeout can fire once it has. This is sound for the tags, because
  -- the handshake can still end at any point before and the RTL carries no
  -- more frames within lock_timeout. A timeout after fewer frames is left out.
  -- It moves the tags less, and a forced failure can come at any point.
  rule "near handshake times out"
    FIX_STALE_REPLAY & RTL_HANDSHAKE_TIMEOUT & in_handshake(p)
    & near[p].steps = HANDSHAKE_STEPS
  ==>
  begin
    handshake_failed := true;
    near_fail(p);
  end;

-- NEAR PLANE RECEIVE

  rule "near plane receives"
    rev[p].n > 0
  ==>
  var r: rev_t;
  begin
    r := rev[p].f[0];
    rev_pop(p);
    near_receive(p, r);
  end;

  rule "far lane loses a frame"
    p = 0 & rev[p].n > 0 & faults < FAULTS
  ==>
  begin
    rev_pop(p);
    faults := faults + 1;
  end;

  -- the far data frame follows any far init still on the lane
  rule "far data frame accepted"
    p != CLEAN & near_up(p) & far_up(p) & !near[p].since
    & forall k: 0..LANE_DEPTH-1 do k >= rev[p].n | rev[p].f[k].kind != INIT end
  ==>
  begin
    near[p].since := true;
    near[p].ackinit := false;
  end;

-- FAR PLANE

  rule "far plane receives"
    fwd[p].n > 0
  ==>
  var x: fwd_t;
  begin
    x := fwd[p].f[0];
    fwd_pop(p);
    far_receive(p, x);
  end;

  rule "near lane loses a frame"
    p = 0 & fwd[p].n > 0 & faults < FAULTS
  ==>
  begin
    fwd_pop(p);
    faults := faults + 1;
  end;

  rule "near lane corrupts a frame"
    p = 0 & fwd[p].n > 0 & faults < FAULTS
  ==>
  begin
    fwd_pop(p);
    faults := faults + 1;
    if far_up(p) then
      far_error(p);
    endif;
  end;

  rule "far top refuses a frame"
    p = 0 & fwd[p].n > 0 & faults < FAULTS & fwd[p].f[0].kind = DATA & far_up(p)
    & fwd[p].f[0].seq = far[p].expected
  ==>
  begin
    fwd_pop(p);
    faults := faults + 1;
    far_error(p);
  end;

  rule "far frame sent"
    p != CLEAN & rev[p].n < LANE_DEPTH & !rev_repeat(p, far_frame(p))
  ==>
  begin
    rev_push(p, far_frame(p));
    far[p].nack := false;
  end;

-- CLEAN PLANE

  rule "clean plane delivers"
    p = CLEAN & near[p].fifo_valid
  ==>
  begin
    merge(near[p].fifo);
    near[p].fifo_valid := false;
    undefine near[p].fifo;
  end;

  rule "clean plane returns credit"
    p = CLEAN & credit != 0 & tag_diff(0, credit) < TAGS / 2
  ==>
  begin
    credit := 0;
  end;

-- SOFTWARE

  rule "near plane forced to fail"
    p = 0 & !near[p].failed & forces < FORCES
  ==>
  begin
    forces := forces + 1;
    near_fail(p);
  end;

  rule "far plane forced to fail"
    p = 0 & !far[p].failed & forces < FORCES
  ==>
  begin
    forces := forces + 1;
    far_fail(p);
  end;

  -- Software acts long after the lanes have emptied. A re-enable during a
  -- recall is left out, because the plane fails again in the next cycle.
  rule "near plane re-enabled"
    near[p].failed & reenables < REENABLES & fwd[p].n = 0 & rev[p].n = 0
    & !recalled(p)
  ==>
  begin
    reenables := reenables + 1;
    near_reenable(p);
  end;

  rule "far plane re-enabled"
    far[p].failed & reenables < REENABLES & fwd[p].n = 0 & rev[p].n = 0
  ==>
  begin
    reenables := reenables + 1;
    far[p].failed := false;
  end;

end;

-- FAR HOST

rule "far host takes the head frame"
  valid[0] & lanes_young()
  & (!timed() | forall p: plane_t do !in_handshake(p) | near[p].steps < HANDSHAKE_STEPS end)
==>
begin
  if !stored[0] then
    error "delivered frame is not the one sent with its tag";
  endif;
  head_step();

  if timed() then
    for p: plane_t do
      if in_handshake(p) then
        near[p].steps := near[p].steps + 1;
      endif;
    end;
  endif;
end;

-- PROPERTIES

invariant "every outstanding frame has exactly one owner"
  owners_ok();

invariant "reorder buffer holds only outstanding fresh frames"
  forall s: slot_t do
    valid[s] -> (stored[s] & s < next_tag)
  end;

invariant "a single error is recovered"
  retry_failed -> (faults >= 2 | forces > 0 | handshake_failed | recall_failed);

invariant "an init fails a plane only after a failure"
  init_failed -> (forces > 0 | retry_failed | handshake_failed | recall_failed);

-- software re-enables a failed end while its budget lasts
function stuck(): boolean;
begin
  return reenables = REENABLES & exists p: plane_t do near[p].failed | far[p].failed end;
end;

liveness "every frame is delivered"
  next_tag = 0 | stuck();

liveness "both ends of every plane come up"
  (forall p: plane_t do near_up(p) & far_up(p) end) | stuck();
