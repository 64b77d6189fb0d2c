const
  PSN_MOD: 16;
  HALF: 8;
  W: 8;
  SLOTS: 2;
  LMAX: 4;
  NET: 2;

type
  psn_t: 0..PSN_MOD-1;
  pos_t: 0..W-1;
  slot_t: 0..SLOTS-1;
  owner_t: 0..SLOTS;
  count_t: 0..SLOTS;
  lenm1_t: 0..LMAX-1;
  kind_t: enum {PACKET, SIGNAL};
  state_t: enum {FREE, PENDING, QUIET, DONE};
  outcome_t: enum {ACCEPTED, STALE, OUTSIDE, SIG_REJECT, SLOT_FULL};

  slot_r: record
    state: state_t;
    first: pos_t;
    lenm1: lenm1_t;
    tag: psn_t;
  end;

  conn_r: record
    base: psn_t;
    bm: array [pos_t] of boolean;
    slot: array [slot_t] of slot_r;
  end;

  -- the tag of a signal is its first PSN, which keeps tags distinct
  -- without a separate counter in the state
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

  net_t: scalarset(NET);
  entry_r: record
    valid: boolean;
    rec: rec_r;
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
  conn: conn_r;
  net: array [net_t] of entry_r;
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

function range_full(s: slot_r): boolean;
begin
  for k: lenm1_t do
    if k <= s.lenm1 & !conn.bm[(s.first + k) % W] then
      return false;
    end;
  end;
  return true;
end;

function set_count(s: slot_r): 0..LMAX;
var n: 0..LMAX;
begin
  n := 0;
  for k: lenm1_t do
    if k <= s.lenm1 & conn.bm[(s.first + k) % W] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- slice decision

procedure free_slot(j: slot_t);
begin
  conn.slot[j].state := FREE;
  undefine conn.slot[j].first;
  undefine conn.slot[j].lenm1;
  undefine conn.slot[j].tag;
end;

procedure complete(j: slot_t; var res: result_r);
begin
  for k: lenm1_t do
    if k <= conn.slot[j].lenm1 then
      conn.bm[(conn.slot[j].first + k) % W] := false;
    end;
  end;
  res.completed := true;
  res.tag := conn.slot[j].tag;
  res.lenm1 := conn.slot[j].lenm1;
  res.signalled := conn.slot[j].state = PENDING;
  conn.slot[j].state := DONE;
end;

procedure advance();
var moved: boolean;
begin
  moved := true;
  while moved do
    moved := false;
    for j: slot_t do
      if !moved & conn.slot[j].state = DONE & conn.slot[j].first = conn.base % W then
        conn.base := (conn.base + conn.slot[j].lenm1 + 1) % PSN_MOD;
        free_slot(j);
        moved := true;
      end;
    end;
  end;
end;

procedure decide(r: rec_r; var res: result_r);
var
  p: pos_t;
  in_done: boolean;
  hit: boolean;
  free_found: boolean;
  j: slot_t;
  s: slot_r;
begin
  res.completed := false;
  res.outcome := ACCEPTED;

  if below(r.psn, conn.base) then
    res.outcome := STALE;
    return;
  end;

  if r.kind = PACKET then
    if off(r.psn, conn.base) >= W then
      res.outcome := OUTSIDE;
      return;
    end;
    p := r.psn % W;
    in_done := false;
    for i: slot_t do
      if conn.slot[i].state = DONE & covers(conn.slot[i], p) then
        in_done := true;
      end;
    end;
    if !in_done then
      conn.bm[p] := true;
      for i: slot_t do
        if (conn.slot[i].state = PENDING | conn.slot[i].state = QUIET) & covers(conn.slot[i], p) then
          if range_full(conn.slot[i]) then
            complete(i, res);
          end;
        end;
      end;
    end;
  else
    if off(r.psn, conn.base) + r.lenm1 >= W then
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
        if k <= r.lenm1 & covers(conn.slot[i], (s.first + k) % W) then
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
      if !free_found & conn.slot[i].state = FREE then
        free_found := true;
        j := i;
      end;
    end;
    if !free_found then
      res.outcome := SLOT_FULL;
      return;
    end;
    conn.slot[j] := s;
    if range_full(s) then
      complete(j, res);
    end;
  end;

  advance();
end;

-- sender's view

function low(): psn_t;
begin
  return live > 0 ? ranges[0].start : next;
end;

