const
  PSN_MOD: 16;
  HALF: 8;
  W: 4;
  SLOTS: 2;
  LMAX: 2;
  BASE_HISTORY: 8;
  INFLIGHT: 2;
  ANY_RECORDS: false;

type
  psn_t: 0..PSN_MOD-1;
  end_t: 0..PSN_MOD+LMAX;
  pos_t: 0..W-1;
  slot_t: 0..SLOTS-1;
  owner_t: 0..SLOTS;
  count_t: 0..SLOTS;
  lenm1_t: 0..LMAX-1;
  hist_t: 0..BASE_HISTORY-1;
  kind_t: enum {PACKET, SIGNAL};
  state_t: enum {FREE, PENDING, QUIET, DONE};
  outcome_t: enum {ACCEPTED, STALE, OUTSIDE, SIG_REJECT, SLOT_FULL};

  slot_r: record
    state: state_t;
    first: pos_t;
    lenm1: lenm1_t;
    tag: psn_t;
  end;

  -- base is left undefined in copies of the slice macros
  conn_r: record
    base: psn_t;
    bm: array [pos_t] of boolean;
    slot: array [slot_t] of slot_r;
  end;

  rec_r: record
    kind: kind_t;
    psn: psn_t;
    lenm1: lenm1_t;
    quiet: boolean;
  end;

  result_r: record
    outcome: outcome_t;
    completed: boolean;
    signalled: boolean;
    tag: psn_t;
    lenm1: lenm1_t;
  end;

  -- pipeline registers
  stage_r: record
    valid: boolean;
    rec: rec_r;
    base: psn_t;
    st: conn_r;
    d: psn_t;
    e: end_t;
  end;

  decision_r: record
    valid: boolean;
    st: conn_r;
    advance: psn_t;
    changed: boolean;
    base_changed: boolean;
  end;

  base_r: record
    valid: boolean;
    base: psn_t;
  end;

  range_r: record
    start: psn_t;
    lenm1: lenm1_t;
    quiet: boolean;
    signalled: boolean;
    complete: boolean;
    arrived: array [lenm1_t] of boolean;
  end;

var
  -- admission stages 1 to 4, base macro and its update path
  r1: stage_r;
  r2: stage_r;
  r3: stage_r;
  r4: stage_r;
  upd_in: base_r;
  upd_write: base_r;
  base_macro: psn_t;

  -- slice stages 5 to 11, bitmap and slot macros, base history
  r5: stage_r;
  r6: stage_r;
  r7: stage_r;
  r8: stage_r;
  r9: stage_r;
  q: decision_r;
  q1: decision_r;
  hist: array [hist_t] of base_r;
  upd_out: base_r;
  macro: conn_r;

  -- window rules and the sender
  ref: conn_r;
  ranges: array [slot_t] of range_r;
  live: count_t;
  next: psn_t;

function off(x: psn_t; b: psn_t): psn_t;
begin
  return (x + PSN_MOD - b) % PSN_MOD;
end;

function below(x: psn_t; b: psn_t): boolean;
begin
  return off(x, b) >= HALF;
end;

function covers(s: slot_r; p: pos_t): boolean;
begin
  return s.state != FREE & (p + W - s.first) % W <= s.lenm1;
end;

procedure free_slot(var c: conn_r; j: slot_t);
begin
  c.slot[j].state := FREE;
  undefine c.slot[j].first;
  undefine c.slot[j].lenm1;
  undefine c.slot[j].tag;
end;

procedure complete(var c: conn_r; j: slot_t; var res: result_r);
begin
  for k: lenm1_t do
    if k <= c.slot[j].lenm1 then
      c.bm[(c.slot[j].first + k) % W] := false;
    end;
  end;
  res.completed := true;
  res.tag := c.slot[j].tag;
  res.lenm1 := c.slot[j].lenm1;
  res.signalled := c.slot[j].state = PENDING;
  c.slot[j].state := DONE;
end;

procedure advance(var c: conn_r);
var moved: boolean;
begin
  moved := true;
  while moved do
    moved := false;
    for j: slot_t do
      if !moved & c.slot[j].state = DONE & c.slot[j].first = c.base % W then
        c.base := (c.base + c.slot[j].lenm1 + 1) % PSN_MOD;
        free_slot(c, j);
        moved := true;
      end;
    end;
  end;
end;

