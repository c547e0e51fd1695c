-- Write-buffer messages between the top and one slice, in any interleaving
--
-- Reduced against the RTL:
--   One set of two ways, two keys, a 1-bit value and 2-bit versions (the
--   serial compare scaled to 2 bits: distance 1 is newer, distance 2 and 3
--   are not). The length field moves with the version and is left out.
--   Two write-buffer slots and two response credits.
--   Stages are steps, not cycles. A drain is an atomic step at a free SRAM edge
--   (a bubble or a matched GET at S0, or no request waiting at S0 when idle
--   edges are enabled). A drained slot stays visible to S2 until every request
--   that read the SRAM before the drain has left S2; the pipeline model checks
--   that one cycle is enough for this.
--   Four requests from the post-reset state. Only version differences matter,
--   so the first SET always carries version 0.
--   Each startstate fixes whether idle edges exist. Without them every drain
--   needs a bubble or a matched GET, so a missing bubble shows up as a deadlock.

const
  DEPTH: 2;
  RSP_DEPTH: 2;
  QUEUE: RSP_DEPTH + DEPTH;
  KEYS: 2;
  VERSIONS: 4;
  HALF: 2;
  VALUES: 2;
  REQUESTS: 4;

type
  slot_t: scalarset(DEPTH);
  key_t: scalarset(KEYS);
  version_t: 0..VERSIONS-1;
  value_t: 0..VALUES-1;
  way_t: 0..1;
  op_t: enum { GET, SET };
  kind_t: enum { REQUEST, BUBBLE };
  count_t: 0..DEPTH;
  seq_t: 0..RSP_DEPTH;

  word_t: record
    valid: boolean;
    key: key_t;
    version: version_t;
    value: value_t;
  end;

  ways_t: array [way_t] of word_t;
  slots_t: array [slot_t] of boolean;

  -- top to slice
  message_t: record
    kind: kind_t;
    op: op_t;
    key: key_t;
    way: way_t;
    version: version_t;
    value: value_t;
    seq: seq_t;
  end;

  -- slice to top
  response_t: record
    op: op_t;
    hit: boolean;
    version: version_t;
    value: value_t;
    matched: boolean;
    seq: seq_t;
  end;

  -- what the top expects back, from its own logical state
  expect_t: record
    op: op_t;
    hit: boolean;
    version: version_t;
    value: value_t;
  end;

  entry_t: record
    busy: boolean;
    kept: boolean;
    drained: boolean;
    clear_other: boolean;
    live_write: boolean;
    live_clear: boolean;
    key: key_t;
    version: version_t;
    way: way_t;
    value: value_t;
  end;

  stage_t: record
    op: op_t;
    key: key_t;
    version: version_t;
    way: way_t;
    value: value_t;
    slot: slot_t;
    matched: boolean;
    older: slots_t;
    read: ways_t;
    seq: seq_t;
  end;

var
  -- top
  idle_edges: boolean;
  budget: 0..REQUESTS;
  first_set: boolean;
  credits: count_t;
  rsp_credits: 0..RSP_DEPTH;
  reference: ways_t;
  expect: array [0..RSP_DEPTH-1] of expect_t;
  expect_count: 0..RSP_DEPTH;
  next_seq: seq_t;
  rsp_seq: seq_t;

  -- channels
  dispatch: array [0..QUEUE-1] of message_t;
  dispatch_count: 0..QUEUE;
  urgent: count_t;
  release: count_t;
  response: array [0..RSP_DEPTH-1] of response_t;
  response_count: 0..RSP_DEPTH;

  -- slice
  pipe: array [0..RSP_DEPTH-1] of stage_t;
  pipe_count: 0..RSP_DEPTH;
  entry: array [slot_t] of entry_t;
  older: array [slot_t] of slots_t;
  sram: ways_t;
  logical: ways_t;
  owed: count_t;

-- Helpers

function Newer(a: version_t; b: version_t): boolean;
var
  distance: version_t;
begin
  distance := (a + VERSIONS - b) % VERSIONS;
  return distance >= 1 & distance < HALF;
end;

procedure Invalidate(var word: word_t);
begin
  word.valid := false;
  undefine word.key;
  undefine word.version;
  undefine word.value;
end;

procedure Fill(var word: word_t; key: key_t; version: version_t; value: value_t);
begin
  word.valid := true;
  word.key := key;
  word.version := version;
  word.value := value;
end;

function SameWord(a: word_t; b: word_t): boolean;
begin
  if a.valid != b.valid then
    return false;
  endif;
  if !a.valid then
    return true;
  endif;
  return a.key = b.key & a.version = b.version & a.value = b.value;
