-- ---------------------------------------------------------------------------
-- slice_pipeline.m    Slice pipeline C0 to C6, cycle by cycle
-- ---------------------------------------------------------------------------

-- ===========================================================================
-- Sizes and design rules
-- ===========================================================================

const
  KEYS          : 2;
  WAYS          : 1;
  DELTAS        : 4;
  LOOKUPS       : 2;
  FLUSHES       : 1;
  QUEUE         : 2;
  LINES_OUT     : 2;

  -- Each rule below set to its other value gives a counterexample.
  TAG_FORWARD   : true;
  TAG_REREAD    : true;
  FOLD_BYPASS   : 4;
  VICTIM_BYPASS : true;
  ALLOCATE_ZERO : true;
  LOOKUP_AT_C1  : true;
  RESERVE_AT_C1 : true;

type
  Key   : 0..KEYS-1;
  Way   : 0..WAYS-1;
  Delta : 0..DELTAS-1;
  Count : 0..DELTAS;
  Data  : array [Delta] of boolean;
  Kind  : enum { DELTA, LOOKUP, FLUSH };
  Stage : 1..6;

  Command : record
    kind  : Kind;
    key   : Key;
    way   : Way;
    delta : Delta;
  end;

  Entry : record
    valid      : boolean;
    cmd        : Command;
    tags       : array [Way] of Key;
    way        : Way;
    allocate   : boolean;
    hit        : boolean;
    emit       : boolean;
    outKey     : Key;
    readData   : Data;
    line       : Data;
    out        : Data;
    expectLine : Data;
    expectOut  : Data;
  end;

  Write : record
    valid : boolean;
    way   : Way;
    data  : Data;
  end;

  OutLine : record
    key    : Key;
    lookup : boolean;
    data   : Data;
  end;

var
  -- command queue and lookup slot (C0)
  queue       : array [0..QUEUE-1] of Command;
  queueCount  : 0..QUEUE;
  slotValid   : boolean;
  slotKey     : Key;

  -- stages C1 to C6
  stage       : array [Stage] of Entry;

  -- tag flops and macros
  valid       : array [Way] of boolean;
  plru        : Way;
  tagMemory   : array [Way] of Key;
  lineMemory  : array [Way] of Data;
  written     : array [1..3] of Write;

  -- line-out queue
  outQueue    : array [0..LINES_OUT-1] of OutLine;
  outCount    : 0..LINES_OUT;

  -- environment and reference
  nextDelta   : Count;
  lookupsUsed : 0..LOOKUPS;
  flushesUsed : 0..FLUSHES;
  lookupOpen  : boolean;
  keyOf       : array [Delta] of Key;
  emitted     : Data;
  refValid    : array [Way] of boolean;
  refKey      : array [Way] of Key;
  refData     : array [Way] of Data;

-- ===========================================================================
-- Data functions
-- ===========================================================================

procedure SetEmpty(var d : Data);
begin
  for i : Delta do d[i] := false; end;
end;

procedure AddDelta(var d : Data; id : Delta);
begin
  d[id] := !d[id];
end;

-- ===========================================================================
-- Pipeline functions
-- ===========================================================================

procedure ClearEntry(var e : Entry);
begin
  undefine e;
  e.valid := false;
end;

-- A slot granted in this cycle is free for C1 in the same cycle.
function SlotsUsed(grant : boolean) : 0..6 + LINES_OUT;
var n : 0..6 + LINES_OUT;
begin
  n := outCount;
  if RESERVE_AT_C1 then
    for s := 2 to 6 do
      if stage[s].valid & stage[s].emit then n := n + 1; end;
    end;
  end;
  if grant then n := n - 1; end;
  return n;
end;

-- newest fold to a line address that the macro does not show yet
procedure Bypass(var d : Data; way : Way; read : Data; depth : 0..4);
var found : boolean;
begin
  d := read;
  found := false;
  for i := 2 to 4 do
    if !found & i <= depth & written[i - 1].valid & written[i - 1].way = way then
      d := written[i - 1].data;
      found := true;
    end;
  end;
  if depth >= 1 & stage[6].valid & stage[6].cmd.kind = DELTA & stage[6].way = way then
    d := stage[6].line;
  end;
end;

-- emitted, or in a valid line of its own key
function Places(d : Delta) : 0..WAYS + 1;
var n : 0..WAYS + 1;
begin
  n := 0;
  if emitted[d] then n := n + 1; end;
  for w : Way do
    if valid[w] & lineMemory[w][d] then
      if tagMemory[w] != keyOf[d] then return WAYS + 1; end;
      n := n + 1;
    end;
  end;
  return n;
end;

function Quiet() : boolean;
begin
  return queueCount = 0 & !slotValid & outCount = 0 &
         forall s : Stage do !stage[s].valid end;
end;

-- ===========================================================================
-- One clock cycle
-- ===========================================================================

procedure Cycle(hasInput : boolean; input : Command; grant : boolean);
var
  c1     : Entry;
  seen   : array [Way] of Key;
  hit    : boolean;
  hitWay : Way;
  stall  : boolean;
  fold   : Entry;
  base   : Data;
  read   : Data;
  head   : OutLine;