function same_slots(a: conn_r; b: conn_r): boolean;
begin
  for j: slot_t do
    if a.slot[j].state != b.slot[j].state then
      return false;
    end;
    if a.slot[j].state != FREE
       & (a.slot[j].first != b.slot[j].first | a.slot[j].lenm1 != b.slot[j].lenm1 | a.slot[j].tag != b.slot[j].tag) then
      return false;
    end;
  end;
  return a.bm = b.bm;
end;

-- window rules, as the reference model states them

procedure rules(r: rec_r; var c: conn_r; var res: result_r);
var
  p: pos_t;
  in_done: boolean;
  hit: boolean;
  free_found: boolean;
  j: slot_t;
  s: slot_r;
  full: boolean;
begin
  res.completed := false;
  res.outcome := ACCEPTED;

  if below(r.psn, c.base) then
    res.outcome := STALE;
    return;
  end;

  if r.kind = PACKET then
    if off(r.psn, c.base) >= W then
      res.outcome := OUTSIDE;
      return;
    end;
    p := r.psn % W;
    in_done := false;
    for i: slot_t do
      if c.slot[i].state = DONE & covers(c.slot[i], p) then
        in_done := true;
      end;
    end;
    if !in_done then
      c.bm[p] := true;
      for i: slot_t do
        if (c.slot[i].state = PENDING | c.slot[i].state = QUIET) & covers(c.slot[i], p) then
          full := true;
          for k: lenm1_t do
            if k <= c.slot[i].lenm1 & !c.bm[(c.slot[i].first + k) % W] then
              full := false;
            end;
          end;
          if full then
            complete(c, i, res);
          end;
        end;
      end;
    end;
  else
    if off(r.psn, c.base) + r.lenm1 >= W then
      res.outcome := SIG_REJECT;
      return;
    end;
    s.first := r.psn % W;
    s.lenm1 := r.lenm1;
    s.tag := r.psn;
    s.state := r.quiet ? QUIET : PENDING;
    hit := false;
    for i: slot_t do
      for k: lenm1_t do
        if k <= r.lenm1 & covers(c.slot[i], (s.first + k) % W) then
          hit := true;
        end;
      end;
    end;
    if hit then
      res.outcome := SIG_REJECT;
      return;
    end;
    free_found := false;
    for i: slot_t do
      if !free_found & c.slot[i].state = FREE then
        free_found := true;
        j := i;
      end;
    end;
    if !free_found then
      res.outcome := SLOT_FULL;
      return;
    end;
    c.slot[j] := s;
    full := true;
    for k: lenm1_t do
      if k <= s.lenm1 & !c.bm[(s.first + k) % W] then
        full := false;
      end;
    end;
    if full then
      complete(c, j, res);
    end;
  end;

  advance(c);
end;

-- slice decision as built. The window check uses the offsets precomputed in
-- stage 9 against the base of R9, corrected by the advance of the decision
-- just ahead when its state is forwarded, and a slot is full when its mask
-- has no position that is neither set nor the packet's own

procedure decide(r: stage_r; var post: decision_r; var res: result_r);
var
  c: conn_r;
  a: psn_t;
  p: pos_t;
  in_done: boolean;
  hit: boolean;
  free_found: boolean;
  full: boolean;
  j: slot_t;
  s: slot_r;
  pre: conn_r;
