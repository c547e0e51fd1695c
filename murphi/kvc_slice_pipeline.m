-- Slice pipeline S0..S3 with its write buffer, one Murphi rule per clock cycle
--
-- Reduced against the RTL:
--   One set of two ways, two keys, a 1-bit value and 2-bit versions. The
--   serial compare is scaled to 2 bits, so distance 1 is newer and distance 2
--   (half the range) and 3 are not. The length field moves with the version
--   and is left out.
--   Two write-buffer slots instead of eight, so a chain of three kept entries
--   on one way (an older entry superseded while a third waits) is left out.
--   With DEPTH 3 the run takes about seven minutes on four threads, past the
--   five-minute limit of the regular run.
--   Any free slot may be allocated, so every allocation policy is covered.
--   The top is cut to what the slice sees at S0: a request, an idle cycle or
--   a bubble. A credit returned on wb_release may be used by a SET at S0 in the
--   cycle after the release, far earlier than the real top allows, so slots
--   are reused as early as the slice can see. Response credits are not
--   modelled.
--   Responses are checked at the end of S2, where they are formed. S3 is the
--   way select only and holds no state the write buffer can disturb.
--   Statistics, promotion and the sketch are not modelled.

const
  DEPTH: 2;
  KEYS: 2;
  VERSIONS: 4;
  HALF: 2;
  VALUES: 2;
  BUBBLE_DELAY: 3;

type
  slot_t: scalarset(DEPTH);
  key_t: scalarset(KEYS);
  version_t: 0..VERSIONS-1;
  value_t: 0..VALUES-1;
  way_t: 0..1;
  op_t: enum { GET, SET };
  count_t: 0..DEPTH;
  release_t: 0..3;
  delay_t: 0..BUBBLE_DELAY;

  word_t: record
    valid: boolean;
    key: key_t;
    version: version_t;
    value: value_t;
  end;

  ways_t: array [way_t] of word_t;
  slots_t: array [slot_t] of boolean;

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
    valid: boolean;
    op: op_t;
    key: key_t;
    version: version_t;
    way: way_t;
    value: value_t;
    slot: slot_t;
    matched: boolean;
    older: slots_t;
    read: ways_t;
  end;

var
  sram: ways_t;
  logical: ways_t;
  entry: array [slot_t] of entry_t;
  older: array [slot_t] of slots_t;
  s1: stage_t;
  s2: stage_t;
  credits: count_t;
  release: release_t;
  arrive: array [delay_t] of boolean;
  missed: boolean;
  stuck: boolean;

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

