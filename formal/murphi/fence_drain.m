const
  LANES: 2;
  SLICES: 2;
  EPOCHS: 2;
  TAGS: 8;                  -- stands for the 2^16 tag space
  HALF: 4;                  -- half of the tag space
  WINDOW: 2;                -- stands for the 512-position window
  SLOTS: 1;                 -- WINDOW / SLICES
  MAX_EVENTS: 1;            -- accepted events of one position
  MAX_OUTSTANDING: 2;       -- events between a lane and an accumulator
  LINK_DEPTH: 2;            -- tracker to drain controller link

  -- DESIGN RULES
  MARKER_BYPASS: true;      -- the window never holds a marker
  FAR_MARKER_STALL: true;   -- a marker half the tag space past B stalls
  OWN_WINDOW_STALL: true;   -- an event half past B but within its lane's window stalls
  START_RESETS_POINTER: true;
  IDLE_NEEDS_NO_OPEN_EVENT: true;
  RETIRE_AT_SLICE: true;    -- retire at the slice input register
  EPOCH_FENCE: true;        -- a drain waits for older epochs to empty

type
  Tag: 0..TAGS-1;
  Distance: 0..TAGS-1;
  Lane: 0..LANES-1;
  SliceId: 0..SLICES-1;
  Slot: 0..SLOTS-1;
  Epoch: 0..EPOCHS-1;
  EventCount: 0..MAX_OUTSTANDING;
  AccCount: 0..2*MAX_EVENTS;

  WordKind: enum { EVENT, MARKER };
  LaneWord: record
    kind: WordKind;
    tag: Tag;
  end;

  LinkKind: enum { POINTER, START_DONE };
  LinkMessage: record
    kind: LinkKind;
    tag: Tag;
  end;

  Accumulator: record
    count: AccCount;
    tag: Tag;               -- position of the last event counted
    mixed: boolean;         -- events of two positions were counted
  end;

var
  -- LANES AND HOST
  laneValid: array[Lane] of boolean;
  laneWord: array[Lane] of LaneWord;
  hostStarting: boolean;

  -- TRACKER
  marker: array[Lane] of Tag;
  trackerBase: Tag;
  closedRecorded: Tag;
  newestAccepted: Tag;
  drainable: Tag;
  epochCurrent: Epoch;
  epochsEnded: 0..EPOCHS-1;
  epochClose: array[Epoch] of Tag;
  inFlight: array[Epoch] of EventCount;

  -- EVENTS AND RETIRE REPORTS
  frontEnd: array[Tag] of array[Epoch] of EventCount;
  retireLink: array[Epoch] of EventCount;
  bandStage: array[Tag] of EventCount;
  sliceHeld: array[Tag] of EventCount;
  accumulator: array[SliceId] of array[Slot] of Accumulator;

  -- LINKS ACROSS THE DIE
  pointerLink: array[0..LINK_DEPTH-1] of LinkMessage;
  pointerCount: 0..LINK_DEPTH;
  baseTokens: 0..HALF;
  startValid: boolean;
  startTag: Tag;

  -- DRAIN CONTROLLER AND SLICE DRAIN
  drainBase: Tag;
  drainPointer: Tag;
  ignorePointer: boolean;
  drainBusy: boolean;
  sliceDrain: array[SliceId] of boolean;
  responseValid: boolean;
  response: Accumulator;

  -- CHECKER STATE
  accepted: array[Tag] of 0..MAX_EVENTS;
  closedWaiting: array[Tag] of boolean;

-- TAG ARITHMETIC

function Dist(a: Tag; b: Tag): Distance;
begin
  return (a + TAGS - b) % TAGS;
end;

function Prev(a: Tag): Tag;
begin
  return (a + TAGS - 1) % TAGS;
end;

function Next(a: Tag): Tag;
begin
  return (a + 1) % TAGS;
end;

function SliceOf(t: Tag): SliceId;
begin
  return t % SLICES;
end;

function SlotOf(t: Tag): Slot;
begin
  return (t % WINDOW) / SLICES;
end;

-- TRACKER STATE

function Closed(): Tag;
var
  offset: Distance;
begin
  offset := Dist(marker[0], Prev(trackerBase));
  for l: Lane do
    if Dist(marker[l], Prev(trackerBase)) < offset then
      offset := Dist(marker[l], Prev(trackerBase));
    end;
  end;
  return (Prev(trackerBase) + offset) % TAGS;
end;

function Oldest(): Epoch;
begin
  return (epochCurrent + EPOCHS - epochsEnded) % EPOCHS;
end;