begin
  if q.valid then
    c := q.st;
    a := q.advance;
    if c.base != (r.st.base + a) % PSN_MOD then
      error "the forwarded base is not the base of R9 moved by the advance";
    end;
  else
    c := r.st;
    a := 0;
  end;
  pre := c;
  res.completed := false;
  res.outcome := ACCEPTED;

  if r.d >= HALF | r.d < a then
    res.outcome := STALE;
  elsif r.rec.kind = PACKET then
    if r.d - a >= W then
      res.outcome := OUTSIDE;
    else
      p := r.rec.psn % W;
      in_done := false;
      for i: slot_t do
        if c.slot[i].state = DONE & covers(c.slot[i], p) then
          in_done := true;
        end;
      end;
      if !in_done then
        for i: slot_t do
          if (c.slot[i].state = PENDING | c.slot[i].state = QUIET) & covers(c.slot[i], p) then
            full := true;
            for k: lenm1_t do
              if k <= c.slot[i].lenm1 & (c.slot[i].first + k) % W != p & !c.bm[(c.slot[i].first + k) % W] then
                full := false;
              end;
            end;
            if full then
              c.bm[p] := true;
              complete(c, i, res);
            end;
          end;
        end;
        if !res.completed then
          c.bm[p] := true;
        end;
      end;
    end;
  else
    if r.e - a >= W then
      res.outcome := SIG_REJECT;
    else
      s.first := r.rec.psn % W;
      s.lenm1 := r.rec.lenm1;
      s.tag := r.rec.psn;
      s.state := r.rec.quiet ? QUIET : PENDING;
      hit := false;
      for i: slot_t do
        for k: lenm1_t do
          if k <= s.lenm1 & covers(c.slot[i], (s.first + k) % W) then
            hit := true;
          end;
        end;
      end;
      free_found := false;
      for i: slot_t do
        if !free_found & c.slot[i].state = FREE then
          free_found := true;
          j := i;
        end;
      end;
      if hit then
        res.outcome := SIG_REJECT;
      elsif !free_found then
        res.outcome := SLOT_FULL;
      else
        c.slot[j] := s;
        full := true;
        for k: lenm1_t do
          if k <= s.lenm1 & !c.bm[(s.first + k) % W] then
            full := false;
          end;
        end;
        if full then
          complete(c, j, res);
        end;
      end;
    end;
  end;

  if res.outcome = ACCEPTED then
    advance(c);
  end;
  post.valid := true;
  post.changed := !same_slots(c, pre);
  post.base_changed := c.base != pre.base;
  post.advance := off(c.base, pre.base);
  post.st := c;
end;

-- sender

function low(): psn_t;
begin
  return live > 0 ? ranges[0].start : next;
end;

function owner(x: psn_t): owner_t;
begin
  for k: slot_t do
    if k < live & off(x, ranges[k].start) <= ranges[k].lenm1 then
      return k;
    end;
  end;
  return SLOTS;
end;

procedure retire();
begin
  while live > 0 & below((ranges[0].start + ranges[0].lenm1) % PSN_MOD, ref.base) do
    if !ranges[0].complete then
      error "the base passed a range before it completed";
    end;
    for k: slot_t do
      if k + 1 < live then
        ranges[k] := ranges[k + 1];
      end;
    end;
    live := live - 1;
    undefine ranges[live];
  end;
end;

procedure check(r: rec_r; res: result_r);
var k: owner_t;
begin
  k := owner(r.psn);
  if res.outcome = STALE then
    if !below(r.psn, low()) then
      error "a record of a live range was dropped as stale";
    end;
    return;
  end;
  if k = SLOTS then
    error "a record of a retired range was not dropped";
  end;
  switch res.outcome
  case OUTSIDE:
    error "a packet of a live range was dropped as outside the window";
  case SLOT_FULL:
    error "a signal found no free slot";
  case SIG_REJECT:
    if !ranges[k].signalled then
      error "the first copy of a signal was rejected";
    end;
  case ACCEPTED:
    if r.kind = PACKET then
      ranges[k].arrived[off(r.psn, ranges[k].start)] := true;
    else
      if ranges[k].signalled then
        error "a repeated signal took a second slot";
      end;
      ranges[k].signalled := true;
    end;
  end;
  if res.completed then
    if res.tag != ranges[k].start | res.lenm1 != ranges[k].lenm1 then
      error "a completion names another range";
    end;
    if ranges[k].complete then
      error "a range completed twice";
    end;
    for i: lenm1_t do
      if i <= ranges[k].lenm1 & !ranges[k].arrived[i] then
        error "a range completed before all its packets arrived";
      end;
    end;
    if res.signalled = ranges[k].quiet then
      error "a quiet range gave a completion, or a signalled one gave none";
    end;
    ranges[k].complete := true;
  end;
  retire();
end;

-- every PSN in the state is kept relative to the reference base, which is 0
-- between clock edges. Nothing depends on more than differences of PSNs, so
-- this folds the PSN_MOD rotations of a state into one.

procedure shift_psn(var x: psn_t; d: psn_t);
begin
  if !isundefined(x) then
    x := (x + PSN_MOD - d) % PSN_MOD;
  end;
end;

procedure shift_conn(var c: conn_r; d: psn_t);
var bm: array [pos_t] of boolean;
begin
  if !isundefined(c.bm[0]) then
    bm := c.bm;
    for p: pos_t do
      c.bm[p] := bm[(p + d) % W];
    end;
  end;
  for j: slot_t do
    if !isundefined(c.slot[j].state) & c.slot[j].state != FREE then
      c.slot[j].first := (c.slot[j].first + W - d % W) % W;
      shift_psn(c.slot[j].tag, d);
    end;
  end;
  shift_psn(c.base, d);
