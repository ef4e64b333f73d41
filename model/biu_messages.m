-- Nederland-BIU message model

const
  EntryCount: 3;
  SlotCount: 2;
  IdCount: 2;
  LineCount: 2;
  QueueDepth: 2;
  StoreBudget: 5;
  BarrierBudget: 2;

  -- 0 is A0, 1 is A1, where a DMB LD closes no entry
  Revision: 0;

type
  Entry: scalarset(EntryCount);
  Slot: scalarset(SlotCount);
  StreamId: scalarset(IdCount);
  Line: scalarset(LineCount);
  StoreTag: 0..StoreBudget - 1;
  StoreCount: 0..StoreBudget;
  BarrierCount: 0..BarrierBudget;
  SlotDepth: 0..SlotCount;

  MemoryType: enum { Normal, DeviceGRE, DeviceNGNRE };
  BarrierKind: enum { DMB, DMBLD, DSB };
  EntryState: enum { Free, Open, Closed, Draining };
  Place: enum { Queued, InEntry, InSlot, Done };

  -- Every store the LSU sends is kept here in program order, so the
  -- tag is also the version number that memory records for its line.
  StoreRecord: record
    line: Line;
    memoryType: MemoryType;
    id: StreamId;
    fence: BarrierCount;
    epoch: BarrierCount;
    place: Place;
    entry: Entry;
    slot: Slot;
  end;

  QueueItem: record
    isStore: boolean;
    tag: StoreTag;
    barrier: BarrierKind;
  end;

  Row: record
    entryDep: array [Entry] of boolean;
    entryOrder: array [Entry] of boolean;
    slotDep: array [Slot] of boolean;
  end;

  EntryRecord: record
    state: EntryState;
    line: Line;
    memoryType: MemoryType;
    id: StreamId;
    first: StoreTag;
    last: StoreTag;
    row: Row;
  end;

  SlotRecord: record
    busy: boolean;
    line: Line;
    memoryType: MemoryType;
    id: StreamId;
    first: StoreTag;
    last: StoreTag;
    ahead: 0..SlotCount - 1;
  end;

  AxiWrite: record
    line: Line;
    first: StoreTag;
    last: StoreTag;
  end;

var
  -- LSU
  log: array [StoreTag] of StoreRecord;
  issued: StoreCount;
  barriers: BarrierCount;
  fence: BarrierCount;
  epoch: BarrierCount;
  youngest: array [Line] of StoreTag;
  lsuDsbWait: boolean;

  -- intake queue
  intakeCount: 0..QueueDepth;
  intake: array [0..QueueDepth - 1] of QueueItem;

  -- entries, slots and the ordering matrix
  entries: array [Entry] of EntryRecord;
  slots: array [Slot] of SlotRecord;
  shadow: Row;
  dsbActive: boolean;
  dsbWait: Row;

  -- AXI write channels and the subordinate
  axiCount: array [StreamId] of SlotDepth;
  axiQueue: array [StreamId] of array [0..SlotCount - 1] of AxiWrite;
  memory: array [Line] of StoreTag;

  -- completion channel
  cplMessage: boolean;
  rested: boolean;

-- helpers

function ClosesEntries(kind: BarrierKind): boolean;
begin
  return Revision = 0 | kind != DMBLD;
end;

function Merges(memoryType: MemoryType): boolean;
begin
  return memoryType = Normal | memoryType = DeviceGRE;
end;

function IsDevice(memoryType: MemoryType): boolean;
begin
  return memoryType != Normal;
end;

function Live(e: Entry): boolean;
begin
  return entries[e].state = Open | entries[e].state = Closed;
end;

function RowEmpty(row: Row): boolean;
begin
  return (forall e: Entry do !row.entryDep[e] & !row.entryOrder[e] end)
       & (forall s: Slot do !row.slotDep[s] end);
end;

procedure ClearRow(var row: Row);
begin
  for e: Entry do
    row.entryDep[e] := false;
    row.entryOrder[e] := false;
  end;
  for s: Slot do
    row.slotDep[s] := false;
  end;
