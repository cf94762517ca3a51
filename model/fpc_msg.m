const
  ENTRY_COUNT : 2;
  ROW_COUNT : 3;
  WAY_COUNT : 2;
  REQUEST_COUNT : 5;
  OTHER_INSERT_COUNT : 2;
  READ_ERROR_COUNT : 1;
  WRITE_ERROR_COUNT : 1;

  -- true selects the older bucket match (home slot first, else the lowest
  -- matching slot), which make model-variants expects to fail
  LOWEST_SLOT_FALLBACK : false;

  INITIAL_ADDRESS : 0;
  STALE_ADDRESS : 1;
  FIRST_INSERT_ADDRESS : 2;
  STALE_SLOT : 0;

type
  EntryIndex : 0..ENTRY_COUNT - 1;
  EntryChoice : 0..ENTRY_COUNT;
  RowIndex : 0..ROW_COUNT - 1;
  RowCount : 0..ROW_COUNT;
  WayIndex : 0..WAY_COUNT - 1;
  WayChoice : 0..WAY_COUNT;
  RequestId : 0..REQUEST_COUNT - 1;
  RequestCount : 0..REQUEST_COUNT;
  Address : 0..FIRST_INSERT_ADDRESS + REQUEST_COUNT - 1;
  SlotIndex : 0..3;
  BeatIndex : 0..1;

  -- O and P share the set but not the bucket and are only inserted, so that
  -- two ways see victims while F or G is read
  Fingerprint : enum { F, G, O, P };
  Operation : enum { Lookup, Insert };

  -- ERROR is a Murphi keyword, so that status is called Failed
  Status : enum { Absent, Present, Stored, Failed };

  EntryState : enum { Free, ReadIssue, ReadWait, FillReady, WbIssue, WbWait };
  Bucket : enum { SharedBucket, OtherBucket };
  Loss : enum { Kept, Replaced, WriteFailed };

  -- a row holds the kind and the request number, which stands for a
  -- lookup's tag and gives an insert's address
  Row : record
    kind : Operation;
    id : RequestId;
  end;

  Way : record
    valid : boolean;
    fingerprint : Fingerprint;
    dirty : boolean;
    address : Address;
  end;

  Entry : record
    state : EntryState;
    fingerprint : Fingerprint;
    rows : array [RowIndex] of Row;
    rowCount : RowCount;
    hasInsert : boolean;
    insertAddress : Address;
    beats : BeatIndex;
    found : boolean;
    foundAddress : Address;
    readError : boolean;
    writeAddress : Address;
  end;

  Walk : record
    active : boolean;
    rows : array [RowIndex] of Row;
    rowCount : RowCount;
    status : Status;
    address : Address;
    lastRow : RequestId;
  end;

  Slot : record
    valid : boolean;
    fingerprint : Fingerprint;
    address : Address;
  end;

  ReadChannel : record
    outstanding : boolean;
    bucket : Bucket;
    beat : BeatIndex;
  end;

  WriteChannel : record
    outstanding : boolean;
    bucket : Bucket;
    slot : SlotIndex;
    fingerprint : Fingerprint;
    address : Address;
    landed : boolean;
  end;

  -- ghost record of one request, as the sequential specification sees it
  Request : record
    answered : boolean;
    operation : Operation;
    fingerprint : Fingerprint;
    indexServed : boolean;
    expectedKnown : boolean;
    expected : Address;
    loss : Loss;
  end;

  -- ghost state of one fingerprint
  Value : record
    latestKnown : boolean;
    latest : Address;
    inCache : boolean;
    loss : Loss;
  end;

var
  split : boolean;
  homeStart : boolean;
  ways : array [WayIndex] of Way;
  entries : array [EntryIndex] of Entry;
  walk : Walk;
  slots : array [SlotIndex] of Slot;
  reads : array [EntryIndex] of ReadChannel;
  writes : array [EntryIndex] of WriteChannel;
  readErrorsLeft : 0..READ_ERROR_COUNT;
  writeErrorsLeft : 0..WRITE_ERROR_COUNT;
  issued : RequestCount;
  otherIssued : 0..OTHER_INSERT_COUNT;
  requests : array [RequestId] of Request;
  values : array [Fingerprint] of Value;
  owners : array [Address] of Fingerprint;