function TrackerIdle(): boolean;
begin
  for l: Lane do
    if laneValid[l] | marker[l] != Prev(trackerBase) then
      return false;
    end;
  end;
  if IDLE_NEEDS_NO_OPEN_EVENT then
    return newestAccepted = Prev(trackerBase);
  end;

  -- idle as first written, with nothing still to be counted
  for e: Epoch do
    if inFlight[e] > 0 | retireLink[e] > 0 then
      return false;
    end;
  end;
  for t: Tag do
    if sliceHeld[t] > 0 | bandStage[t] > 0 then
      return false;
    end;
  end;
  return true;
end;

function Stalled(l: Lane): boolean;
var
  d: Distance;
  a: Distance;
begin
  d := Dist(laneWord[l].tag, trackerBase);
  a := Dist(laneWord[l].tag, marker[l]);
  if laneWord[l].kind = EVENT then
    if OWN_WINDOW_STALL & d >= HALF & a >= 1 & a <= WINDOW then
      return true;
    end;
    return d >= WINDOW & d < HALF;
  end;
  if a = 0 | a >= HALF then
    return false;
  end;
  if FAR_MARKER_STALL & d >= HALF then
    return true;
  end;
  return !MARKER_BYPASS & d >= WINDOW & d < HALF;
end;

-- SOURCE BOUNDS

function Outstanding(): 0..16;
var
  n: 0..16;
begin
  n := 0;
  for l: Lane do
    if laneValid[l] & laneWord[l].kind = EVENT then
      n := n + 1;
    end;
  end;
  for e: Epoch do
    n := n + retireLink[e];
  end;
  for t: Tag do
    n := n + sliceHeld[t] + bandStage[t];
    for e: Epoch do
      n := n + frontEnd[t][e];
    end;
  end;
  return n;
end;

function Offered(t: Tag): 0..LANES;
var
  n: 0..LANES;
begin
  n := 0;
  for l: Lane do
    if laneValid[l] & laneWord[l].kind = EVENT & laneWord[l].tag = t then
      n := n + 1;
    end;
  end;
  return n;
end;

function SliceEmpty(s: SliceId; k: Slot): boolean;
begin
  for t: Tag do
    if SliceOf(t) = s & SlotOf(t) = k & sliceHeld[t] > 0 then
      return false;
    end;
  end;
  return true;
end;

function Quiet(): boolean;
begin
  if hostStarting | startValid | pointerCount > 0 | baseTokens > 0
     | drainBusy | responseValid then
    return false;
  end;
  for l: Lane do
    if laneValid[l] then
      return false;
    end;
  end;
  for e: Epoch do
    if retireLink[e] > 0 then
      return false;
    end;
  end;
  for t: Tag do
    if closedWaiting[t] | sliceHeld[t] > 0 | bandStage[t] > 0 then
      return false;
    end;
    for e: Epoch do
      if frontEnd[t][e] > 0 then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure PushLink(kind: LinkKind; t: Tag);
begin
  assert pointerCount < LINK_DEPTH "tracker link overflow";
  pointerLink[pointerCount].kind := kind;
  pointerLink[pointerCount].tag := t;
  pointerCount := pointerCount + 1;
end;

procedure MarkClosed(before: Tag; after: Tag);
var
  t: Tag;
begin
  t := before;
  while t != after do
    t := Next(t);
    closedWaiting[t] := true;
  end;
end;

-- LANE SOURCES

ruleset l: Lane; a: 1..WINDOW do
  rule "lane offers an event"
    !laneValid[l] & !hostStarting & Outstanding() < MAX_OUTSTANDING
    & accepted[(marker[l] + a) % TAGS] + Offered((marker[l] + a) % TAGS) < MAX_EVENTS
  ==>
  begin
    laneValid[l] := true;
    laneWord[l].kind := EVENT;
    laneWord[l].tag := (marker[l] + a) % TAGS;
  end;
end;

ruleset l: Lane; a: 1..HALF-1 do
  rule "lane offers a marker"
    !laneValid[l] & !hostStarting
  ==>
  begin
    laneValid[l] := true;
    laneWord[l].kind := MARKER;
    laneWord[l].tag := (marker[l] + a) % TAGS;
  end;
end;

-- TRACKER

ruleset l: Lane do
  rule "tracker takes a lane word"
    laneValid[l] & !Stalled(l)
  ==>
  var
    t: Tag;
    a: Distance;
    before: Tag;
  begin
    t := laneWord[l].tag;
    if laneWord[l].kind = EVENT then
      a := Dist(t, marker[l]);
      if a >= 1 & a <= WINDOW & Dist(t, trackerBase) >= WINDOW then
        error "an event within its lane's window is dropped as late";
      end;
      if Dist(t, trackerBase) < WINDOW & Dist(marker[l], t) >= HALF then
        inFlight[epochCurrent] := inFlight[epochCurrent] + 1;
        frontEnd[t][epochCurrent] := frontEnd[t][epochCurrent] + 1;
        accepted[t] := accepted[t] + 1;
        if Dist(t, newestAccepted) < HALF then
          newestAccepted := t;
        end;
      end;
    else
      a := Dist(t, marker[l]);
      if a > 0 & a < HALF then
        before := Closed();
        marker[l] := t;
        MarkClosed(before, Closed());
      end;
    end;
    laneValid[l] := false;
    undefine laneWord[l];
  end;