end;

function Occupied(): count_t;
var
  n: count_t;
begin
  n := 0;
  for i: slot_t do
    if entry[i].busy then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function Pending(): count_t;
var
  n: count_t;
begin
  n := 0;
  for i: slot_t do
    if entry[i].busy & entry[i].kept & !entry[i].drained then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function Queued(): 0..QUEUE;
var
  n: 0..QUEUE;
begin
  n := 0;
  for q: 0..QUEUE-1 do
    if q < dispatch_count & dispatch[q].kind = BUBBLE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function Sent(): 0..QUEUE;
var
  n: 0..QUEUE;
begin
  n := 0;
  for q: 0..QUEUE-1 do
    if q < dispatch_count & dispatch[q].kind = REQUEST & dispatch[q].op = SET then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function Idle(): boolean;
begin
  return dispatch_count = 0 & pipe_count = 0 & response_count = 0 & release = 0 & urgent = 0;
end;

-- Logical SET and GET on a set, as the reference model defines them
procedure LogicalSet(var ways: ways_t; key: key_t; way: way_t; version: version_t; value: value_t;
                     var keep: boolean; var held_version: version_t);
var
  held: array [way_t] of boolean;
begin
  keep := true;
  for w: way_t do
    held[w] := ways[w].valid & ways[w].key = key;
    if held[w] then
      keep := Newer(version, ways[w].version);
      held_version := ways[w].version;
    endif;
  endfor;
  if keep then
    Fill(ways[way], key, version, value);
    if held[1 - way] then
      Invalidate(ways[1 - way]);
    endif;
  endif;
end;

procedure FreeSlot(n: slot_t);
begin
  undefine entry[n];
  entry[n].busy := false;
  for i: slot_t do
    older[i][n] := false;
    older[n][i] := false;
  endfor;
  for p: 0..RSP_DEPTH-1 do
    if p < pipe_count & !(pipe[p].op = GET & pipe[p].matched) then
      pipe[p].older[n] := false;
    endif;
  endfor;
end;

-- wb_urgent: ask for one more bubble while kept entries outnumber the bubbles owed
procedure Urgent();
begin
  if Pending() > owed then
    assert Pending() = owed + 1 "two bubbles needed at once";
    urgent := urgent + 1;
    owed := owed + 1;
  endif;
end;

-- Drain the oldest kept entry in a free SRAM edge
procedure Drain();
var
  found: boolean;
  oldest: boolean;
  d: slot_t;
begin
  found := false;
  for i: slot_t do
    if entry[i].busy & entry[i].kept & !entry[i].drained then
      oldest := true;
      for j: slot_t do
        if j != i & entry[j].busy & !entry[j].drained & older[j][i] then
          oldest := false;
        endif;
      endfor;
      if oldest then
        assert !found "two entries own the drain";
        found := true;
        d := i;
      endif;
    endif;
  endfor;
  if found then
    for j: slot_t do
      if j != d & entry[j].busy & !entry[j].kept & older[j][d] then
        error "drain passes an older undecided entry";
      endif;
    endfor;
    Fill(sram[entry[d].way], entry[d].key, entry[d].version, entry[d].value);
    if entry[d].clear_other then
      Invalidate(sram[1 - entry[d].way]);
    endif;
    entry[d].drained := true;
  endif;
end;

procedure PopDispatch();
begin
  for q: 0..QUEUE-2 do
    dispatch[q] := dispatch[q + 1];
  endfor;
  undefine dispatch[QUEUE-1];
  dispatch_count := dispatch_count - 1;
end;

procedure PushPipe(stage: stage_t);
begin
  assert pipe_count < RSP_DEPTH "pipeline overflow";
  pipe[pipe_count] := stage;
  pipe_count := pipe_count + 1;
end;

-- S2 view: SRAM words read at S0 with the live older entries laid over
function View(stage: stage_t): ways_t;
var
  view: ways_t;
begin
  view := stage.read;
  for i: slot_t do
    if stage.older[i] & entry[i].busy & entry[i].kept then
      if entry[i].live_write then
        Fill(view[entry[i].way], entry[i].key, entry[i].version, entry[i].value);
      endif;
      if entry[i].live_clear then
        Invalidate(view[1 - entry[i].way]);
      endif;
    endif;
  endfor;
  return view;
end;

-- Start: SRAM after the post-reset clear, all credits at the top