end;

procedure shift_stage(var s: stage_r; d: psn_t);
begin
  if s.valid then
    shift_psn(s.rec.psn, d);
    shift_psn(s.base, d);
    shift_conn(s.st, d);
  end;
end;

procedure rebase();
var d: psn_t;
begin
  d := ref.base;
  shift_stage(r1, d);
  shift_stage(r2, d);
  shift_stage(r3, d);
  shift_stage(r4, d);
  shift_stage(r5, d);
  shift_stage(r6, d);
  shift_stage(r7, d);
  shift_stage(r8, d);
  shift_stage(r9, d);
  if q.valid then
    shift_conn(q.st, d);
  end;
  if q1.valid then
    shift_conn(q1.st, d);
  end;
  for i: hist_t do
    if hist[i].valid then
      shift_psn(hist[i].base, d);
    end;
  end;
  if upd_out.valid then
    shift_psn(upd_out.base, d);
  end;
  if upd_in.valid then
    shift_psn(upd_in.base, d);
  end;
  if upd_write.valid then
    shift_psn(upd_write.base, d);
  end;
  shift_psn(base_macro, d);
  shift_conn(macro, d);
  for k: slot_t do
    if k < live then
      shift_psn(ranges[k].start, d);
    end;
  end;
  shift_psn(next, d);
  shift_conn(ref, d);
end;

procedure clear_stage(var s: stage_r);
begin
  s.valid := false;
  undefine s.rec;
  undefine s.base;
  undefine s.st;
  undefine s.d;
  undefine s.e;
end;

procedure clear_base(var b: base_r);
begin
  b.valid := false;
  undefine b.base;
end;

-- with one connection every lookup returns the newest valid history entry.
-- Q1 is read only by a record in R6. A valid Q replaces the state of R7 and R8
-- at the next edge and the decision of R9 takes its state, and a valid Q or Q1
-- makes the macro word in R6 unused. Values that nothing can read any more
-- are undefined, so that states differing only there are one state.

procedure forget();
var newest: boolean;
begin
  newest := false;
  for i: hist_t do
    if hist[i].valid then
      if newest then
        clear_base(hist[i]);
      end;
      newest := true;
    end;
  end;
  if !r6.valid & q1.valid then
    q1.valid := false;
    undefine q1.st;
  end;
  if q.valid then
    if r7.valid then
      undefine r7.st;
    end;
    if r8.valid then
      undefine r8.st;
    end;
    if r9.valid then
      undefine r9.st.bm;
      undefine r9.st.slot;
    end;
  end;
  if r6.valid & (q.valid | q1.valid) then
    undefine r6.st;
    undefine r6.base;
  end;
end;

-- one clock edge, every register taking its next value from the values
-- before the edge, and a macro read at the edge of a write returning the old word

procedure clock(x: stage_r);
var
  n2: stage_r;
  n4: stage_r;
  n6: stage_r;
  n7: stage_r;
  n8: stage_r;
  n9: stage_r;
  nq: decision_r;
  res: result_r;
  expect: result_r;
  found: boolean;