-- fields and slots

function HomeSlot(fingerprint : Fingerprint) : SlotIndex;
begin
  if fingerprint = G & split then
    return 1;
  end;
  return 2;
end;

function BucketOf(fingerprint : Fingerprint) : Bucket;
begin
  if fingerprint = O | fingerprint = P then
    return OtherBucket;
  end;
  return SharedBucket;
end;

function InsertAddress(id : RequestId) : Address;
begin
  return FIRST_INSERT_ADDRESS + id;
end;

-- tables

function FindWay(fingerprint : Fingerprint) : WayChoice;
begin
  for w : WayIndex do
    if ways[w].valid & ways[w].fingerprint = fingerprint then
      return w;
    end;
  end;
  return WAY_COUNT;
end;

function FindEntry(fingerprint : Fingerprint) : EntryChoice;
begin
  for e : EntryIndex do
    if entries[e].state != Free & entries[e].fingerprint = fingerprint then
      return e;
    end;
  end;
  return ENTRY_COUNT;
end;

function FreeEntry() : EntryChoice;
begin
  for e : EntryIndex do
    if entries[e].state = Free then
      return e;
    end;
  end;
  return ENTRY_COUNT;
end;

function FreeEntries() : 0..ENTRY_COUNT;
var count : 0..ENTRY_COUNT;
begin
  count := 0;
  for e : EntryIndex do
    if entries[e].state = Free then
      count := count + 1;
    end;
  end;
  return count;
end;

function FreeRows() : RowCount;
var used : 0..ROW_COUNT * (ENTRY_COUNT + 1);
begin
  used := 0;
  for e : EntryIndex do
    if entries[e].state != Free then
      used := used + entries[e].rowCount;
    end;
  end;
  if walk.active then
    used := used + walk.rowCount;
  end;
  if used > ROW_COUNT then
    error "more rows in use than the waiting list holds";
  end;
  return ROW_COUNT - used;
end;

-- an invalid way is taken first, the lowest one; among valid ways any one
-- can be the victim, which covers every segmented-LRU state
function VictimAllowed(victim : WayIndex) : boolean;
begin
  for w : WayIndex do
    if !ways[w].valid then
      return w = victim;
    end;
  end;
  return true;
end;

function InsertNeedsVictim(operation : Operation; fingerprint : Fingerprint) : boolean;
begin
  return operation = Insert & FindWay(fingerprint) = WAY_COUNT & FindEntry(fingerprint) = ENTRY_COUNT;
end;

function FillHasValue(e : EntryIndex) : boolean;
begin
  return entries[e].hasInsert | (entries[e].found & !entries[e].readError);
end;

procedure ClearEntry(e : EntryIndex);
begin
  undefine entries[e];
  entries[e].state := Free;
end;

procedure ClearRead(e : EntryIndex);
begin
  entries[e].beats := 0;
  entries[e].found := false;
  entries[e].readError := false;
  undefine entries[e].foundAddress;
end;

procedure Append(e : EntryIndex; kind : Operation; id : RequestId);
begin
  if FreeRows() = 0 then
    error "append without a free row";
  end;
  entries[e].rows[entries[e].rowCount].kind := kind;
  entries[e].rows[entries[e].rowCount].id := id;
  entries[e].rowCount := entries[e].rowCount + 1;
end;

procedure Allocate(state : EntryState; fingerprint : Fingerprint; var e : EntryChoice);
begin
  e := FreeEntry();
  if e = ENTRY_COUNT then
    error "allocation without a free entry";
  end;
  entries[e].state := state;
  entries[e].fingerprint := fingerprint;
  entries[e].rowCount := 0;
  entries[e].hasInsert := false;