ruleset edges: boolean do
  startstate "reset"
    idle_edges := edges;
    budget := REQUESTS;
    first_set := true;
    credits := DEPTH;
    rsp_credits := RSP_DEPTH;
    for w: way_t do
      Invalidate(reference[w]);
      Invalidate(sram[w]);
      Invalidate(logical[w]);
    endfor;
    undefine expect;
    expect_count := 0;
    next_seq := 0;
    rsp_seq := 0;
    undefine dispatch;
    dispatch_count := 0;
    urgent := 0;
    release := 0;
    undefine response;
    response_count := 0;
    undefine pipe;
    pipe_count := 0;
    for i: slot_t do
      undefine entry[i];
      entry[i].busy := false;
      for j: slot_t do
        older[i][j] := false;
      endfor;
    endfor;
    owed := 0;
  endstartstate;
endruleset;

-- Top: dispatch a request

ruleset op: op_t; k: key_t; w: way_t; v: version_t; d: value_t do
  rule "top sends a request"
    budget > 0 & rsp_credits > 0 & dispatch_count < QUEUE & (op = GET | credits > 0)
    & (op = SET | (w = 0 & v = 0 & d = 0)) & (op = GET | !first_set | v = 0)
  ==>
  var
    keep: boolean;
    held_version: version_t;
    message: message_t;
    expected: expect_t;
  begin
    budget := budget - 1;
    message.kind := REQUEST;
    message.op := op;
    message.key := k;
    message.seq := next_seq;
    expected.op := op;
    if op = SET then
      credits := credits - 1;
      first_set := false;
      message.way := w;
      message.version := v;
      message.value := d;
      undefine held_version;
      LogicalSet(reference, k, w, v, d, keep, held_version);
      expected.hit := keep;
      expected.version := keep ? v : held_version;
      undefine expected.value;
    else
      expected.hit := false;
      for x: way_t do
        if reference[x].valid & reference[x].key = k then
          expected.hit := true;
          expected.version := reference[x].version;
          expected.value := reference[x].value;
        endif;
      endfor;
    endif;
    rsp_credits := rsp_credits - 1;
    dispatch[dispatch_count] := message;
    dispatch_count := dispatch_count + 1;
    expect[expect_count] := expected;
    expect_count := expect_count + 1;
    next_seq := (next_seq + 1) % (RSP_DEPTH + 1);
  endrule;
endruleset;

-- Top: wb_urgent seen, one dispatch slot left empty

rule "top inserts a bubble"
  urgent > 0
==>
begin
  if dispatch_count = QUEUE then
    error "no room for a bubble";
  endif;
  urgent := urgent - 1;
  undefine dispatch[dispatch_count];
  dispatch[dispatch_count].kind := BUBBLE;
  dispatch_count := dispatch_count + 1;
endrule;

-- Top: wb_release credits

rule "top takes released credits"
  release > 0
==>
begin
  if credits + release > DEPTH then
    error "more credits released than taken";
  endif;
  credits := credits + release;
  release := 0;
endrule;

-- Top: a response, checked against the top's logical state

rule "top takes a response"
  response_count > 0
==>
var
  got: response_t;
  want: expect_t;
begin
  got := response[0];
  if expect_count = 0 then
    error "response with no request in flight";
  endif;
  want := expect[0];
  assert got.seq = rsp_seq "response out of order";
  assert got.op = want.op "response to the wrong request";
  if got.op = SET then
    assert got.hit = want.hit "SET keep decision differs from the logical state";
    assert got.version = want.version "SET response version differs";
  elsif got.matched then
    assert !got.hit "GET on a pending key hit";
  else
    assert got.hit = want.hit "GET hit differs from the logical state";
    if got.hit then
      assert got.version = want.version "GET returned a stale version";
      assert got.value = want.value "GET returned a stale value";
    endif;
  endif;

  for p: 0..RSP_DEPTH-2 do
    response[p] := response[p + 1];
    expect[p] := expect[p + 1];
  endfor;
  undefine response[RSP_DEPTH-1];
  undefine expect[RSP_DEPTH-1];
  response_count := response_count - 1;
  expect_count := expect_count - 1;
  rsp_seq := (rsp_seq + 1) % (RSP_DEPTH + 1);
  rsp_credits := rsp_credits + 1;
endrule;

-- Slice S0: bubble

rule "S0 takes a bubble"
  dispatch_count > 0 & dispatch[0].kind = BUBBLE
==>
begin
  if owed = 0 then
    error "bubble that was never asked for";
  endif;
  owed := owed - 1;
  PopDispatch();
  Drain();
  Urgent();
endrule;

-- Slice S0: GET, matched against every entry not yet drained

rule "S0 takes a GET"
  dispatch_count > 0 & dispatch[0].kind = REQUEST & dispatch[0].op = GET & pipe_count < RSP_DEPTH
