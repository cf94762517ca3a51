const
  SET_COUNT : 2;
  WAY_COUNT : 1;
  ENTRY_COUNT : 3;
  ROW_COUNT : 3;
  PLACE_COUNT : 3;
  REQUEST_COUNT : 4;
  LRU_VALUES : 4;

  -- admission counts a place that the walk reserves in the same cycle;
  -- false is the reading that drops a response
  ADMISSION_AFTER_WALK : true;

type
  SetIndex : 0..SET_COUNT - 1;
  WayIndex : 0..WAY_COUNT - 1;
  WayChoice : 0..WAY_COUNT;
  EntryIndex : 0..ENTRY_COUNT - 1;
  EntryChoice : 0..ENTRY_COUNT;
  RowIndex : 0..ROW_COUNT - 1;
  RowCount : 0..ROW_COUNT;
  PlaceCount : 0..PLACE_COUNT;

  -- P3 and the walk can each write a response in one cycle, so an overfull
  -- queue is representable and caught by its own check
  QueueCount : 0..PLACE_COUNT + 2;
  RequestCount : 0..REQUEST_COUNT;
  StageIndex : 1..3;
  LruValue : 0..LRU_VALUES - 1;

  -- A and B share set 0, C is alone in set 1
  Fingerprint : enum { A, B, C };
  Operation : enum { Lookup, Insert };
  StageKind : enum { Empty, Request, Fill };
  EntryState : enum { Free, Reading, FillReady, Filling, WbWait };

  Way : record
    valid : boolean;
    fingerprint : Fingerprint;
    dirty : boolean;
  end;

  -- ways and lru hold the read data, present from P2 on
  Stage : record
    kind : StageKind;
    operation : Operation;
    fingerprint : Fingerprint;
    entry : EntryIndex;
    ways : array [WayIndex] of Way;
    lru : LruValue;
  end;

  LruWrite : record
    valid : boolean;
    set : SetIndex;
    value : LruValue;
  end;

  Entry : record
    state : EntryState;
    fingerprint : Fingerprint;
    rows : array [RowIndex] of Operation;
    rowCount : RowCount;
    hasInsert : boolean;
    found : boolean;
  end;

  Walk : record
    active : boolean;
    rows : array [RowIndex] of Operation;
    rowCount : RowCount;
    pending : boolean;
    pendingKind : Operation;
  end;

  Held : record
    valid : boolean;
    operation : Operation;
    fingerprint : Fingerprint;
  end;

  Injection : record
    valid : boolean;
    entry : EntryIndex;
  end;

  Slice : record
    held : Held;
    injection : Injection;
    stages : array [StageIndex] of Stage;
    ways : array [SetIndex] of array [WayIndex] of Way;
    lru : array [SetIndex] of LruValue;
    lruWrites : array [0..1] of LruWrite;
    entries : array [EntryIndex] of Entry;
    walk : Walk;
    occupied : QueueCount;
    reserved : QueueCount;
    issued : RequestCount;
    answered : RequestCount;
    warm : boolean;
  end;

var
  slice : Slice;

function SetOf(fingerprint : Fingerprint) : SetIndex;
begin
  if fingerprint = C then
    return 1;
  end;
  return 0;
end;

-- pipeline occupancy

function RequestsInFlight(now : Slice) : 0..3;
var count : 0..3;
begin
  count := 0;
  for s : StageIndex do
    if now.stages[s].kind = Request then
      count := count + 1;
    end;
  end;
  return count;
end;

function IsWriter(stage : Stage) : boolean;
begin
  return stage.kind = Fill | (stage.kind = Request & stage.operation = Insert);
end;

function WriterToSet(now : Slice; set : SetIndex) : boolean;
begin
  for s : 1..2 do
    if IsWriter(now.stages[s]) & SetOf(now.stages[s].fingerprint) = set then
      return true;
    end;
  end;
  return false;
end;

function FillInFlight(now : Slice) : boolean;
begin
  for s : StageIndex do
    if now.stages[s].kind = Fill then
      return true;
    end;
  end;
  return false;
end;

-- resources

function FreeEntries(now : Slice) : 0..ENTRY_COUNT;
var count : 0..ENTRY_COUNT;
begin
  count := 0;
  for e : EntryIndex do
    if now.entries[e].state = Free then
      count := count + 1;
    end;
  end;
  return count;
end;