begin
  -- admission read of the base at the end of stage 1
  n2 := r1;
  if r1.valid then
    n2.base := base_macro;
  end;

  -- stale check against the carried base, no upper check
  n4 := r3;
  if r3.valid & below(r3.rec.psn, r3.base) then
    if !below(r3.rec.psn, ref.base) then
      error "the admission dropped a record that the rules accept";
    end;
    clear_stage(n4);
  end;

  -- slice macro read at the end of stage 5
  n6 := r5;
  if r5.valid then
    n6.st.bm := macro.bm;
    n6.st.slot := macro.slot;
  end;

  -- state capture from Q, else Q1, else the macro word and the newest base
  n7 := r6;
  if r6.valid then
    if q.valid then
      n7.st := q.st;
    elsif q1.valid then
      n7.st := q1.st;
    else
      found := false;
      for i: hist_t do
        if !found & hist[i].valid then
          n7.st.base := hist[i].base;
          found := true;
        end;
      end;
      if !found then
        n7.st.base := r6.base;
      end;
    end;
  end;

  n8 := r7;
  if r7.valid & q.valid then
    n8.st := q.st;
  end;

  n9 := r8;
  if r8.valid then
    if q.valid then
      n9.st := q.st;
    end;
    n9.d := off(r8.rec.psn, n9.st.base);
    if r8.rec.kind = SIGNAL then
      n9.e := n9.d + r8.rec.lenm1;
    end;
  end;

  -- decision, checked against the rules applied in order
  if r9.valid then
    decide(r9, nq, res);
    rules(r9.rec, ref, expect);
    if res.outcome != expect.outcome then
      error "the slice decision differs from the rules";
    end;
    if res.completed != expect.completed then
      error "the slice completion differs from the rules";
    end;
    if res.completed & (res.tag != expect.tag | res.signalled != expect.signalled) then
      error "the slice completion names another range";
    end;
    if !same_slots(nq.st, ref) | nq.st.base != ref.base then
      error "the slice state after the decision differs from the rules";
    end;
    if !ANY_RECORDS then
      check(r9.rec, expect);
    end;
  else
    nq.valid := false;
    undefine nq.st;
    undefine nq.advance;
    undefine nq.changed;
    undefine nq.base_changed;
  end;

  -- writes at this edge
  if upd_write.valid then
    base_macro := upd_write.base;
  end;
  if q.valid & q.changed then
    macro.bm := q.st.bm;
    macro.slot := q.st.slot;
  end;

  -- base update path through the admission's input and write registers
  upd_write := upd_in;
  upd_in := upd_out;
  if q.valid & q.base_changed then
    upd_out.valid := true;
    upd_out.base := q.st.base;
  else
    clear_base(upd_out);
  end;

  for i: hist_t do
    if i < BASE_HISTORY - 1 then
      hist[BASE_HISTORY - 1 - i] := hist[BASE_HISTORY - 2 - i];
    end;
  end;
  if q.valid & q.base_changed then
    hist[0].valid := true;
    hist[0].base := q.st.base;
  else
    clear_base(hist[0]);
  end;

  q1.valid := q.valid;
  q1.st := q.st;
  undefine q1.advance;
  undefine q1.changed;
  undefine q1.base_changed;
  q := nq;
  r9 := n9;
  r8 := n8;
  r7 := n7;
  r6 := n6;
  r5 := r4;
  r4 := n4;
  r3 := r2;
  r2 := n2;
  r1 := x;

  forget();
  rebase();
end;

function inflight(): 0..9;
var n: 0..9;
begin
  n := 0;
  if r1.valid then n := n + 1; end;
  if r2.valid then n := n + 1; end;
  if r3.valid then n := n + 1; end;
  if r4.valid then n := n + 1; end;
  if r5.valid then n := n + 1; end;
  if r6.valid then n := n + 1; end;
  if r7.valid then n := n + 1; end;
  if r8.valid then n := n + 1; end;
  if r9.valid then n := n + 1; end;
  return n;
end;

-- a new range may end at most HALF past every PSN that the state still holds
function fresh(e: psn_t): boolean;
begin
  return off(e, base_macro) <= HALF
    & (!r1.valid | off(e, r1.rec.psn) <= HALF)
    & (!r2.valid | off(e, r2.rec.psn) <= HALF & off(e, r2.base) <= HALF)
    & (!r3.valid | off(e, r3.rec.psn) <= HALF & off(e, r3.base) <= HALF)
    & (!r4.valid | off(e, r4.rec.psn) <= HALF & off(e, r4.base) <= HALF)
    & (!r5.valid | off(e, r5.rec.psn) <= HALF & off(e, r5.base) <= HALF)
    & (!r6.valid | off(e, r6.rec.psn) <= HALF & (isundefined(r6.base) | off(e, r6.base) <= HALF))
    & (!r7.valid | off(e, r7.rec.psn) <= HALF & (isundefined(r7.st.base) | off(e, r7.st.base) <= HALF))
    & (!r8.valid | off(e, r8.rec.psn) <= HALF & (isundefined(r8.st.base) | off(e, r8.st.base) <= HALF))
    & (!r9.valid | off(e, r9.rec.psn) <= HALF & (isundefined(r9.st.base) | off(e, r9.st.base) <= HALF))
    & forall i: hist_t do !hist[i].valid | off(e, hist[i].base) <= HALF end
    & (!upd_out.valid | off(e, upd_out.base) <= HALF)
    & (!upd_in.valid | off(e, upd_in.base) <= HALF)
    & (!upd_write.valid | off(e, upd_write.base) <= HALF);