function owner(x: psn_t): owner_t;
begin
  for q: slot_t do
    if q < live & off(x, ranges[q].start) <= ranges[q].lenm1 then
      return q;
    end;
  end;
  return SLOTS;
end;

function pending_range(q: slot_t): boolean;
begin
  return q < live & ranges[q].signalled & !ranges[q].complete;
end;

procedure retire();
begin
  while live > 0 & below((ranges[0].start + ranges[0].lenm1) % PSN_MOD, conn.base) do
    if !ranges[0].complete then
      error "the base passed a range before it completed";
    end;
    for q: slot_t do
      if q + 1 < live then
        ranges[q] := ranges[q + 1];
      end;
    end;
    live := live - 1;
    undefine ranges[live];
  end;
end;

-- every decision is checked against what the sender knows

procedure check(r: rec_r; res: result_r);
var
  q: owner_t;
  oldest: owner_t;
  first_pending: owner_t;
  missing: 0..LMAX;
begin
  q := owner(r.psn);

  if res.outcome = STALE then
    if !below(r.psn, low()) then
      error "a record of a live range was dropped as stale";
    end;
    return;
  end;

  if q = SLOTS then
    error "a record of a retired range was not dropped";
  end;

  switch res.outcome
  case OUTSIDE:
    error "a packet of a live range was dropped as outside the window";
  case SLOT_FULL:
    error "a signal found no free slot";
  case SIG_REJECT:
    if !ranges[q].signalled then
      error "the first copy of a signal was rejected";
    end;
  case ACCEPTED:
    if r.kind = PACKET then
      ranges[q].arrived[off(r.psn, ranges[q].start)] := true;
    else
      if ranges[q].signalled then
        error "a repeated signal took a second slot";
      end;
      if r.psn != ranges[q].start | r.lenm1 != ranges[q].lenm1 | r.quiet != ranges[q].quiet then
        error "a signal does not match its range";
      end;
      ranges[q].signalled := true;
    end;
  end;

  if res.completed then
    if res.tag != ranges[q].start | res.lenm1 != ranges[q].lenm1 then
      error "a completion names another range";
    end;
    if !ranges[q].signalled then
      error "a range completed before its signal arrived";
    end;
    if ranges[q].complete then
      error "a range completed twice";
    end;
    for k: lenm1_t do
      if k <= ranges[q].lenm1 & !ranges[q].arrived[k] then
        error "a range completed before all its packets arrived";
      end;
    end;
    if res.signalled = ranges[q].quiet then
      error "a quiet range gave a completion, or a signalled one gave none";
    end;
    ranges[q].complete := true;
  end;

  retire();

  -- progress word of the oldest pending range
  oldest := SLOTS;
  for j: slot_t do
    if conn.slot[j].state = PENDING | conn.slot[j].state = QUIET then
      if oldest = SLOTS then
        oldest := j;
      elsif off(conn.slot[j].tag, conn.base) < off(conn.slot[oldest].tag, conn.base) then
        oldest := j;
      end;
    end;
  end;
  first_pending := SLOTS;
  for k: slot_t do
    if first_pending = SLOTS & pending_range(k) then
      first_pending := k;
    end;
  end;
  if oldest != SLOTS | first_pending != SLOTS then
    if oldest = SLOTS | first_pending = SLOTS then
      error "the progress word is missing or has no pending range";
    end;
    if conn.slot[oldest].tag != ranges[first_pending].start then
      error "the progress word names a range that is not the oldest pending one";
    end;
    missing := 0;
    for k: lenm1_t do
      if k <= ranges[first_pending].lenm1 & !ranges[first_pending].arrived[k] then
        missing := missing + 1;
      end;
    end;
    if conn.slot[oldest].lenm1 + 1 - set_count(conn.slot[oldest]) != missing then
      error "the progress word has a wrong missing count";
    end;
  end;
end;

-- every PSN in the state is kept relative to the base, which is always 0
-- between steps. The rules depend only on differences of PSNs, so this
-- folds the PSN_MOD rotations of a state into one.
procedure rebase();
var
  d: psn_t;
  bm: array [pos_t] of boolean;