==>
var
  stage: stage_t;
begin
  undefine stage;
  stage.op := GET;
  stage.key := dispatch[0].key;
  stage.seq := dispatch[0].seq;
  stage.matched := false;
  for i: slot_t do
    if entry[i].busy & !entry[i].drained & entry[i].key = stage.key then
      stage.matched := true;
    endif;
  endfor;
  if stage.matched then
    Drain();
  else
    for i: slot_t do
      stage.older[i] := entry[i].busy & !entry[i].drained;
    endfor;
    stage.read := sram;
  endif;
  PopDispatch();
  PushPipe(stage);
  Urgent();
endrule;

-- Slice S0: SET takes any free slot

ruleset n: slot_t do
  rule "S0 takes a SET"
    dispatch_count > 0 & dispatch[0].kind = REQUEST & dispatch[0].op = SET & pipe_count < RSP_DEPTH
    & !entry[n].busy
  ==>
  var
    stage: stage_t;
  begin
    undefine stage;
    stage.op := SET;
    stage.key := dispatch[0].key;
    stage.way := dispatch[0].way;
    stage.version := dispatch[0].version;
    stage.value := dispatch[0].value;
    stage.seq := dispatch[0].seq;
    stage.slot := n;
    for i: slot_t do
      older[i][n] := entry[i].busy;
      older[n][i] := false;
      stage.older[i] := entry[i].busy & !entry[i].drained;
    endfor;
    stage.read := sram;
    entry[n].busy := true;
    entry[n].kept := false;
    entry[n].drained := false;
    entry[n].key := stage.key;
    entry[n].way := stage.way;
    entry[n].version := stage.version;
    entry[n].value := stage.value;
    PopDispatch();
    PushPipe(stage);
  endrule;
endruleset;

rule "S0 SET finds no free slot"
  dispatch_count > 0 & dispatch[0].kind = REQUEST & dispatch[0].op = SET
  & forall i: slot_t do entry[i].busy end
==>
begin
  error "SET reached S0 with no free write-buffer slot";
endrule;

-- Slice: an SRAM edge with no request at S0

rule "idle edge"
  idle_edges & dispatch_count = 0 & Pending() > 0
==>
begin
  Drain();
  Urgent();
endrule;

-- Slice S2: decision and response

rule "S2 decides"
  pipe_count > 0 & response_count < RSP_DEPTH
==>
var
  stage: stage_t;
  view: ways_t;
  held: array [way_t] of boolean;
  ref_held: array [way_t] of boolean;
  keep: boolean;
  ref_keep: boolean;
  held_version: version_t;
  n: slot_t;
  writer: boolean;
  clearer: boolean;
  rsp: response_t;
begin
  stage := pipe[0];
  undefine rsp;
  rsp.op := stage.op;
  rsp.seq := stage.seq;
  rsp.matched := stage.op = GET & stage.matched;

  if stage.op = SET then
    n := stage.slot;
    assert entry[n].busy & !entry[n].kept "SET decided without its entry";
    view := View(stage);
    keep := true;
    for w: way_t do
      held[w] := view[w].valid & view[w].key = stage.key;
      if held[w] then
        keep := Newer(stage.version, view[w].version);
        rsp.version := view[w].version;
      endif;
      ref_held[w] := logical[w].valid & logical[w].key = stage.key;
    endfor;
    assert !(held[0] & held[1]) "key held in both ways of the S2 view";
    undefine held_version;
    LogicalSet(logical, stage.key, stage.way, stage.version, stage.value, ref_keep, held_version);
    assert keep = ref_keep "SET keep decision differs from the logical state at S2";

    if keep then
      for i: slot_t do
        if i != n & entry[i].busy & entry[i].kept & older[i][n] then
          if entry[i].way = stage.way | (held[1 - stage.way] & entry[i].way = 1 - stage.way) then
            entry[i].live_write := false;
          endif;
          if entry[i].clear_other
             & (1 - entry[i].way = stage.way | (held[1 - stage.way] & 1 - entry[i].way = 1 - stage.way)) then
            entry[i].live_clear := false;
          endif;
        endif;
      endfor;
      entry[n].kept := true;
      entry[n].clear_other := held[1 - stage.way];
      entry[n].live_write := true;
      entry[n].live_clear := held[1 - stage.way];
      rsp.hit := true;
      rsp.version := stage.version;
    else
      FreeSlot(n);
      release := release + 1;
      rsp.hit := false;
    endif;

  elsif !stage.matched then
    rsp.hit := false;
    for w: way_t do
      writer := false;
      clearer := false;
      for i: slot_t do
        if stage.older[i] & entry[i].busy & entry[i].kept then
          if entry[i].live_write & entry[i].way = w then
            writer := true;
          endif;
          if entry[i].live_clear & entry[i].way != w then
            clearer := true;
          endif;
        endif;
      endfor;
      if !writer & !clearer & stage.read[w].valid & stage.read[w].key = stage.key then
        assert !rsp.hit "GET hit in both ways";
        rsp.hit := true;
        rsp.version := stage.read[w].version;
        rsp.value := stage.read[w].value;
      endif;
    endfor;
  else
    rsp.hit := false;
  endif;

  for p: 0..RSP_DEPTH-2 do
    pipe[p] := pipe[p + 1];
  endfor;
  undefine pipe[RSP_DEPTH-1];
  pipe_count := pipe_count - 1;
  response[response_count] := rsp;
  response_count := response_count + 1;
  Urgent();