end;

procedure clear_all();
begin
  clear_stage(r1);
  clear_stage(r2);
  clear_stage(r3);
  clear_stage(r4);
  clear_stage(r5);
  clear_stage(r6);
  clear_stage(r7);
  clear_stage(r8);
  clear_stage(r9);
  q.valid := false;
  undefine q.st;
  undefine q.advance;
  undefine q.changed;
  undefine q.base_changed;
  q1 := q;
  for i: hist_t do
    clear_base(hist[i]);
  end;
  clear_base(upd_out);
  clear_base(upd_in);
  clear_base(upd_write);
end;

startstate
begin
  clear_all();
  base_macro := 0;
  undefine macro.base;
  for p: pos_t do
    macro.bm[p] := false;
  end;
  for j: slot_t do
    free_slot(macro, j);
  end;
  ref := macro;
  ref.base := 0;
  undefine ranges;
  live := 0;
  next := 0;
end;

ruleset lenm1: lenm1_t; quiet: boolean do
  rule "issue a range"
    !ANY_RECORDS
    & live < SLOTS
    & off((next + lenm1 + 1) % PSN_MOD, low()) <= W
    & fresh((next + lenm1 + 1) % PSN_MOD)
  ==>
  begin
    ranges[live].start := next;
    ranges[live].lenm1 := lenm1;
    ranges[live].quiet := quiet;
    ranges[live].signalled := false;
    ranges[live].complete := false;
    for k: lenm1_t do
      if k <= lenm1 then
        ranges[live].arrived[k] := false;
      end;
    end;
    live := live + 1;
    next := (next + lenm1 + 1) % PSN_MOD;
  end;
end;

rule "idle cycle"
  inflight() > 0 | upd_out.valid | upd_in.valid | upd_write.valid | q.valid | q1.valid
  | exists i: hist_t do hist[i].valid end
==>
var x: stage_r;
begin
  clear_stage(x);
  clock(x);
end;

ruleset k: slot_t; i: lenm1_t do
  rule "packet enters"
    !ANY_RECORDS & k < live & i <= ranges[k].lenm1 & inflight() < INFLIGHT
  ==>
  var x: stage_r;
  begin
    clear_stage(x);
    x.valid := true;
    x.rec.kind := PACKET;
    x.rec.psn := (ranges[k].start + i) % PSN_MOD;
    clock(x);
  end;
end;

ruleset k: slot_t do
  rule "signal enters"
    !ANY_RECORDS & k < live & inflight() < INFLIGHT
  ==>
  var x: stage_r;
  begin
    clear_stage(x);
    x.valid := true;
    x.rec.kind := SIGNAL;
    x.rec.psn := ranges[k].start;
    x.rec.lenm1 := ranges[k].lenm1;
    x.rec.quiet := ranges[k].quiet;
    clock(x);
  end;
end;

rule "stale packet enters"
  !ANY_RECORDS & inflight() < INFLIGHT
==>
var x: stage_r;
begin
  clear_stage(x);
  x.valid := true;
  x.rec.kind := PACKET;
  x.rec.psn := (low() + PSN_MOD - 1) % PSN_MOD;
  clock(x);
end;

-- records that break the sender's rules, checked against the rules alone,
-- with the PSN or first PSN from one below the base to one past the window

ruleset o: 0..W+1 do
  rule "any packet enters"
    ANY_RECORDS & inflight() < INFLIGHT
  ==>
  var x: stage_r;
  begin
    clear_stage(x);
    x.valid := true;
    x.rec.kind := PACKET;
    x.rec.psn := (o + PSN_MOD - 1) % PSN_MOD;
    clock(x);
  end;
end;

ruleset o: 0..W+1; lenm1: lenm1_t; quiet: boolean do
  rule "any signal enters"
    ANY_RECORDS & inflight() < INFLIGHT
  ==>
  var x: stage_r;
  begin
    clear_stage(x);
    x.valid := true;
    x.rec.kind := SIGNAL;
    x.rec.psn := (o + PSN_MOD - 1) % PSN_MOD;
    x.rec.lenm1 := lenm1;
    x.rec.quiet := quiet;
    clock(x);
  end;
end;

invariant "the admission's base lags the newest base by at most half the PSN space"
  off(ref.base, base_macro) <= HALF;