end;

procedure MoveColumn(var row: Row; e: Entry; s: Slot);
begin
  if row.entryDep[e] then
    row.entryDep[e] := false;
    row.slotDep[s] := true;
  end;
  row.entryOrder[e] := false;
end;

function HasFreeEntry(): boolean;
begin
  return exists e: Entry do entries[e].state = Free end;
end;

function HasFreeSlot(): boolean;
begin
  return exists s: Slot do !slots[s].busy end;
end;

function MergeTarget(tag: StoreTag): boolean;
begin
  return Merges(log[tag].memoryType)
       & exists e: Entry do
           entries[e].state = Open
           & entries[e].line = log[tag].line
           & entries[e].memoryType = log[tag].memoryType
           & entries[e].id = log[tag].id
         end;
end;

function Settled(): boolean;
begin
  return forall e: Entry do entries[e].state != Draining end;
end;

function LsuFinished(): boolean;
begin
  return issued = StoreBudget & barriers = BarrierBudget & intakeCount = 0;
end;

function Quiescent(): boolean;
begin
  return intakeCount = 0
       & (forall e: Entry do entries[e].state = Free end)
       & (forall s: Slot do !slots[s].busy end)
       & (forall i: StreamId do axiCount[i] = 0 end)
       & !dsbActive
       & !cplMessage
       & !lsuDsbWait;
end;

-- Check the interface order rules for store k as its AW is issued.
procedure CheckAwOrder(k: StoreTag; s: Slot);
begin
  for j: StoreTag do
    if j < k & j < issued & log[j].place != Done
       & !(log[j].place = InSlot & log[j].slot = s) then
      if log[j].line = log[k].line then
        error "same-line order: AW before an older store's B response";
      end;
      if log[j].fence < log[k].fence then
        error "barrier order: AW before a store ahead of the barrier has its B response";
      end;
      if log[j].memoryType = DeviceNGNRE & log[k].memoryType = DeviceNGNRE
         & log[j].id != log[k].id then
        error "Device-nGnRE order: AW before an older store of another ID has its B response";
      end;
      if IsDevice(log[j].memoryType) & IsDevice(log[k].memoryType)
         & log[j].id = log[k].id & log[j].place != InSlot then
        error "Device order: AW ahead of an older Device store of its ID";
      end;
    end;
  end;
end;

startstate
begin
  undefine log;
  issued := 0;
  barriers := 0;
  fence := 0;
  epoch := 0;
  undefine youngest;
  lsuDsbWait := false;

  intakeCount := 0;
  undefine intake;

  undefine entries;
  for e: Entry do
    entries[e].state := Free;
    ClearRow(entries[e].row);
  end;
  undefine slots;
  for s: Slot do
    slots[s].busy := false;
  end;
  ClearRow(shadow);
  dsbActive := false;
  ClearRow(dsbWait);

  for i: StreamId do
    axiCount[i] := 0;
  end;
  undefine axiQueue;
  undefine memory;

  cplMessage := false;
  rested := false;
end;

-- Send a store from the LSU
ruleset line: Line; memoryType: MemoryType; id: StreamId do
  rule "LSU store"
    Settled() & issued < StoreBudget & !lsuDsbWait & intakeCount < QueueDepth
  ==>
  begin
    log[issued].line := line;
    log[issued].memoryType := memoryType;
    log[issued].id := id;
    log[issued].fence := fence;
    log[issued].epoch := epoch;
    log[issued].place := Queued;
    youngest[line] := issued;

    intake[intakeCount].isStore := true;
    intake[intakeCount].tag := issued;
    intakeCount := intakeCount + 1;
    issued := issued + 1;
  end;
end;

