-- ---------------------------------------------------------------------------
-- line_protocol.m    Dispatch, slice line, appender and merge messages
-- ---------------------------------------------------------------------------

-- ===========================================================================
-- Sizes and design rules
-- ===========================================================================

const
  KEYS              : 2;
  WAYS              : 1;
  DELTAS            : 4;
  MERGES            : 2;
  FLUSHES           : 1;
  HOST_BEATS        : 2;
  QUEUE             : 2;
  LINES_OUT         : 2;
  STAGING           : 1;
  RECORDS           : DELTAS;

  -- Each rule below set to false gives a counterexample.
  FLUSH_AFTER_HOSTS : true;
  CHAIN_FORWARD     : true;
  MERGE_FORWARD     : true;

type
  Key     : 0..KEYS-1;
  Way     : 0..WAYS-1;
  Delta   : 0..DELTAS-1;
  Count   : 0..DELTAS;
  Number  : 0..RECORDS;
  Data    : array [Delta] of boolean;
  Kind    : enum { DELTA, FLUSH };
  OutKind : enum { VICTIM, FLUSHED, MERGE_HIT, MERGE_MISS };
  Merge   : enum { IDLE, LOOKUP, RESPONDED };

  Command : record
    kind  : Kind;
    key   : Key;
    delta : Delta;
    way   : Way;
  end;

  HostBeat : record
    key   : Key;
    delta : Delta;
  end;

  OutLine : record
    kind : OutKind;
    key  : Key;
    data : Data;
  end;

var
  -- pairing and dispatch
  host          : array [0..HOST_BEATS-1] of HostBeat;
  hostCount     : 0..HOST_BEATS;
  credits       : 0..QUEUE;

  -- slice
  queue         : array [0..QUEUE-1] of Command;
  queueCount    : 0..QUEUE;
  creditPulses  : 0..QUEUE;
  slotValid     : boolean;
  slotKey       : Key;
  valid         : array [Way] of boolean;
  lineKey       : array [Way] of Key;
  lineData      : array [Way] of Data;
  plru          : Way;
  outQueue      : array [0..LINES_OUT-1] of OutLine;
  outCount      : 0..LINES_OUT;

  -- log appender and index
  nextRecord    : Number;
  staged        : 0..STAGING;
  indexRecord   : Number;
  pending       : array [0..1] of Number;
  pendingCount  : 0..2;

  -- merge unit
  merge         : Merge;
  mergeKey      : Key;
  oldQ          : boolean;
  newPWaiting   : boolean;

  -- flush sequencer
  flushRunning  : boolean;
  flushWay      : 0..WAYS;

  -- environment and reference
  nextDelta     : Count;
  mergesUsed    : 0..MERGES;
  flushesUsed   : 0..FLUSHES;
  keyOf         : array [Delta] of Key;
  passedC1      : array [Delta] of boolean;
  recordOf      : array [Delta] of Number;
  merged        : array [Delta] of boolean;
  covers        : Data;

-- ===========================================================================
-- Functions
-- ===========================================================================

procedure SetEmpty(var d : Data);
begin
  for i : Delta do d[i] := false; end;
end;

function Places(d : Delta) : 0..8;
var n : 0..8;
begin
  n := 0;
  for i := 0 to HOST_BEATS - 1 do
    if i < hostCount then if host[i].delta = d then n := n + 1; end; end;
  end;
  for i := 0 to QUEUE - 1 do
    if i < queueCount then
      if queue[i].kind = DELTA then if queue[i].delta = d then n := n + 1; end; end;
    end;
  end;
  for w : Way do
    if valid[w] then if lineData[w][d] then n := n + 1; end; end;
  end;
  for i := 0 to LINES_OUT - 1 do
    if i < outCount then if outQueue[i].data[d] then n := n + 1; end; end;
  end;
  if recordOf[d] != 0 then n := n + 1; end;
  if merged[d] then n := n + 1; end;
  return n;
end;

-- the queue head needs a line-out entry (a victim or a flushed line)
function HeadEmits() : boolean;
var hit : boolean;
begin
  if slotValid | queueCount = 0 then return false; end;
  if queue[0].kind = FLUSH then return valid[queue[0].way]; end;
  hit := false;
  for w : Way do
    if valid[w] then if lineKey[w] = queue[0].key then hit := true; end; end;
  end;
  return !hit & forall w : Way do valid[w] end;
end;

function SliceIdle() : boolean;
begin
  return queueCount = 0 & !slotValid & outCount = 0 & creditPulses = 0;
end;

function Quiet() : boolean;
begin
  return SliceIdle() & hostCount = 0 & staged = 0 & pendingCount = 0 &
         merge = IDLE & !flushRunning & credits = QUEUE;
end;

procedure PushLine(kind : OutKind; key : Key; data : Data);
begin
  if outCount = LINES_OUT then error "line-out queue overflow"; end;
  outQueue[outCount].kind := kind;
  outQueue[outCount].key := key;
  outQueue[outCount].data := data;
  outCount := outCount + 1;
end;