procedure ClearStage(var stage: stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure FreeSlot(n: slot_t);
begin
  undefine entry[n];
  entry[n].busy := false;
  for i: slot_t do
    older[i][n] := false;
    older[n][i] := false;
  endfor;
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

function Requested(): 0..BUBBLE_DELAY+1;
var
  n: 0..BUBBLE_DELAY+1;
begin
  n := 0;
  for d: delay_t do
    if arrive[d] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- S2 view of the set: SRAM words read at S1 with the live older entries laid over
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

function Writer(stage: stage_t; w: way_t): boolean;
begin
  for i: slot_t do
    if stage.older[i] & entry[i].busy & entry[i].kept & entry[i].live_write & entry[i].way = w then
      return true;
    endif;
  endfor;
  return false;
end;

function Clearer(stage: stage_t; w: way_t): boolean;
begin
  for i: slot_t do
    if stage.older[i] & entry[i].busy & entry[i].kept & entry[i].live_clear & entry[i].way != w then
      return true;
    endif;
  endfor;
  return false;
end;

-- One clock cycle
--   present: a request is in the S0 register (else an idle cycle or a bubble)

procedure Cycle(present: boolean; op: op_t; var key: key_t; way: way_t; version: version_t; value: value_t;
                var n: slot_t);
var
  freed: slots_t;
  released: release_t;
  view: ways_t;
  held: array [way_t] of boolean;
  ref_held: array [way_t] of boolean;
  keep: boolean;
  ref_keep: boolean;
  decided: slot_t;
  hit: boolean;
  hit_way: way_t;
  ref_hit: boolean;
  ref_way: way_t;
  matched: boolean;
  free_edge: boolean;
  found: boolean;
  drain: slot_t;
  next_s1: stage_t;
  pending: count_t;
  outstanding: 0..BUBBLE_DELAY;
begin
  -- slots drained at the last edge are freed at the end of this cycle
  released := 0;
  for i: slot_t do
    freed[i] := entry[i].busy & entry[i].drained;
    if freed[i] then
      released := released + 1;
    endif;
  endfor;

  -- S0 pending-key match, on the flags registered at the start of the cycle
  matched := false;
  if present & op = GET then
    for i: slot_t do
      if entry[i].busy & !entry[i].drained & entry[i].key = key then
        matched := true;
      endif;
    endfor;
  endif;
  free_edge := !present | (op = GET & matched);

  -- Oldest kept entry not yet drained
  found := false;
  for i: slot_t do
    if entry[i].busy & entry[i].kept & !entry[i].drained then
      keep := true;
      for j: slot_t do
        if j != i & entry[j].busy & entry[j].kept & !entry[j].drained & older[j][i] then
          keep := false;
        endif;
      endfor;
      if keep then
        assert !found "two oldest entries";
        found := true;
        drain := i;
      endif;
    endif;
  endfor;

  -- S2 decision
  if s2.valid then
    if s2.op = SET | !s2.matched then
      view := View(s2);
    endif;
    for w: way_t do
      held[w] := (s2.op = SET | !s2.matched) & view[w].valid & view[w].key = s2.key;
      ref_held[w] := logical[w].valid & logical[w].key = s2.key;
    endfor;
    assert !(ref_held[0] & ref_held[1]) "key held in both ways";

    if s2.op = SET then
      decided := s2.slot;
      assert entry[decided].busy & !entry[decided].kept "SET decided without its entry";

      keep := true;
      ref_keep := true;
      for w: way_t do
        if held[w] then
          keep := Newer(s2.version, view[w].version);
        endif;
        if ref_held[w] then
          ref_keep := Newer(s2.version, logical[w].version);
        endif;
      endfor;
      assert keep = ref_keep "SET keep decision differs from the logical state";
      for w: way_t do
        if held[w] & ref_held[w] then
          assert view[w].version = logical[w].version "SET response version differs";
        endif;
      endfor;

      if keep then
        -- older entries give up what this entry overwrites
        for i: slot_t do
          if i != decided & entry[i].busy & entry[i].kept & older[i][decided] then
            if entry[i].way = s2.way | (held[1 - s2.way] & entry[i].way = 1 - s2.way) then
              entry[i].live_write := false;
            endif;
            if entry[i].clear_other & (1 - entry[i].way = s2.way | (held[1 - s2.way] & 1 - entry[i].way = 1 - s2.way)) then
              entry[i].live_clear := false;
            endif;
          endif;
        endfor;
        entry[decided].kept := true;
        entry[decided].clear_other := held[1 - s2.way];
        entry[decided].live_write := true;
        entry[decided].live_clear := held[1 - s2.way];

        Fill(logical[s2.way], s2.key, s2.version, s2.value);
        if ref_held[1 - s2.way] then
          Invalidate(logical[1 - s2.way]);
        endif;
      else
        freed[decided] := true;
        released := released + 1;
      endif;

    else
      ref_hit := ref_held[0] | ref_held[1];
      ref_way := ref_held[1] ? 1 : 0;
      if s2.matched then
        -- miss on a pending key: allowed whatever the logical state
      else
        hit := false;
        for w: way_t do
          if !Writer(s2, w) & !Clearer(s2, w) & s2.read[w].valid & s2.read[w].key = s2.key then
            hit := true;
            hit_way := w;
          endif;
        endfor;
        assert hit = ref_hit "GET hit differs from the logical state";
        if hit then
          assert hit_way = ref_way "GET hit in the wrong way";
          assert s2.read[hit_way].version = logical[ref_way].version "GET returned a stale version";
          assert s2.read[hit_way].value = logical[ref_way].value "GET returned a stale value";
        endif;
      endif;
    endif;
  endif;

  -- Drain in a free SRAM edge
  if free_edge & found then
    assert !(s2.valid & s2.op = SET & s2.slot = drain) "entry drains in its own decision cycle";
    for j: slot_t do
      if j != drain & entry[j].busy & !entry[j].kept & older[j][drain] then
        error "drain passes an older undecided entry";
      endif;
    endfor;
    Fill(sram[entry[drain].way], entry[drain].key, entry[drain].version, entry[drain].value);
    if entry[drain].clear_other then
      Invalidate(sram[1 - entry[drain].way]);
    endif;
    entry[drain].drained := true;
  endif;

  -- S0: allocate, snapshot the occupied slots, read the SRAM
  ClearStage(next_s1);
  if present then
    next_s1.valid := true;
    next_s1.op := op;
    next_s1.key := key;
    if op = SET then
      if entry[n].busy then
        error "SET reached S0 with no free write-buffer slot";
      endif;
      for i: slot_t do
        older[i][n] := entry[i].busy & !freed[i];
        older[n][i] := false;
        next_s1.older[i] := entry[i].busy & !freed[i];
      endfor;
      entry[n].busy := true;
      entry[n].kept := false;
      entry[n].drained := false;
      entry[n].key := key;
      entry[n].version := version;
      entry[n].way := way;
      entry[n].value := value;
      next_s1.version := version;
      next_s1.way := way;
      next_s1.value := value;
      next_s1.slot := n;
      next_s1.read := sram;
    else
      next_s1.matched := matched;
      if !matched then
        for i: slot_t do
          next_s1.older[i] := entry[i].busy & !freed[i];
        endfor;
        next_s1.read := sram;
      endif;
    endif;
  endif;

  -- S1 to S2, dropping freed slots from the snapshot
  s2 := s1;
  if s2.valid & !(s2.op = GET & s2.matched) then
    for i: slot_t do
      if freed[i] then
        s2.older[i] := false;
      endif;
    endfor;
  endif;
  s1 := next_s1;

  for i: slot_t do
    if freed[i] then
      FreeSlot(i);
    endif;
  endfor;

  -- wb_urgent: one bubble for every kept entry not yet covered
  pending := Pending();
  outstanding := 0;
  for d: delay_t do
    if d > 0 & arrive[d] then
      outstanding := outstanding + 1;
    endif;
  endfor;
  for d: delay_t do
    if d < BUBBLE_DELAY then
      arrive[d] := arrive[d + 1];
    endif;
  endfor;
  -- Bubbles are asked for only once the oldest kept entry has met two busy edges in a row,
  -- so light traffic drains in its own free edges without costing a bubble.
  stuck := found & !free_edge & missed;
  missed := found & !free_edge;
  arrive[BUBBLE_DELAY] := stuck & pending > outstanding;

  -- Credits at the top
  if present & op = SET then
    assert credits > 0 "SET dispatched without a credit";
    credits := credits - 1;
  endif;
  if credits + release > DEPTH then
    error "wb_release returns more credits than the depth";
  endif;
  credits := credits + release;
  release := released;
end;

-- Start: SRAM after the post-reset clear

startstate "reset"
  for w: way_t do
    Invalidate(sram[w]);
    Invalidate(logical[w]);
  endfor;
  for i: slot_t do
    undefine entry[i];
    entry[i].busy := false;
    for j: slot_t do
      older[i][j] := false;
    endfor;
  endfor;
  ClearStage(s1);
  ClearStage(s2);
  credits := DEPTH;
  release := 0;
  for d: delay_t do
    arrive[d] := false;
  endfor;
  missed := false;
  stuck := false;
endstartstate;

-- Stimulus at S0, one rule per cycle

rule "idle or bubble"
  true
==>
var
  key: key_t;
  slot: slot_t;
begin
  undefine key;
  undefine slot;
  Cycle(false, GET, key, 0, 0, 0, slot);
endrule;

ruleset k: key_t do
  rule "GET"
    !arrive[0]
  ==>
  var
    key: key_t;
    slot: slot_t;
  begin
    key := k;
    undefine slot;
    Cycle(true, GET, key, 0, 0, 0, slot);
  endrule;
endruleset;

ruleset k: key_t; w: way_t; v: version_t; d: value_t; n: slot_t do
  rule "SET"
    !arrive[0] & credits > 0 & !entry[n].busy
  ==>
  var
    key: key_t;
    slot: slot_t;
  begin
    key := k;
    slot := n;
    Cycle(true, SET, key, w, v, d, slot);
  endrule;
endruleset;

-- Invariants

invariant "credits, occupied slots and wb_release add up to the depth"
  credits + Occupied() + release = DEPTH;

invariant "credits plus occupied slots equal the depth when idle"
  (!s1.valid & !s2.valid & release = 0) -> credits + Occupied() = DEPTH;

invariant "wb_release never exceeds two"
  release <= 2;

-- One bubble is asked for a cycle, so an entry kept in the same cycle may still wait for its own.
invariant "once an entry is stuck, every kept entry but the newest has a bubble on its way"
  stuck -> Pending() <= Requested() + 1;

invariant "at most one drained entry owns the drain window"
  forall i: slot_t do forall j: slot_t do
    (i != j & entry[i].busy & entry[i].drained) -> !(entry[j].busy & entry[j].drained)
  end end;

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

invariant "decisions in age order"
  forall i: slot_t do forall j: slot_t do
    (i != j & entry[i].busy & entry[j].busy & entry[j].kept & older[i][j]) -> entry[i].kept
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

invariant "SRAM plus kept entries in age order equals the logical state"
  forall w: way_t do
    exists i: slot_t do
      -- youngest kept undrained entry touching way w decides it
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