-- Send a barrier from the LSU
ruleset kind: BarrierKind do
  rule "LSU barrier"
    Settled() & barriers < BarrierBudget & !lsuDsbWait & intakeCount < QueueDepth
  ==>
  begin
    intake[intakeCount].isStore := false;
    intake[intakeCount].barrier := kind;
    intakeCount := intakeCount + 1;
    barriers := barriers + 1;

    if kind != DMBLD then
      fence := fence + 1;
    end;
    if ClosesEntries(kind) then
      epoch := epoch + 1;
    end;
    if kind = DSB then
      lsuDsbWait := true;
    end;
  end;
end;

-- Merge or allocate the store at the head of the queue
rule "intake store"
  Settled() & intakeCount > 0 & intake[0].isStore
  & (MergeTarget(intake[0].tag) | HasFreeEntry())
==>
var
  tag: StoreTag;
  done: boolean;
begin
  tag := intake[0].tag;
  done := false;

  -- merge into the open entry of its line
  if Merges(log[tag].memoryType) then
    for e: Entry do
      if !done & entries[e].state = Open
         & entries[e].line = log[tag].line
         & entries[e].memoryType = log[tag].memoryType
         & entries[e].id = log[tag].id then
        entries[e].last := tag;
        log[tag].place := InEntry;
        log[tag].entry := e;
        done := true;
      end;
    end;
  end;

  -- allocate a free entry
  if !done then
    for n: Entry do
      if !done & entries[n].state = Free then
        ClearRow(entries[n].row);

        for e: Entry do
          if Live(e) then
            -- depend on the older holder of the line
            if entries[e].line = log[tag].line then
              entries[n].row.entryDep[e] := true;
              entries[e].state := Closed;
            end;

            -- depend on Device-nGnRE entries of other IDs
            if log[tag].memoryType = DeviceNGNRE & entries[e].memoryType = DeviceNGNRE
               & entries[e].id != log[tag].id then
              entries[n].row.entryDep[e] := true;
            end;

            -- keep Device order within the ID
            if IsDevice(log[tag].memoryType) & IsDevice(entries[e].memoryType)
               & entries[e].id = log[tag].id then
              entries[n].row.entryOrder[e] := true;
              entries[e].state := Closed;
            end;

            if shadow.entryDep[e] then
              entries[n].row.entryDep[e] := true;
            end;
          end;
        end;

        for s: Slot do
          if slots[s].busy then
            if slots[s].line = log[tag].line then
              entries[n].row.slotDep[s] := true;
            end;
            if log[tag].memoryType = DeviceNGNRE & slots[s].memoryType = DeviceNGNRE
               & slots[s].id != log[tag].id then
              entries[n].row.slotDep[s] := true;
            end;
            if shadow.slotDep[s] then
              entries[n].row.slotDep[s] := true;
            end;
          end;
        end;

        entries[n].line := log[tag].line;
        entries[n].memoryType := log[tag].memoryType;
        entries[n].id := log[tag].id;
        entries[n].first := tag;
        entries[n].last := tag;
        if Merges(log[tag].memoryType) then
          entries[n].state := Open;
        else
          entries[n].state := Closed;
        end;
        log[tag].place := InEntry;
        log[tag].entry := n;
        done := true;
      end;
    end;
  end;

  -- pop the queue
  for i: 0..QueueDepth - 2 do
    if i + 1 < intakeCount then
      intake[i] := intake[i + 1];
    end;
  end;
  undefine intake[intakeCount - 1];
  intakeCount := intakeCount - 1;
end;

-- Act on the barrier at the head of the queue
rule "intake barrier"
  Settled() & intakeCount > 0 & !intake[0].isStore
==>
var
  kind: BarrierKind;