end;

-- Ending an epoch needs a free one, so closing waits while all are open.
rule "tracker ends the current epoch"
  epochsEnded < EPOCHS - 1 & Closed() != closedRecorded
==>
begin
  epochClose[epochCurrent] := Closed();
  closedRecorded := Closed();
  epochCurrent := (epochCurrent + 1) % EPOCHS;
  epochsEnded := epochsEnded + 1;
end;

rule "tracker frees the oldest epoch"
  epochsEnded > 0 & (inFlight[Oldest()] = 0 | !EPOCH_FENCE) & pointerCount < LINK_DEPTH
==>
begin
  drainable := epochClose[Oldest()];
  undefine epochClose[Oldest()];
  epochsEnded := epochsEnded - 1;
  PushLink(POINTER, drainable);
end;

ruleset e: Epoch do
  rule "tracker takes a retire report"
    retireLink[e] > 0
  ==>
  begin
    if inFlight[e] = 0 & EPOCH_FENCE then
      error "retire report for an epoch with no event in flight";
    end;
    if inFlight[e] > 0 then
      inFlight[e] := inFlight[e] - 1;
    end;
    retireLink[e] := retireLink[e] - 1;
  end;
end;

rule "tracker takes a base advance"
  baseTokens > 0
==>
begin
  if Dist(drainable, trackerBase) >= HALF then
    error "base advanced past the drain pointer";
  end;
  trackerBase := Next(trackerBase);
  baseTokens := baseTokens - 1;
  if Dist(newestAccepted, Prev(trackerBase)) >= HALF then
    newestAccepted := Prev(trackerBase);
  end;
end;

rule "tracker takes a start"
  startValid & pointerCount < LINK_DEPTH
==>
begin
  for e: Epoch do
    if inFlight[e] > 0 | retireLink[e] > 0 then
      error "start taken with accepted events in flight";
    end;
  end;
  for t: Tag do
    if sliceHeld[t] > 0 | bandStage[t] > 0 then
      error "start taken with events in a slice";
    end;
    if closedWaiting[t] then
      error "start taken with a closed position not drained";
    end;
    accepted[t] := 0;
  end;
  for l: Lane do
    marker[l] := Prev(startTag);
  end;
  trackerBase := startTag;
  closedRecorded := Prev(startTag);
  drainable := Prev(startTag);
  newestAccepted := Prev(startTag);
  PushLink(START_DONE, startTag);
  startValid := false;
  undefine startTag;
end;

-- HOST REGISTER WRITE

-- The host writes START only while the block shows idle. The register
-- block and the drain controller stand together, so B moves at once. The
-- tracker's pointer is then ignored until its confirmation arrives, because
-- a value left from the last scan may still be on the link.
ruleset s: Tag do
  rule "host writes START"
    !hostStarting & TrackerIdle() & !drainBusy
  ==>
  begin
    hostStarting := true;
    startValid := true;
    startTag := s;
    drainBase := s;
    if START_RESETS_POINTER then
      drainPointer := Prev(s);
      ignorePointer := true;
    end;
  end;
end;

-- FRONT END AND SLICES

ruleset t: Tag; e: Epoch do
  rule "slice input register takes an event"
    frontEnd[t][e] > 0
  ==>
  begin
    frontEnd[t][e] := frontEnd[t][e] - 1;
    if RETIRE_AT_SLICE then
      sliceHeld[t] := sliceHeld[t] + 1;
    else
      bandStage[t] := bandStage[t] + 1;
    end;
    retireLink[e] := retireLink[e] + 1;
  end;

  rule "front end drops an event with no label"
    frontEnd[t][e] > 0
  ==>
  begin
    frontEnd[t][e] := frontEnd[t][e] - 1;
    accepted[t] := accepted[t] - 1;
    retireLink[e] := retireLink[e] + 1;
  end;
end;

-- Only reached when events retire ahead of a register stage in the band.
ruleset t: Tag do
  rule "band stage passes an event to the slice"
    bandStage[t] > 0
  ==>
  begin
    bandStage[t] := bandStage[t] - 1;
    sliceHeld[t] := sliceHeld[t] + 1;
  end;
end;