end;

-- ghost: losses the interface allows

procedure MarkLoss(fingerprint : Fingerprint; address : Address; loss : Loss);
begin
  if values[fingerprint].latestKnown & values[fingerprint].latest = address & !values[fingerprint].inCache then
    if values[fingerprint].loss != WriteFailed then
      values[fingerprint].loss := loss;
    end;
  end;
  for r : RequestId do
    if !isundefined(requests[r].answered) then
      if !requests[r].answered & requests[r].operation = Lookup & requests[r].fingerprint = fingerprint & requests[r].indexServed then
        if requests[r].expectedKnown & requests[r].expected = address & requests[r].loss != WriteFailed then
          requests[r].loss := loss;
        end;
      end;
    end;
  end;
end;

procedure Evict(w : WayIndex);
begin
  if ways[w].dirty then
    values[ways[w].fingerprint].inCache := false;
  end;
end;

-- ghost: responses against the sequential answer

procedure Respond(id : RequestId; status : Status; address : Address);
begin
  if isundefined(requests[id].answered) then
    error "response to a request never accepted";
  end;
  if requests[id].answered then
    error "second response to one request";
  end;
  alias request : requests[id] do
    if request.operation = Insert then
      if status != Stored then
        error "insert answered with a lookup status";
      end;
    else
      switch status
      case Stored:
        error "lookup answered STORED";
      case Failed:
        if !request.indexServed then
          error "read error reached a lookup behind a merged insert";
        end;
      case Absent:
        if !request.indexServed then
          error "ABSENT for a lookup whose value is cached";
        end;
        if request.expectedKnown & request.loss = Kept then
          error "ABSENT for a value the index still holds";
        end;
      case Present:
        if request.expectedKnown & request.expected = address then
        elsif request.loss = WriteFailed & owners[address] = request.fingerprint & address != STALE_ADDRESS then
        -- the copy another writer left in a lower slot is a fair answer
        -- only until an insert of F supersedes it
        elsif address = STALE_ADDRESS & request.fingerprint = F & (!request.expectedKnown | request.expected = INITIAL_ADDRESS) then
        else
          error "PRESENT with an address other than the sequential answer";
        end;
      end;
    end;
  end;
  undefine requests[id];
  requests[id].answered := true;
end;

-- quiescence

function Quiescent() : boolean;
begin
  if issued < REQUEST_COUNT | walk.active then
    return false;
  end;
  for e : EntryIndex do
    if entries[e].state != Free | reads[e].outstanding | writes[e].outstanding then
      return false;
    end;
  end;
  for r : RequestId do
    if !requests[r].answered then
      return false;
    end;
  end;
  return true;
end;

-- start: empty cache, bucket with a stale lower copy of F

procedure Reset(splitSlots : boolean; homeHoldsF : boolean);
begin
  split := splitSlots;
  homeStart := homeHoldsF;
  for w : WayIndex do
    undefine ways[w];
    ways[w].valid := false;
  end;
  for e : EntryIndex do
    ClearEntry(e);
    undefine reads[e];
    reads[e].outstanding := false;
    undefine writes[e];
    writes[e].outstanding := false;
  end;
  undefine walk;
  walk.active := false;
  for s : SlotIndex do
    undefine slots[s];
    slots[s].valid := false;
  end;
  slots[STALE_SLOT].valid := true;
  slots[STALE_SLOT].fingerprint := F;
  slots[STALE_SLOT].address := STALE_ADDRESS;
  for f : Fingerprint do
    undefine values[f];
    values[f].latestKnown := false;
    values[f].inCache := false;
    values[f].loss := Kept;
  end;
  if homeHoldsF then
    slots[HomeSlot(F)].valid := true;
    slots[HomeSlot(F)].fingerprint := F;
    slots[HomeSlot(F)].address := INITIAL_ADDRESS;
    values[F].latestKnown := true;
    values[F].latest := INITIAL_ADDRESS;
  end;
  undefine owners;
  owners[INITIAL_ADDRESS] := F;
  owners[STALE_ADDRESS] := F;
  readErrorsLeft := READ_ERROR_COUNT;
  writeErrorsLeft := WRITE_ERROR_COUNT;
  issued := 0;
  otherIssued := 0;
  undefine requests;