-- ===========================================================================
-- Log appender: number a line, chain it and update the index
-- ===========================================================================

procedure Append(line : OutLine);
var previous : Number;
begin
  if staged = STAGING then error "appender took a line without staging room"; end;
  if nextRecord = RECORDS then error "record bound of the model reached"; end;
  nextRecord := nextRecord + 1;
  previous := indexRecord;
  if CHAIN_FORWARD & pendingCount > 0 then previous := pending[pendingCount - 1]; end;
  assert previous = nextRecord - 1 "record names a wrong previous record";
  for d : Delta do
    if line.data[d] then recordOf[d] := nextRecord; end;
  end;
  if pendingCount = 2 then error "index write queue overflow"; end;
  pending[pendingCount] := nextRecord;
  pendingCount := pendingCount + 1;
  staged := staged + 1;
end;

-- ===========================================================================
-- Merge unit: response from the slice
-- ===========================================================================

procedure Respond(line : OutLine);
var newest : Number;
begin
  if merge != LOOKUP then error "merge response while no lookup is open"; end;
  assert line.key = mergeKey "merge response for another key";
  newest := indexRecord;
  if MERGE_FORWARD & pendingCount > 0 then newest := pending[pendingCount - 1]; end;
  for d : Delta do
    assert !line.data[d] | covers[d] "merge response holds a later delta";
    assert !covers[d] | line.data[d] | merged[d] | (recordOf[d] != 0 & recordOf[d] <= newest)
      "earlier delta neither in the response nor in a reported record";
    if line.data[d] then merged[d] := true; end;
  end;
  undefine covers;
  merge := RESPONDED;
  newPWaiting := true;
end;

-- ===========================================================================
-- Start state
-- ===========================================================================

startstate
begin
  undefine host;
  hostCount := 0;
  credits := QUEUE;
  undefine queue;
  queueCount := 0;
  creditPulses := 0;
  slotValid := false;
  undefine slotKey;
  for w : Way do valid[w] := false; end;
  undefine lineKey;
  undefine lineData;
  plru := 0;
  undefine outQueue;
  outCount := 0;
  nextRecord := 0;
  staged := 0;
  indexRecord := 0;
  undefine pending;
  pendingCount := 0;
  merge := IDLE;
  undefine mergeKey;
  oldQ := false;
  newPWaiting := false;
  flushRunning := false;
  flushWay := 0;
  nextDelta := 0;
  mergesUsed := 0;
  flushesUsed := 0;
  undefine keyOf;
  for d : Delta do
    passedC1[d] := false;
    recordOf[d] := 0;
    merged[d] := false;
  end;
  undefine covers;
end;

-- ===========================================================================
-- Host port and pairing
-- ===========================================================================

ruleset key : Key do
  rule "host beat"
    nextDelta < DELTAS & hostCount < HOST_BEATS & !flushRunning
  ==>
  begin
    host[hostCount].key := key;
    host[hostCount].delta := nextDelta;
    hostCount := hostCount + 1;
    keyOf[nextDelta] := key;
    nextDelta := nextDelta + 1;
  end;
end;

-- old data pairs with the head host beat and the delta is dispatched
rule "old data"
  hostCount > 0 & credits > 0
==>
var command : Command;
begin
  undefine command;
  command.kind := DELTA;
  command.key := host[0].key;
  command.delta := host[0].delta;
  for i := 0 to HOST_BEATS - 2 do host[i] := host[i + 1]; end;
  undefine host[HOST_BEATS - 1];
  hostCount := hostCount - 1;
  credits := credits - 1;
  if queueCount = QUEUE then error "delta without a queue entry"; end;
  queue[queueCount] := command;
  queueCount := queueCount + 1;
end;

rule "credit"
  creditPulses > 0
==>
begin
  creditPulses := creditPulses - 1;
  if credits = QUEUE then error "credit beyond the queue size"; end;
  credits := credits + 1;
end;

-- ===========================================================================
-- Read-return parity beats and the merge unit
-- ===========================================================================

ruleset key : Key do
  rule "old P"
    merge = IDLE & mergesUsed < MERGES
  ==>
  begin
    mergesUsed := mergesUsed + 1;
    merge := LOOKUP;
    mergeKey := key;
    if slotValid then error "lookup slot busy"; end;
    slotValid := true;
    slotKey := key;
  end;
end;

rule "old Q"
  merge != IDLE & !oldQ
==>
begin
  oldQ := true;
end;

-- ===========================================================================
-- Flush sequencer
-- ===========================================================================

rule "flush start"
  !flushRunning & flushesUsed < FLUSHES
==>
begin
  flushesUsed := flushesUsed + 1;
  flushRunning := true;
  flushWay := 0;
end;

-- Flush commands wait until every host beat has paired, because a delta
-- behind the flush command of its way would leave a valid line.
rule "flush command"
  flushRunning & flushWay < WAYS & credits > 0 & (hostCount = 0 | !FLUSH_AFTER_HOSTS)