ruleset t: Tag do
  rule "slice counts an event"
    sliceHeld[t] > 0
  ==>
  begin
    alias acc: accumulator[SliceOf(t)][SlotOf(t)] do
      if acc.count > 0 & acc.tag != t then
        acc.mixed := true;
      end;
      acc.tag := t;
      acc.count := acc.count + 1;
    end;
    sliceHeld[t] := sliceHeld[t] - 1;
  end;
end;

-- The slice's own fence: the slot is read only once nothing for it is held.
ruleset s: SliceId do
  rule "slice reads and clears the drained slot"
    sliceDrain[s] & SliceEmpty(s, SlotOf(drainBase)) & !responseValid
  ==>
  begin
    alias acc: accumulator[s][SlotOf(drainBase)] do
      response.count := acc.count;
      response.mixed := acc.mixed;
      if acc.count > 0 then
        response.tag := acc.tag;
      end;
      acc.count := 0;
      acc.mixed := false;
      undefine acc.tag;
    end;
    responseValid := true;
    sliceDrain[s] := false;
  end;
end;

-- DRAIN CONTROLLER

rule "drain controller takes a link message"
  pointerCount > 0
==>
var
  message: LinkMessage;
begin
  message := pointerLink[0];
  for i: 0..LINK_DEPTH-2 do
    pointerLink[i] := pointerLink[i + 1];
  end;
  undefine pointerLink[LINK_DEPTH - 1];
  pointerCount := pointerCount - 1;

  if message.kind = POINTER then
    if !ignorePointer then
      if Dist(message.tag, Prev(drainBase)) < Dist(drainPointer, Prev(drainBase))
         | Dist(message.tag, Prev(drainBase)) > HALF then
        error "drain pointer moved backwards or out of range";
      end;
      drainPointer := message.tag;
    end;
  else
    if !hostStarting then
      error "start confirmation with no start write";
    end;
    ignorePointer := false;
    hostStarting := false;
  end;
end;

rule "drain controller requests a drain"
  !drainBusy & Dist(drainPointer, drainBase) < HALF
==>
begin
  if !closedWaiting[drainBase] then
    error "drain of a position that is not closed or was drained";
  end;
  if Dist(drainable, drainBase) >= HALF then
    error "drain ahead of the epoch fence";
  end;
  if sliceDrain[SliceOf(drainBase)] then
    error "drain request while the slice is draining";
  end;
  sliceDrain[SliceOf(drainBase)] := true;
  drainBusy := true;
end;

rule "drain controller takes the drained counts"
  responseValid
==>
begin
  if !drainBusy then
    error "drained counts with no drain in progress";
  end;
  if response.mixed | (response.count > 0 & response.tag != drainBase) then
    error "drained counts hold an event of another position";
  end;
  if response.count != accepted[drainBase] then
    error "drained counts differ from the accepted events";
  end;
  accepted[drainBase] := 0;
  closedWaiting[drainBase] := false;
  drainBase := Next(drainBase);
  baseTokens := baseTokens + 1;
  drainBusy := false;
  responseValid := false;
  undefine response;
end;

-- RESET STATE, A START WRITE OF 0

startstate "reset"
begin
  for l: Lane do
    laneValid[l] := false;
    undefine laneWord[l];
    marker[l] := TAGS - 1;
  end;
  hostStarting := false;
  trackerBase := 0;
  closedRecorded := TAGS - 1;
  newestAccepted := TAGS - 1;
  drainable := TAGS - 1;
  epochCurrent := 0;
  epochsEnded := 0;
  for e: Epoch do
    undefine epochClose[e];
    inFlight[e] := 0;
    retireLink[e] := 0;
  end;
  for t: Tag do
    sliceHeld[t] := 0;
    bandStage[t] := 0;
    accepted[t] := 0;
    closedWaiting[t] := false;
    for e: Epoch do
      frontEnd[t][e] := 0;
    end;
  end;
  for s: SliceId do
    sliceDrain[s] := false;
    for k: Slot do
      accumulator[s][k].count := 0;
      accumulator[s][k].mixed := false;
      undefine accumulator[s][k].tag;
    end;
  end;
  undefine pointerLink;
  pointerCount := 0;
  baseTokens := 0;
  startValid := false;
  undefine startTag;
  drainBase := 0;
  drainPointer := TAGS - 1;
  ignorePointer := false;
  drainBusy := false;
  responseValid := false;
  undefine response;
end;

-- PROPERTIES

invariant "every marker pointer lies within half the tag space of B"
  forall l: Lane do
    Dist(marker[l], Prev(trackerBase)) <= HALF
  end;

invariant "outside a start the drain controller's B leads the tracker's by at most half"
  hostStarting | Dist(drainBase, trackerBase) <= HALF;

liveness "the block can always come to rest with every closed position drained"
  Quiet();