function FreeEntry(now : Slice) : EntryChoice;
begin
  for e : EntryIndex do
    if now.entries[e].state = Free then
      return e;
    end;
  end;
  return ENTRY_COUNT;
end;

function FreeRows(now : Slice) : RowCount;
var used : 0..ROW_COUNT * (ENTRY_COUNT + 1);
begin
  used := 0;
  for e : EntryIndex do
    if now.entries[e].state != Free then
      used := used + now.entries[e].rowCount;
    end;
  end;
  if now.walk.active then
    used := used + now.walk.rowCount;
  end;
  if used > ROW_COUNT then
    error "more rows in use than the waiting list holds";
  end;
  return ROW_COUNT - used;
end;

function FindEntry(now : Slice; fingerprint : Fingerprint) : EntryChoice;
begin
  for e : EntryIndex do
    if now.entries[e].state != Free & now.entries[e].fingerprint = fingerprint then
      return e;
    end;
  end;
  return ENTRY_COUNT;
end;

function FindWay(stage : Stage) : WayChoice;
begin
  for w : WayIndex do
    if stage.ways[w].valid & stage.ways[w].fingerprint = stage.fingerprint then
      return w;
    end;
  end;
  return WAY_COUNT;
end;

function SameWay(a : Way; b : Way) : boolean;
begin
  if a.valid & b.valid then
    return a.fingerprint = b.fingerprint & a.dirty = b.dirty;
  end;
  return a.valid = b.valid;
end;

function VictimAllowed(stage : Stage; victim : WayIndex) : boolean;
begin
  for w : WayIndex do
    if !stage.ways[w].valid then
      return w = victim;
    end;
  end;
  return true;
end;

-- P3 writes a new line when an insert finds neither a way nor an entry, or
-- a fill has a value
function NeedsVictim(now : Slice) : boolean;
begin
  alias stage : now.stages[3] do
    if stage.kind = Request then
      return stage.operation = Insert & FindWay(stage) = WAY_COUNT & FindEntry(now, stage.fingerprint) = ENTRY_COUNT;
    elsif stage.kind = Fill then
      return now.entries[stage.entry].hasInsert | now.entries[stage.entry].found;
    end;
  end;
  return false;
end;

function VictimChoice(now : Slice; victim : WayIndex) : boolean;
begin
  if NeedsVictim(now) then
    return VictimAllowed(now.stages[3], victim);
  end;
  return victim = 0;
end;

procedure ClearStage(var stage : Stage);
begin
  undefine stage;
  stage.kind := Empty;
end;

procedure ClearEntry(var entry : Entry);
begin
  undefine entry;
  entry.state := Free;
end;

procedure Append(var entry : Entry; kind : Operation; rowsFree : RowCount);
begin
  if rowsFree = 0 then
    error "append without a free row";
  end;
  entry.rows[entry.rowCount] := kind;
  entry.rowCount := entry.rowCount + 1;
end;

procedure Allocate(now : Slice; var next : Slice; state : EntryState; fingerprint : Fingerprint);
var e : EntryChoice;
begin
  e := FreeEntry(now);
  if e = ENTRY_COUNT then
    error "allocation without a free entry";
  end;
  next.entries[e].state := state;
  next.entries[e].fingerprint := fingerprint;
  next.entries[e].rowCount := 0;
  next.entries[e].hasInsert := false;
end;

function Quiescent() : boolean;
begin
  if slice.issued < REQUEST_COUNT | slice.answered < REQUEST_COUNT then
    return false;
  end;
  if slice.held.valid | slice.injection.valid | slice.walk.active | slice.occupied > 0 then
    return false;
  end;
  for s : StageIndex do
    if slice.stages[s].kind != Empty then
      return false;
    end;
  end;
  for e : EntryIndex do
    if slice.entries[e].state != Free then
      return false;
    end;
  end;
  return true;
end;

procedure Reset(warm : boolean);
begin
  undefine slice;
  slice.held.valid := false;
  slice.injection.valid := false;
  for s : StageIndex do
    ClearStage(slice.stages[s]);
  end;
  for set : SetIndex do
    for w : WayIndex do
      slice.ways[set][w].valid := false;
    end;
    slice.lru[set] := 0;
  end;
  for h : 0..1 do
    slice.lruWrites[h].valid := false;
  end;
  if warm then
    slice.ways[SetOf(C)][0].valid := true;
    slice.ways[SetOf(C)][0].fingerprint := C;
    slice.ways[SetOf(C)][0].dirty := false;
  end;
  for e : EntryIndex do
    ClearEntry(slice.entries[e]);
  end;
  slice.walk.active := false;
  slice.occupied := 0;
  slice.reserved := 0;
  slice.issued := 0;
  slice.answered := 0;
  slice.warm := warm;