==>
begin
  if queueCount = QUEUE then error "flush without a queue entry"; end;
  undefine queue[queueCount];
  queue[queueCount].kind := FLUSH;
  queue[queueCount].way := flushWay;
  queueCount := queueCount + 1;
  credits := credits - 1;
  flushWay := flushWay + 1;
end;

rule "flush done"
  flushRunning & flushWay = WAYS & SliceIdle()
==>
begin
  for w : Way do
    assert !valid[w] "line still valid after the flush";
  end;
  flushRunning := false;
  flushWay := 0;
end;

-- ===========================================================================
-- Slice: one command passes C1, lookups ahead of the queue
-- ===========================================================================

-- one line-out entry is kept for the lookup
rule "slice command"
  slotValid | (queueCount > 0 & (!HeadEmits() | outCount < LINES_OUT - 1))
==>
var
  command : Command;
  lookup  : boolean;
  key     : Key;
  hit     : boolean;
  way     : Way;
  emits   : boolean;
  data    : Data;
begin
  lookup := slotValid;
  if lookup then
    key := slotKey;
  else
    command := queue[0];
    if command.kind = DELTA then key := command.key; end;
  end;

  hit := false;
  if lookup | command.kind = DELTA then
    for w : Way do
      if !hit & valid[w] then
        if lineKey[w] = key then hit := true; way := w; end;
      end;
    end;
  end;

  if lookup then
    emits := true;
  elsif command.kind = FLUSH then
    way := command.way;
    emits := valid[way];
  elsif hit then
    emits := false;
  else
    way := plru;
    for w := WAYS - 1 to 0 by -1 do
      if !valid[w] then way := w; end;
    end;
    emits := valid[way];
  end;

  if lookup then
    for d : Delta do
      covers[d] := passedC1[d] & keyOf[d] = key;
    end;
    if hit then
      PushLine(MERGE_HIT, key, lineData[way]);
      valid[way] := false;
      undefine lineKey[way];
      undefine lineData[way];
    else
      SetEmpty(data);
      PushLine(MERGE_MISS, key, data);
    end;
    slotValid := false;
    undefine slotKey;
  else
    if command.kind = FLUSH then
      if emits then
        PushLine(FLUSHED, lineKey[way], lineData[way]);
        valid[way] := false;
        undefine lineKey[way];
        undefine lineData[way];
      end;
    else
      if !hit then
        if emits then PushLine(VICTIM, lineKey[way], lineData[way]); end;
        valid[way] := true;
        lineKey[way] := key;
        SetEmpty(lineData[way]);
      end;
      lineData[way][command.delta] := true;
      passedC1[command.delta] := true;
      if WAYS = 2 then plru := 1 - way; end;
    end;
    for i := 0 to QUEUE - 2 do queue[i] := queue[i + 1]; end;
    undefine queue[QUEUE - 1];
    queueCount := queueCount - 1;
    creditPulses := creditPulses + 1;
  end;
end;

-- ===========================================================================
-- Top: line-out grant, index write and write port
-- ===========================================================================

-- A grant needs staging room and a free index write, because the kind of the
-- line is not known before it arrives.
rule "line-out grant"
  outCount > 0 & staged < STAGING & pendingCount < 2
==>
var line : OutLine;
begin
  line := outQueue[0];
  for i := 0 to LINES_OUT - 2 do outQueue[i] := outQueue[i + 1]; end;
  undefine outQueue[LINES_OUT - 1];
  outCount := outCount - 1;
  for d : Delta do
    assert !line.data[d] | keyOf[d] = line.key "delta under another key";
  end;
  switch line.kind
  case VICTIM, FLUSHED:
    Append(line);
  case MERGE_HIT, MERGE_MISS:
    Respond(line);
  end;
end;

rule "index write"
  pendingCount > 0
==>
begin
  indexRecord := pending[0];
  if pendingCount = 2 then pending[0] := pending[1]; else undefine pending[0]; end;
  undefine pending[1];
  pendingCount := pendingCount - 1;
end;

-- new parity goes ahead of records, and new Q waits for old Q
rule "write port"
  newPWaiting | (merge = RESPONDED & oldQ) | staged > 0
==>
begin
  if newPWaiting then
    newPWaiting := false;
  elsif merge = RESPONDED & oldQ then
    merge := IDLE;
    undefine mergeKey;
    oldQ := false;
  else
    staged := staged - 1;
  end;
end;

rule "quiet"
  Quiet() & nextDelta = DELTAS & mergesUsed = MERGES & flushesUsed = FLUSHES
==>
begin
end;

-- ===========================================================================
-- Properties
-- ===========================================================================

invariant "one line per key"
  forall v : Way do forall w : Way do
    (v != w & valid[v] & valid[w]) -> lineKey[v] != lineKey[w]
  end end;

invariant "every delta in exactly one place"
  forall d : Delta do d >= nextDelta | Places(d) = 1 end;

invariant "line holds deltas of its own key"
  forall w : Way do forall d : Delta do
    (valid[w] & d < nextDelta) -> (!lineData[w][d] | keyOf[d] = lineKey[w])
  end end;

liveness "traffic drains"
  Quiet();