endrule;

-- Slice: a drained slot is freed once no request that read before its drain is left before S2

ruleset n: slot_t do
  rule "drained slot freed"
    entry[n].busy & entry[n].drained
    & forall p: 0..RSP_DEPTH-1 do
        p < pipe_count -> (pipe[p].op = GET & pipe[p].matched) | !pipe[p].older[n]
      end
  ==>
  begin
    FreeSlot(n);
    release := release + 1;
  endrule;
endruleset;

-- Every request answered and every entry drained

rule "finished"
  budget = 0 & Idle() & pipe_count = 0 & Pending() = 0
==>
begin
end;

-- Invariants

invariant "credits, SETs on their way, occupied slots and released credits add up to the depth"
  credits + Sent() + Occupied() + release = DEPTH;

invariant "credits plus occupied entries equal the depth when idle"
  Idle() -> credits + Occupied() = DEPTH;

invariant "every response credit is accounted for"
  rsp_credits + expect_count = RSP_DEPTH
  & expect_count = dispatch_count - Queued() + pipe_count + response_count;

invariant "every kept entry has a bubble owed"
  Pending() <= owed;

invariant "bubbles owed are on wb_urgent or queued"
  owed = urgent + Queued();

invariant "at most one live entry per way"
  forall w: way_t do
    forall i: slot_t do forall j: slot_t do
      (i != j & entry[i].busy & entry[i].kept & entry[j].busy & entry[j].kept
        & ((entry[i].live_write & entry[i].way = w) | (entry[i].live_clear & entry[i].way != w)))
      -> !((entry[j].live_write & entry[j].way = w) | (entry[j].live_clear & entry[j].way != w))
    end end
  end;

invariant "age order is a total order on occupied slots"
  forall i: slot_t do forall j: slot_t do
    (i != j & entry[i].busy & entry[j].busy) -> (older[i][j] != older[j][i])
  end end;

invariant "drains in age order"
  forall i: slot_t do forall j: slot_t do
    (i != j & entry[i].busy & entry[j].busy & entry[j].drained & older[i][j]) -> entry[i].drained
  end end;

invariant "key never valid in both ways of the logical state"
  !(logical[0].valid & logical[1].valid & logical[0].key = logical[1].key);

invariant "SRAM equals the logical state once every entry has drained"
  Pending() = 0 -> (SameWord(sram[0], logical[0]) & SameWord(sram[1], logical[1])
    & !(sram[0].valid & sram[1].valid & sram[0].key = sram[1].key));

invariant "top and slice agree once idle"
  Idle() -> (SameWord(reference[0], logical[0]) & SameWord(reference[1], logical[1]));

invariant "SRAM plus kept entries in age order equals the logical state"
  forall w: way_t do
    exists i: slot_t do
      entry[i].busy & entry[i].kept & !entry[i].drained
      & (entry[i].way = w | (entry[i].clear_other & entry[i].way != w))
      & (forall j: slot_t do
           (j != i & entry[j].busy & entry[j].kept & !entry[j].drained & older[i][j])
           -> !(entry[j].way = w | (entry[j].clear_other & entry[j].way != w))
         end)
      & (entry[i].way = w
           -> (logical[w].valid & logical[w].key = entry[i].key
               & logical[w].version = entry[i].version & logical[w].value = entry[i].value))
      & (entry[i].way != w -> !logical[w].valid)
    end
    |
    ((forall i: slot_t do
        (entry[i].busy & entry[i].kept & !entry[i].drained)
        -> !(entry[i].way = w | (entry[i].clear_other & entry[i].way != w))
      end)
     & SameWord(sram[w], logical[w]))
  end;