end;

-- a warm start holds C clean, so that hits need no request to load it
ruleset warm : boolean do
  startstate "reset"
  begin
    Reset(warm);
  end;
end;

-- one clock cycle: the engine may offer a request, the hub may take a
-- response, and R and B may each end one transfer

ruleset arrive : boolean; operation : Operation; fingerprint : Fingerprint;
        readDone : EntryChoice; found : boolean; writeDone : EntryChoice;
        drain : boolean; victim : WayIndex do
  rule "cycle"
    (!arrive -> (operation = Lookup & fingerprint = A))
    & (arrive -> slice.issued < REQUEST_COUNT)
    & (readDone != ENTRY_COUNT -> slice.entries[readDone].state = Reading)
    & (readDone = ENTRY_COUNT -> !found)
    & (writeDone != ENTRY_COUNT -> slice.entries[writeDone].state = WbWait)
    & (drain -> slice.occupied > 0)
    & VictimChoice(slice, victim)
  ==>
  var
    now : Slice;
    inFlight : 0..3;
    entriesFree : 0..ENTRY_COUNT;
    rowsFree : RowCount;
    placesFree : 0..PLACE_COUNT;
    set : SetIndex;
    lruUsed : LruValue;
    lruWrite : LruWrite;
    wayWrite : boolean;
    written : Way;
    target : WayIndex;
    hit : WayChoice;
    e : EntryChoice;
    walkReserves : boolean;
    walkWaits : boolean;
    admitPlaces : 0..PLACE_COUNT;
    fillEnters : boolean;
    requestEnters : boolean;
    entrant : Stage;
  begin
    now := slice;
    inFlight := RequestsInFlight(now);
    entriesFree := FreeEntries(now);
    rowsFree := FreeRows(now);
    placesFree := PLACE_COUNT - now.occupied - now.reserved;
    undefine lruWrite;
    lruWrite.valid := false;
    wayWrite := false;

    -- P3
    alias stage : now.stages[3] do
      if stage.kind != Empty then
        set := SetOf(stage.fingerprint);

        -- lru from the read, replaced by the two newer writes
        lruUsed := stage.lru;
        if now.lruWrites[1].valid & now.lruWrites[1].set = set then
          lruUsed := now.lruWrites[1].value;
        end;
        if now.lruWrites[0].valid & now.lruWrites[0].set = set then
          lruUsed := now.lruWrites[0].value;
        end;
        if lruUsed != now.lru[set] then
          error "P3 used a stale LRU value";
        end;
        lruWrite.valid := true;
        lruWrite.set := set;
        lruWrite.value := (lruUsed + 1) % LRU_VALUES;
        slice.lru[set] := lruWrite.value;

        hit := FindWay(stage);
        e := FindEntry(now, stage.fingerprint);
        if stage.kind = Request then
          if stage.operation = Lookup then
            if hit != WAY_COUNT then
              slice.occupied := slice.occupied + 1;
              slice.answered := slice.answered + 1;
            elsif e != ENTRY_COUNT then
              Append(slice.entries[e], Lookup, rowsFree);
            else
              e := FreeEntry(now);
              Allocate(now, slice, Reading, stage.fingerprint);
              Append(slice.entries[e], Lookup, rowsFree);
            end;
          else
            if hit != WAY_COUNT then
              wayWrite := true;
              written := stage.ways[hit];
              written.dirty := true;
              target := hit;
            elsif e != ENTRY_COUNT then
              Append(slice.entries[e], Insert, rowsFree);
              slice.entries[e].hasInsert := true;
            else
              if stage.ways[victim].valid & stage.ways[victim].dirty then
                Allocate(now, slice, WbWait, stage.ways[victim].fingerprint);
              end;
              wayWrite := true;
              written.valid := true;
              written.fingerprint := stage.fingerprint;
              written.dirty := true;
              target := victim;
            end;
            slice.occupied := slice.occupied + 1;
            slice.answered := slice.answered + 1;
          end;
        else
          alias entry : now.entries[stage.entry] do
            if entry.state != Filling then
              error "fill for an entry that is not filling";
            end;
            slice.walk.active := true;
            slice.walk.rows := entry.rows;
            slice.walk.rowCount := entry.rowCount;
            slice.walk.pending := false;
            ClearEntry(slice.entries[stage.entry]);
            if entry.hasInsert | entry.found then
              if stage.ways[victim].valid & stage.ways[victim].dirty then
                slice.entries[stage.entry].state := WbWait;
                slice.entries[stage.entry].fingerprint := stage.ways[victim].fingerprint;
                slice.entries[stage.entry].rowCount := 0;
                slice.entries[stage.entry].hasInsert := false;
              end;
              wayWrite := true;
              written.valid := true;
              written.fingerprint := stage.fingerprint;
              written.dirty := entry.hasInsert;
              target := victim;
              if now.ways[set][victim].valid & now.ways[set][victim].dirty & !SameWay(now.ways[set][victim], stage.ways[victim]) then
                error "fill overwrote an acknowledged insert";
              end;
            end;
          end;
        end;

        -- way port and stale reads
        if wayWrite then
          if now.stages[1].kind != Empty then
            error "way read and way write in one cycle";
          end;
          if now.stages[2].kind != Empty & SetOf(now.stages[2].fingerprint) = set then
            error "set read before an older write to it";
          end;
          for w : WayIndex do
            if !SameWay(now.ways[set][w], stage.ways[w]) then
              error "writer decided on a stale copy of its set";
            end;
          end;
          slice.ways[set][target] := written;
        end;
      end;
    end;

    -- walk: the row read last cycle answers now, the next row needs a place
    walkReserves := false;
    walkWaits := false;
    if now.walk.active then
      if now.walk.pending then
        if now.reserved = 0 then
          error "walk row without a reserved place";
        end;
        slice.reserved := slice.reserved - 1;
        if now.walk.pendingKind = Lookup then
          slice.occupied := slice.occupied + 1;
          slice.answered := slice.answered + 1;
        end;
        slice.walk.pending := false;
        undefine slice.walk.pendingKind;
      end;
      if now.walk.rowCount > 0 then
        if placesFree > inFlight then
          walkReserves := true;
          slice.reserved := slice.reserved + 1;
          slice.walk.pending := true;
          slice.walk.pendingKind := now.walk.rows[0];
          for r : 0..ROW_COUNT - 2 do
            if r + 1 < now.walk.rowCount then
              slice.walk.rows[r] := now.walk.rows[r + 1];
            else
              undefine slice.walk.rows[r];
            end;
          end;
          undefine slice.walk.rows[ROW_COUNT - 1];
          slice.walk.rowCount := now.walk.rowCount - 1;
        else
          walkWaits := true;
        end;
      end;
      if slice.walk.rowCount = 0 & !slice.walk.pending then
        undefine slice.walk;
        slice.walk.active := false;
      end;
    end;

    -- admission into P1
    admitPlaces := placesFree;
    if ADMISSION_AFTER_WALK & walkReserves then
      admitPlaces := placesFree - 1;
    end;
    fillEnters := now.injection.valid
      & !WriterToSet(now, SetOf(now.entries[now.injection.entry].fingerprint))
      & !IsWriter(now.stages[2])
      & !FillInFlight(now)
      & !now.walk.active;
    requestEnters := !fillEnters
      & now.held.valid
      & entriesFree >= inFlight + 1
      & rowsFree >= inFlight + 1
      & admitPlaces >= inFlight + 1
      & !WriterToSet(now, SetOf(now.held.fingerprint))
      & !IsWriter(now.stages[2])
      & !walkWaits;

    undefine entrant;
    entrant.kind := Empty;
    if fillEnters then
      entrant.kind := Fill;
      entrant.entry := now.injection.entry;
      entrant.fingerprint := now.entries[now.injection.entry].fingerprint;
      slice.entries[now.injection.entry].state := Filling;
      undefine slice.injection;
      slice.injection.valid := false;
    elsif requestEnters then
      entrant.kind := Request;
      entrant.operation := now.held.operation;
      entrant.fingerprint := now.held.fingerprint;
      undefine slice.held;
      slice.held.valid := false;
    end;

    -- advance P1 to P3, the read data appears in P2
    slice.stages[3] := now.stages[2];
    slice.stages[2] := now.stages[1];
    if now.stages[1].kind != Empty then
      slice.stages[2].ways := now.ways[SetOf(now.stages[1].fingerprint)];
      slice.stages[2].lru := now.lru[SetOf(now.stages[1].fingerprint)];
    end;
    slice.stages[1] := entrant;
    slice.lruWrites[1] := now.lruWrites[0];
    slice.lruWrites[0] := lruWrite;

    -- fill injection register
    if !slice.injection.valid then
      for r : EntryIndex do
        if !slice.injection.valid & now.entries[r].state = FillReady & slice.entries[r].state = FillReady then
          slice.injection.valid := true;
          slice.injection.entry := r;
        end;
      end;
    end;

    -- R last beat and B, combined with a P3 merge in the same cycle
    if readDone != ENTRY_COUNT then
      slice.entries[readDone].state := FillReady;
      slice.entries[readDone].found := found;
    end;
    if writeDone != ENTRY_COUNT then
      if slice.entries[writeDone].rowCount = 0 then
        ClearEntry(slice.entries[writeDone]);
      else
        slice.entries[writeDone].state := Reading;
        undefine slice.entries[writeDone].found;
      end;
    end;

    -- response queue
    if drain then
      slice.occupied := slice.occupied - 1;
    end;
    if slice.occupied + slice.reserved > PLACE_COUNT then
      error "response dropped, no free place";
    end;

    -- engine
    if arrive & !slice.held.valid then
      slice.held.valid := true;
      slice.held.operation := operation;
      slice.held.fingerprint := fingerprint;
      slice.issued := slice.issued + 1;
    end;
  end;