begin
  d := conn.base;
  bm := conn.bm;
  for p: pos_t do
    conn.bm[p] := bm[(p + d) % W];
  end;
  for j: slot_t do
    if conn.slot[j].state != FREE then
      conn.slot[j].first := (conn.slot[j].first + W - d % W) % W;
      conn.slot[j].tag := (conn.slot[j].tag + PSN_MOD - d) % PSN_MOD;
    end;
  end;
  for q: slot_t do
    if q < live then
      ranges[q].start := (ranges[q].start + PSN_MOD - d) % PSN_MOD;
    end;
  end;
  next := (next + PSN_MOD - d) % PSN_MOD;
  for i: net_t do
    if net[i].valid then
      net[i].rec.psn := (net[i].rec.psn + PSN_MOD - d) % PSN_MOD;
    end;
  end;
  conn.base := 0;
end;

startstate
begin
  conn.base := 0;
  for p: pos_t do
    conn.bm[p] := false;
  end;
  for j: slot_t do
    free_slot(j);
  end;
  for i: net_t do
    net[i].valid := false;
    undefine net[i].rec;
  end;
  undefine ranges;
  live := 0;
  next := 0;
end;

-- sender

ruleset lenm1: lenm1_t; quiet: boolean do
  rule "issue a range"
    live < SLOTS
    & off((next + lenm1 + 1) % PSN_MOD, low()) <= W
    & forall i: net_t do !net[i].valid | off((next + lenm1 + 1) % PSN_MOD, net[i].rec.psn) <= HALF end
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

ruleset q: slot_t; k: lenm1_t; i: net_t do
  rule "send a packet"
    q < live & k <= ranges[q].lenm1 & !net[i].valid
  ==>
  begin
    net[i].valid := true;
    net[i].rec.kind := PACKET;
    net[i].rec.psn := (ranges[q].start + k) % PSN_MOD;
  end;
end;

ruleset q: slot_t; i: net_t do
  rule "send a signal"
    q < live & !net[i].valid
  ==>
  begin
    net[i].valid := true;
    net[i].rec.kind := SIGNAL;
    net[i].rec.psn := ranges[q].start;
    net[i].rec.lenm1 := ranges[q].lenm1;
    net[i].rec.quiet := ranges[q].quiet;
  end;
end;

ruleset i: net_t do
  rule "lose a record"
    net[i].valid
  ==>
  begin
    net[i].valid := false;
    undefine net[i].rec;
  end;
end;

-- unit

ruleset i: net_t do
  rule "deliver a record"
    net[i].valid
  ==>
  var
    r: rec_r;
    res: result_r;
  begin
    r := net[i].rec;
    net[i].valid := false;
    undefine net[i].rec;

    decide(r, res);
    check(r, res);
    rebase();
  end;
end;

-- invariants

invariant "the base is the start of the oldest live range"
  conn.base = low();

invariant "a set bit stands for a packet of a pending range that arrived"
  forall p: pos_t do
    conn.bm[p] ->
      owner((conn.base + (p + W - conn.base % W) % W) % PSN_MOD) != SLOTS
      & !ranges[owner((conn.base + (p + W - conn.base % W) % W) % PSN_MOD)].complete
      & ranges[owner((conn.base + (p + W - conn.base % W) % W) % PSN_MOD)].arrived[
          off((conn.base + (p + W - conn.base % W) % W) % PSN_MOD,
              ranges[owner((conn.base + (p + W - conn.base % W) % W) % PSN_MOD)].start)]
  end;

invariant "every packet of a pending range that arrived is set"
  forall q: slot_t do
    q < live & !ranges[q].complete ->
      forall k: lenm1_t do
        k <= ranges[q].lenm1 & ranges[q].arrived[k] -> conn.bm[(ranges[q].start + k) % W]
      end
  end;

invariant "a slot holds exactly the signalled live ranges"
  forall j: slot_t do
    conn.slot[j].state != FREE ->
      owner(conn.slot[j].tag) != SLOTS
      & ranges[owner(conn.slot[j].tag)].start = conn.slot[j].tag
      & ranges[owner(conn.slot[j].tag)].signalled
      & ranges[owner(conn.slot[j].tag)].lenm1 = conn.slot[j].lenm1
      & conn.slot[j].first = conn.slot[j].tag % W
      & (conn.slot[j].state = DONE) = ranges[owner(conn.slot[j].tag)].complete
      & (conn.slot[j].state = QUIET -> ranges[owner(conn.slot[j].tag)].quiet)
      & (conn.slot[j].state = PENDING -> !ranges[owner(conn.slot[j].tag)].quiet)
  end
  & forall q: slot_t do
    q < live & ranges[q].signalled ->
      exists j: slot_t do conn.slot[j].state != FREE & conn.slot[j].tag = ranges[q].start end
  end;

liveness "every range can retire"
  live = 0;