begin
  kind := intake[0].barrier;
  if kind = DSB & dsbActive then
    error "second DSB while one is pending";
  end;

  -- close the open entries
  if ClosesEntries(kind) then
    for e: Entry do
      if entries[e].state = Open then
        entries[e].state := Closed;
      end;
    end;
  end;

  -- capture the shadow
  if kind != DMBLD then
    for e: Entry do
      shadow.entryDep[e] := Live(e);
      shadow.entryOrder[e] := false;
    end;
    for s: Slot do
      shadow.slotDep[s] := slots[s].busy;
    end;
  end;

  if kind = DSB then
    dsbWait := shadow;
    dsbActive := true;
  end;

  for i: 0..QueueDepth - 2 do
    if i + 1 < intakeCount then
      intake[i] := intake[i + 1];
    end;
  end;
  undefine intake[intakeCount - 1];
  intakeCount := intakeCount - 1;
end;

-- Close an open entry by timeout, pressure or disable
ruleset e: Entry do
  rule "entry close"
    Settled() & entries[e].state = Open
  ==>
  begin
    entries[e].state := Closed;
  end;
end;

-- Select a ready entry into a free slot and issue its AW
ruleset e: Entry do
  rule "drain select"
    Settled() & entries[e].state = Closed & RowEmpty(entries[e].row) & HasFreeSlot()
  ==>
  var
    done: boolean;
    ahead: SlotDepth;
  begin
    done := false;
    for s: Slot do
      if !done & !slots[s].busy then
        ahead := 0;
        for t: Slot do
          if slots[t].busy then
            if slots[t].id = entries[e].id then
              ahead := ahead + 1;
            end;
          end;
        end;

        slots[s].busy := true;
        slots[s].line := entries[e].line;
        slots[s].memoryType := entries[e].memoryType;
        slots[s].id := entries[e].id;
        slots[s].first := entries[e].first;
        slots[s].last := entries[e].last;
        slots[s].ahead := ahead;

        for k: StoreTag do
          if k < issued then
            if log[k].place = InEntry then
              if log[k].entry = e then
                log[k].place := InSlot;
                undefine log[k].entry;
                log[k].slot := s;
              end;
            end;
          end;
        end;

        -- move the column to the slot
        for r: Entry do
          MoveColumn(entries[r].row, e, s);
        end;
        MoveColumn(shadow, e, s);
        MoveColumn(dsbWait, e, s);

        -- check and send the AW
        for k: StoreTag do
          if k < issued then
            if log[k].place = InSlot then
              if log[k].slot = s then
                CheckAwOrder(k, s);
              end;
            end;
          end;
        end;
        axiQueue[entries[e].id][axiCount[entries[e].id]].line := entries[e].line;
        axiQueue[entries[e].id][axiCount[entries[e].id]].first := entries[e].first;
        axiQueue[entries[e].id][axiCount[entries[e].id]].last := entries[e].last;
        axiCount[entries[e].id] := axiCount[entries[e].id] + 1;
        done := true;
      end;
    end;
    entries[e].state := Draining;
  end;
end;

-- Finish the line read and free the entry. Every other rule waits while an
-- entry drains, because no check looks at a draining entry and letting
-- other steps interleave with the read only multiplies the states by four.
ruleset e: Entry do
  rule "entry read done"
    entries[e].state = Draining
  ==>
  begin
    undefine entries[e];
    entries[e].state := Free;
    ClearRow(entries[e].row);
  end;
end;

-- Write memory and return B, in order within one ID
ruleset id: StreamId do
  rule "B response"
    Settled() & axiCount[id] > 0
  ==>
  var
    write: AxiWrite;
    found: boolean;
    released: Slot;
  begin
    write := axiQueue[id][0];
    for i: 0..SlotCount - 2 do
      if i + 1 < axiCount[id] then
        axiQueue[id][i] := axiQueue[id][i + 1];
      end;
    end;
    undefine axiQueue[id][axiCount[id] - 1];
    axiCount[id] := axiCount[id] - 1;

    if !isundefined(memory[write.line]) then
      if write.first <= memory[write.line] then
        error "data: an older version overwrites a younger one";
      end;
    end;
    memory[write.line] := write.last;

    -- match the oldest outstanding slot of the ID
    found := false;
    for s: Slot do
      if slots[s].busy then
        if slots[s].id = id & slots[s].ahead = 0 then
          found := true;
          released := s;
        end;
      end;
    end;
    if !found then
      error "B response with no outstanding write on its ID";
    end;

    for k: StoreTag do
      if k < issued then
        if log[k].place = InSlot then
          if log[k].slot = released then
            undefine log[k];
            log[k].place := Done;
          end;
        end;
      end;
    end;

    for s: Slot do
      if slots[s].busy then
        if s != released & slots[s].id = id then
          slots[s].ahead := slots[s].ahead - 1;
        end;
      end;
    end;
    undefine slots[released];
    slots[released].busy := false;

    -- clear the slot column
    for r: Entry do
      entries[r].row.slotDep[released] := false;
    end;
    shadow.slotDep[released] := false;
    dsbWait.slotDep[released] := false;
  end;