end;

-- ownership

invariant "a fingerprint is in at most one entry"
  forall a : EntryIndex do
    forall b : EntryIndex do
      (a < b & slice.entries[a].state != Free & slice.entries[b].state != Free)
      -> slice.entries[a].fingerprint != slice.entries[b].fingerprint
    end
  end;

invariant "a fingerprint in an entry is in no way"
  forall e : EntryIndex do
    forall w : WayIndex do
      (slice.entries[e].state != Free & slice.ways[SetOf(slice.entries[e].fingerprint)][w].valid)
      -> slice.entries[e].fingerprint != slice.ways[SetOf(slice.entries[e].fingerprint)][w].fingerprint
    end
  end;

invariant "no two valid ways with one tag"
  forall set : SetIndex do
    forall a : WayIndex do
      forall b : WayIndex do
        (a < b & slice.ways[set][a].valid & slice.ways[set][b].valid)
        -> slice.ways[set][a].fingerprint != slice.ways[set][b].fingerprint
      end
    end
  end;

invariant "one fill in P1 to P3 or in the walk"
  (slice.walk.active -> !FillInFlight(slice))
  & forall a : StageIndex do
      forall b : StageIndex do
        (a < b & slice.stages[a].kind = Fill) -> slice.stages[b].kind != Fill
      end
    end;