begin
  -- C5 fold
  fold := stage[5];
  if fold.valid then
    Bypass(base, fold.way, fold.readData, FOLD_BYPASS);
    SetEmpty(fold.line);
    SetEmpty(fold.out);
    switch fold.cmd.kind
    case DELTA:
      if !(fold.allocate & ALLOCATE_ZERO) then fold.line := base; end;
      AddDelta(fold.line, fold.cmd.delta);
      if fold.emit then
        if VICTIM_BYPASS then fold.out := base; else fold.out := fold.readData; end;
      end;
    case LOOKUP:
      if fold.hit then fold.out := base; end;
    case FLUSH:
      if fold.emit then fold.out := base; end;
    end;
    undefine fold.readData;
  end;

  -- C2 data read, before the C6 write of this edge
  if stage[2].valid then
    read := lineMemory[stage[2].way];
  end;

  -- C1 tag compare and allocation
  c1 := stage[1];
  stall := false;
  if c1.valid then
    for w : Way do seen[w] := c1.tags[w]; end;

    -- The tag macro is written from C2 and returns old data for a read at
    -- the same edge, so C1 does not see the allocations in C2 and C3.
    if TAG_FORWARD then
      for s := 3 to 2 by -1 do
        if stage[s].valid & stage[s].cmd.kind = DELTA & stage[s].allocate then
          seen[stage[s].way] := stage[s].cmd.key;
        end;
      end;
    end;
    for w : Way do
      assert valid[w] = refValid[w] "C1 sees a line that the merge order has removed";
      assert !valid[w] | seen[w] = refKey[w] "C1 compared a stale tag";
    end;
    hit := false;
    for w : Way do
      if c1.cmd.kind != FLUSH & !hit & valid[w] & seen[w] = c1.cmd.key then
        hit := true;
        hitWay := w;
      end;
    end;

    c1.allocate := false;
    c1.hit := hit;
    c1.emit := false;
    switch c1.cmd.kind
    case DELTA:
      if hit then
        c1.way := hitWay;
      else
        c1.allocate := true;
        c1.way := plru;
        for w := WAYS - 1 to 0 by -1 do
          if !valid[w] then c1.way := w; end;
        end;
        c1.emit := valid[c1.way];
      end;
    case LOOKUP:
      c1.emit := true;
      if hit then c1.way := hitWay; else c1.way := 0; end;
    case FLUSH:
      c1.way := c1.cmd.way;
      c1.emit := valid[c1.way];
    end;
    if c1.cmd.kind = LOOKUP then
      c1.outKey := c1.cmd.key;
    elsif c1.emit then
      c1.outKey := seen[c1.way];
    end;

    -- line-out slot, one kept for lookups
    if c1.emit then
      if c1.cmd.kind = LOOKUP then
        stall := SlotsUsed(grant) >= LINES_OUT;
        assert !stall "lookup stalled at C1";
      else
        stall := SlotsUsed(grant) >= LINES_OUT - 1;
      end;
    end;

    if !stall then
      SetEmpty(c1.expectOut);
      SetEmpty(c1.expectLine);
      switch c1.cmd.kind
      case DELTA:
        if c1.allocate then
          if c1.emit then c1.expectOut := refData[c1.way]; end;
          SetEmpty(refData[c1.way]);
          refKey[c1.way] := c1.cmd.key;
          refValid[c1.way] := true;
          valid[c1.way] := true;
        end;
        AddDelta(refData[c1.way], c1.cmd.delta);
        c1.expectLine := refData[c1.way];
        if WAYS = 2 then plru := 1 - c1.way; end;
      case LOOKUP:
        if hit then
          c1.expectOut := refData[c1.way];
          refValid[c1.way] := false;
          undefine refKey[c1.way];
          undefine refData[c1.way];
          if LOOKUP_AT_C1 then valid[c1.way] := false; end;
        end;
      case FLUSH:
        if c1.emit then
          c1.expectOut := refData[c1.way];
          refValid[c1.way] := false;
          undefine refKey[c1.way];
          undefine refData[c1.way];
          valid[c1.way] := false;
        end;
      end;
      undefine c1.tags;
      if !c1.emit then undefine c1.outKey; undefine c1.expectOut; end;
      if c1.cmd.kind != DELTA then undefine c1.expectLine; end;
    end;
  end;

  -- ---- clock edge ----

  -- line-out grant
  if grant then
    head := outQueue[0];
    for i := 0 to LINES_OUT - 2 do outQueue[i] := outQueue[i + 1]; end;
    undefine outQueue[LINES_OUT - 1];
    outCount := outCount - 1;
    for d : Delta do
      if head.data[d] then
        assert !emitted[d] "delta emitted twice";
        assert keyOf[d] = head.key "delta emitted with another key";
        emitted[d] := true;
      end;
    end;
    if head.lookup then lookupOpen := false; end;
  end;

  -- C6 write and line-out push
  written[3] := written[2];
  written[2] := written[1];
  undefine written[1];
  written[1].valid := false;
  if stage[6].valid then
    if stage[6].cmd.kind = DELTA then
      assert stage[6].line = stage[6].expectLine "fold lost or duplicated a delta";
      lineMemory[stage[6].way] := stage[6].line;
      written[1].valid := true;
      written[1].way := stage[6].way;
      written[1].data := stage[6].line;
    end;
    if stage[6].cmd.kind = LOOKUP & stage[6].hit & !LOOKUP_AT_C1 then
      valid[stage[6].way] := false;
    end;
    if stage[6].emit then
      assert stage[6].out = stage[6].expectOut "line out differs from the merge order";
      assert outCount < LINES_OUT "line-out queue overflow";
      outQueue[outCount].key := stage[6].outKey;
      outQueue[outCount].lookup := stage[6].cmd.kind = LOOKUP;
      outQueue[outCount].data := stage[6].out;
      outCount := outCount + 1;
    end;
  end;
  if !written[1].valid then undefine written[1]; written[1].valid := false; end;

  -- stage shift
  stage[6] := fold;
  stage[5] := stage[4];
  stage[4] := stage[3];
  stage[3] := stage[2];
  if stage[3].valid then stage[3].readData := read; end;

  -- C1 entry and tag read, a stalled command reads its own set again
  if stall then
    ClearEntry(stage[2]);
    if TAG_REREAD then
      for w : Way do stage[1].tags[w] := tagMemory[w]; end;
    end;
  else
    stage[2] := c1;
    ClearEntry(stage[1]);
    if slotValid then
      stage[1].valid := true;
      stage[1].cmd.kind := LOOKUP;
      stage[1].cmd.key := slotKey;
      slotValid := false;
      undefine slotKey;
    elsif queueCount > 0 then
      stage[1].valid := true;
      stage[1].cmd := queue[0];
      for i := 0 to QUEUE - 2 do queue[i] := queue[i + 1]; end;
      undefine queue[QUEUE - 1];
      queueCount := queueCount - 1;
    end;
    if stage[1].valid then
      for w : Way do stage[1].tags[w] := tagMemory[w]; end;
    end;
  end;

  -- tag write from C2, after the tag read of this edge
  if stage[3].valid & stage[3].cmd.kind = DELTA & stage[3].allocate then
    tagMemory[stage[3].way] := stage[3].cmd.key;
  end;

  -- new command at the pin edge
  if hasInput then
    if input.kind = LOOKUP then
      assert !slotValid "lookup slot busy";
      slotValid := true;
      slotKey := input.key;
    else
      assert queueCount < QUEUE "command queue overflow";
      queue[queueCount] := input;
      queueCount := queueCount + 1;
    end;
  end;