end;

ruleset splitSlots : boolean; homeHoldsF : boolean do
  startstate "reset"
  begin
    Reset(splitSlots, homeHoldsF);
  end;
end;

-- request through P3

ruleset operation : Operation; fingerprint : Fingerprint; victim : WayIndex do
  rule "request"
    issued < REQUEST_COUNT
    & (BucketOf(fingerprint) = SharedBucket | (operation = Insert & otherIssued < OTHER_INSERT_COUNT))
    & FreeEntries() >= 1
    & FreeRows() >= 1
    & (InsertNeedsVictim(operation, fingerprint) -> VictimAllowed(victim))
    & (!InsertNeedsVictim(operation, fingerprint) -> victim = 0)
  ==>
  var
    id : RequestId;
    w : WayChoice;
    e : EntryChoice;
    wbEntry : EntryChoice;
  begin
    id := issued;
    issued := issued + 1;
    if BucketOf(fingerprint) = OtherBucket then
      otherIssued := otherIssued + 1;
    end;
    w := FindWay(fingerprint);
    e := FindEntry(fingerprint);

    -- ghost record at acceptance
    requests[id].answered := false;
    requests[id].operation := operation;
    requests[id].fingerprint := fingerprint;
    if operation = Lookup then
      requests[id].indexServed := !values[fingerprint].inCache;
      requests[id].expectedKnown := values[fingerprint].latestKnown;
      if values[fingerprint].latestKnown then
        requests[id].expected := values[fingerprint].latest;
      end;
      requests[id].loss := values[fingerprint].loss;
    else
      owners[InsertAddress(id)] := fingerprint;
      values[fingerprint].latestKnown := true;
      values[fingerprint].latest := InsertAddress(id);
      values[fingerprint].inCache := true;
      values[fingerprint].loss := Kept;
    end;

    if operation = Lookup then
      if w != WAY_COUNT then
        Respond(id, Present, ways[w].address);
      elsif e != ENTRY_COUNT then
        Append(e, operation, id);
      else
        Allocate(ReadIssue, fingerprint, e);
        Append(e, operation, id);
      end;
    else
      if w != WAY_COUNT then
        ways[w].dirty := true;
        ways[w].address := InsertAddress(id);
      elsif e != ENTRY_COUNT then
        Append(e, operation, id);
        entries[e].hasInsert := true;
        entries[e].insertAddress := InsertAddress(id);
      else
        if ways[victim].valid & ways[victim].dirty then
          Allocate(WbIssue, ways[victim].fingerprint, wbEntry);
          entries[wbEntry].writeAddress := ways[victim].address;
          Evict(victim);
        end;
        ways[victim].valid := true;
        ways[victim].fingerprint := fingerprint;
        ways[victim].dirty := true;
        ways[victim].address := InsertAddress(id);
      end;
      Respond(id, Stored, InsertAddress(id));
    end;
  end;
end;

-- bucket read on ar

ruleset e : EntryIndex do
  rule "ar"
    entries[e].state = ReadIssue
  ==>
  begin
    if reads[e].outstanding then
      error "second read outstanding on one ID";
    end;
    reads[e].outstanding := true;
    reads[e].bucket := BucketOf(entries[e].fingerprint);
    reads[e].beat := 0;
    entries[e].state := ReadWait;
    ClearRead(e);
  end;
end;

-- r beats, any read in any order, beats of one read in order