end;

-- Complete the DSB once everything ahead of it has its B response
rule "DSB complete"
  Settled() & dsbActive & RowEmpty(dsbWait) & !cplMessage
==>
begin
  dsbActive := false;
  cplMessage := true;
end;

-- Hand the completion beat to the LSU
rule "LSU completion"
  Settled() & cplMessage
==>
begin
  if !lsuDsbWait then
    error "completion with no DSB pending";
  end;
  for k: StoreTag do
    if k < issued then
      if log[k].place != Done then
        error "DSB completed before an older store has its B response";
      end;
    end;
  end;
  lsuDsbWait := false;
  cplMessage := false;
end;

-- Toggle a bit once everything has drained, so that the verifier's
-- stuttering check flags only a state that can no longer drain.
rule "rest"
  Quiescent() & LsuFinished()
==>
begin
  rested := !rested;
end;

-- ownership

invariant "an entry holds stores of its own line, type and ID only"
  forall k: StoreTag do
    k < issued ->
      (log[k].place = InEntry ->
         (entries[log[k].entry].state != Free
          & entries[log[k].entry].line = log[k].line
          & entries[log[k].entry].memoryType = log[k].memoryType
          & entries[log[k].entry].id = log[k].id))
  end;

invariant "a slot holds stores of its own line, type and ID only"
  forall k: StoreTag do
    k < issued ->
      (log[k].place = InSlot ->
         (slots[log[k].slot].busy
          & slots[log[k].slot].line = log[k].line
          & slots[log[k].slot].memoryType = log[k].memoryType
          & slots[log[k].slot].id = log[k].id))
  end;

invariant "an entry holds stores of one barrier epoch"
  forall j: StoreTag do
    forall k: StoreTag do
      (j < issued & k < issued & log[j].place = InEntry & log[k].place = InEntry
       & log[j].entry = log[k].entry) -> log[j].epoch = log[k].epoch
    end
  end;

invariant "an open or closed entry holds a store"
  forall e: Entry do
    Live(e) ->
      exists k: StoreTag do
        k < issued & log[k].place = InEntry & log[k].entry = e
      end
  end;

invariant "a busy slot holds a store"
  forall s: Slot do
    slots[s].busy ->
      exists k: StoreTag do
        k < issued & log[k].place = InSlot & log[k].slot = s
      end
  end;

invariant "dependencies point at live entries and busy slots"
  forall r: Entry do
    (forall e: Entry do
       (entries[r].row.entryDep[e] | entries[r].row.entryOrder[e])
         -> (Live(r) & Live(e))
     end)
    & (forall s: Slot do
         entries[r].row.slotDep[s] -> (Live(r) & slots[s].busy)
       end)
  end
  & (forall e: Entry do (shadow.entryDep[e] | dsbWait.entryDep[e]) -> Live(e) end)
  & (forall s: Slot do (shadow.slotDep[s] | dsbWait.slotDep[s]) -> slots[s].busy end);

-- data

invariant "memory ends with the youngest store of each line"
  Quiescent() ->
    forall l: Line do
      isundefined(youngest[l]) | (!isundefined(memory[l]) & memory[l] = youngest[l])
    end;