end;

-- ===========================================================================
-- Start state
-- ===========================================================================

startstate
begin
  undefine queue;
  queueCount := 0;
  slotValid := false;
  undefine slotKey;
  for s : Stage do ClearEntry(stage[s]); end;
  for w : Way do
    valid[w] := false;
    refValid[w] := false;
    tagMemory[w] := 0;
    SetEmpty(lineMemory[w]);
  end;
  undefine refKey;
  undefine refData;
  plru := 0;
  for i := 1 to 3 do undefine written[i]; written[i].valid := false; end;
  undefine outQueue;
  outCount := 0;
  nextDelta := 0;
  lookupsUsed := 0;
  flushesUsed := 0;
  lookupOpen := false;
  undefine keyOf;
  SetEmpty(emitted);
end;

-- ===========================================================================
-- Rules: one rule firing is one clock cycle
-- ===========================================================================

ruleset grant : boolean do

  rule "idle"
    !grant | outCount > 0
  ==>
  var none : Command;
  begin
    undefine none;
    Cycle(false, none, grant);
  end;

  ruleset key : Key do
    rule "delta"
      (!grant | outCount > 0) & nextDelta < DELTAS & queueCount < QUEUE
    ==>
    var command : Command;
    begin
      undefine command;
      command.kind := DELTA;
      command.key := key;
      command.delta := nextDelta;
      keyOf[nextDelta] := key;
      nextDelta := nextDelta + 1;
      Cycle(true, command, grant);
    end;

    rule "lookup"
      (!grant | outCount > 0) & lookupsUsed < LOOKUPS & !lookupOpen
    ==>
    var command : Command;
    begin
      undefine command;
      command.kind := LOOKUP;
      command.key := key;
      lookupsUsed := lookupsUsed + 1;
      lookupOpen := true;
      Cycle(true, command, grant);
    end;
  end;

  ruleset way : Way do
    rule "flush"
      (!grant | outCount > 0) & flushesUsed < FLUSHES & queueCount < QUEUE
    ==>
    var command : Command;
    begin
      undefine command;
      command.kind := FLUSH;
      command.way := way;
      flushesUsed := flushesUsed + 1;
      Cycle(true, command, grant);
    end;
  end;

end;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "one line per key"
  forall v : Way do forall w : Way do
    (v != w & refValid[v] & refValid[w]) -> refKey[v] != refKey[w]
  end end;

invariant "every delta in exactly one place when quiet"
  Quiet() -> forall d : Delta do d >= nextDelta | Places(d) = 1 end;

liveness "pipeline drains"
  Quiet();