ruleset e : EntryIndex; failed : boolean do
  rule "r"
    reads[e].outstanding & (failed -> readErrorsLeft > 0)
  ==>
  var
    beat : BeatIndex;
    last : boolean;
    slot : SlotIndex;
    match : boolean;
  begin
    beat := reads[e].beat;
    last := beat = 1;
    if failed then
      readErrorsLeft := readErrorsLeft - 1;
    end;

    if entries[e].state != ReadWait then
      error "R beat for an entry that is not in read wait";
    end;
    if entries[e].beats != beat then
      error "R beat out of order";
    end;

    alias entry : entries[e] do
      if reads[e].bucket = SharedBucket then
        for half : 0..1 do
          slot := 2 * beat + half;
          match := slots[slot].valid & slots[slot].fingerprint = entry.fingerprint;
          if match & slot = HomeSlot(entry.fingerprint) then
            entry.found := true;
            entry.foundAddress := slots[slot].address;
          elsif match & LOWEST_SLOT_FALLBACK & !entry.found then
            entry.found := true;
            entry.foundAddress := slots[slot].address;
          end;
        end;
      end;
      if failed then
        entry.readError := true;
      end;
      if last then
        entry.state := FillReady;
        undefine entry.beats;
      else
        entry.beats := 1;
      end;
    end;

    if last then
      undefine reads[e];
      reads[e].outstanding := false;
    else
      reads[e].beat := 1;
    end;
  end;
end;

-- fill, one at a time with the walk

ruleset e : EntryIndex; victim : WayIndex do
  rule "fill"
    entries[e].state = FillReady
    & !walk.active
    & (FillHasValue(e) -> VictimAllowed(victim))
    & (!FillHasValue(e) -> victim = 0)
  ==>
  var
    fill : Way;
    old : Way;
  begin
    fill.valid := FillHasValue(e);
    fill.fingerprint := entries[e].fingerprint;
    fill.dirty := entries[e].hasInsert;
    if entries[e].hasInsert then
      fill.address := entries[e].insertAddress;
    elsif fill.valid then
      fill.address := entries[e].foundAddress;
    else
      undefine fill;
      fill.valid := false;
    end;

    -- the walk takes the list and the bucket answer
    walk.active := true;
    walk.rows := entries[e].rows;
    walk.rowCount := entries[e].rowCount;
    undefine walk.lastRow;
    if entries[e].readError then
      walk.status := Failed;
      undefine walk.address;
    elsif entries[e].found then
      walk.status := Present;
      walk.address := entries[e].foundAddress;
    else
      walk.status := Absent;
      undefine walk.address;
    end;

    ClearEntry(e);
    if fill.valid then
      old := ways[victim];
      if old.valid & old.dirty then
        entries[e].state := WbIssue;
        entries[e].fingerprint := old.fingerprint;
        entries[e].writeAddress := old.address;
        entries[e].rowCount := 0;
        entries[e].hasInsert := false;
        Evict(victim);
      end;
      ways[victim] := fill;
    end;
  end;
end;

-- walk, one row a step

rule "walk"
  walk.active
==>
var
  id : RequestId;
begin
  id := walk.rows[0].id;
  if !isundefined(walk.lastRow) then
    if id <= walk.lastRow then
      error "waiting list answered out of acceptance order";
    end;
  end;
  walk.lastRow := id;

  if walk.rows[0].kind = Lookup then
    if walk.status = Present then
      Respond(id, Present, walk.address);
    else
      Respond(id, walk.status, INITIAL_ADDRESS);
    end;
  else
    walk.status := Present;
    walk.address := InsertAddress(id);
  end;

  for r : 0..ROW_COUNT - 2 do
    if r + 1 < walk.rowCount then
      walk.rows[r] := walk.rows[r + 1];
    else
      undefine walk.rows[r];
    end;
  end;
  undefine walk.rows[ROW_COUNT - 1];
  walk.rowCount := walk.rowCount - 1;
  if walk.rowCount = 0 then
    undefine walk;
    walk.active := false;
  end;
end;

-- write-back on aw and w, to the home slot