invariant "every response accounted"
  slice.answered <= slice.issued;

-- collisions that must stay reachable

cover "a full pipeline"
  forall s : StageIndex do slice.stages[s].kind != Empty end;

cover "three requests in P1 to P3"
  RequestsInFlight(slice) = 3;

cover "P3 forwards from both older writes"
  slice.stages[3].kind != Empty
  & forall h : 0..1 do
      slice.lruWrites[h].valid & slice.lruWrites[h].set = SetOf(slice.stages[3].fingerprint)
    end;

cover "every entry in use with a request held in P0"
  slice.held.valid & forall e : EntryIndex do slice.entries[e].state != Free end;

cover "a fill waits in its register beside a held request"
  slice.injection.valid & slice.held.valid;

cover "a list of three rows"
  exists e : EntryIndex do slice.entries[e].state != Free & slice.entries[e].rowCount = ROW_COUNT end;

cover "a write-back entry with a waiting row"
  exists e : EntryIndex do slice.entries[e].state = WbWait & slice.entries[e].rowCount > 0 end;

cover "every response place taken or reserved"
  slice.occupied + slice.reserved = PLACE_COUNT;

cover "the walk waits for a place"
  slice.walk.active & slice.walk.rowCount > 0
  & PLACE_COUNT - slice.occupied - slice.reserved <= RequestsInFlight(slice);

cover "the walk runs beside two requests in flight"
  slice.walk.active & RequestsInFlight(slice) >= 2;

-- every request answered and the slice empty, so the engine starts again;
-- any other state without a way forward is a deadlock
rule "quiescent"
  Quiescent()
==>
begin
  Reset(slice.warm);
end;