ruleset e : EntryIndex do
  rule "aw"
    entries[e].state = WbIssue
  ==>
  begin
    if writes[e].outstanding then
      error "second write outstanding on one ID";
    end;
    writes[e].outstanding := true;
    writes[e].bucket := BucketOf(entries[e].fingerprint);
    writes[e].slot := HomeSlot(entries[e].fingerprint);
    writes[e].fingerprint := entries[e].fingerprint;
    writes[e].address := entries[e].writeAddress;
    writes[e].landed := false;
    entries[e].state := WbWait;
  end;
end;

-- memory applies a write, in any order against reads

ruleset e : EntryIndex do
  rule "write lands"
    writes[e].outstanding & !writes[e].landed
  ==>
  begin
    alias write : writes[e] do
      if write.bucket = SharedBucket then
        alias slot : slots[write.slot] do
          if slot.valid & slot.fingerprint != write.fingerprint then
            MarkLoss(slot.fingerprint, slot.address, Replaced);
          end;
          slot.valid := true;
          slot.fingerprint := write.fingerprint;
          slot.address := write.address;
        end;
      end;
      write.landed := true;
    end;
  end;
end;

-- b, where an error may or may not have written the slot

ruleset e : EntryIndex; failed : boolean do
  rule "b"
    writes[e].outstanding
    & (failed -> writeErrorsLeft > 0)
    & (!failed -> writes[e].landed)
  ==>
  begin
    if failed then
      writeErrorsLeft := writeErrorsLeft - 1;
      if !writes[e].landed then
        MarkLoss(writes[e].fingerprint, writes[e].address, WriteFailed);
      end;
    end;
    undefine writes[e];
    writes[e].outstanding := false;

    if entries[e].state != WbWait then
      error "B for an entry that is not in write-back wait";
    end;
    undefine entries[e].writeAddress;
    if entries[e].rowCount = 0 then
      ClearEntry(e);
    else
      entries[e].state := ReadIssue;
    end;
  end;
end;

-- ownership

invariant "a fingerprint is in at most one entry"
  forall a : EntryIndex do
    forall b : EntryIndex do
      (a < b & entries[a].state != Free & entries[b].state != Free)
      -> entries[a].fingerprint != entries[b].fingerprint
    end
  end;

invariant "a fingerprint in an entry is in no way"
  forall e : EntryIndex do
    forall w : WayIndex do
      (entries[e].state != Free & ways[w].valid)
      -> entries[e].fingerprint != ways[w].fingerprint
    end
  end;

invariant "no two valid ways with one tag"
  forall a : WayIndex do
    forall b : WayIndex do
      (a < b & ways[a].valid & ways[b].valid)
      -> ways[a].fingerprint != ways[b].fingerprint
    end
  end;

-- collisions that must stay reachable

cover "both entries in use"
  forall e : EntryIndex do entries[e].state != Free end;

cover "every waiting-list row in use"
  FreeRows() = 0;

cover "a lookup waits on a write-back"
  exists e : EntryIndex do (entries[e].state = WbIssue | entries[e].state = WbWait) & entries[e].rowCount > 0 end;

cover "a read and a write-back of the shared bucket outstanding together"
  exists a : EntryIndex do
    exists b : EntryIndex do
      reads[a].outstanding & reads[a].bucket = SharedBucket
      & writes[b].outstanding & writes[b].bucket = SharedBucket
    end
  end;

cover "a read error on a list with a merged insert"
  exists e : EntryIndex do entries[e].state = FillReady & entries[e].readError & entries[e].hasInsert end;

cover "a value replaced by another write-back"
  exists f : Fingerprint do values[f].loss = Replaced end;

cover "a value lost to a write error"
  exists f : Fingerprint do values[f].loss = WriteFailed end;

-- every request answered and nothing outstanding, so the engine starts
-- again; any other state without a way forward is a deadlock
rule "quiescent"
  Quiescent()
==>
begin
  Reset(split, homeStart);
end;
