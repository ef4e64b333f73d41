-- Nederland-BIU pipeline model

const
  EntryCount: 3;
  SlotCount: 2;
  IdCount: 2;
  LineCount: 2;
  QueueDepth: 2;
  StoreBudget: 4;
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
  EntryRank: 0..EntryCount;

  MemoryType: enum { Normal, DeviceGRE, DeviceNGNRE };
  BarrierInput: enum { NoBarrier, DMB, DMBLD, DSB };
  EntryState: enum { Free, Open, Closed, Draining };
  SlotState: enum { Idle, Issued, Responded };
  Place: enum { Queued, InEntry, InSlot, Done };

  -- Every store the LSU sends is kept here in program order, so the
  -- tag is also the version number that memory records for its line.
  StoreRecord: record
    line: Line;
    memoryType: MemoryType;
    id: StreamId;
    fence: BarrierCount;
    place: Place;
    entry: Entry;
    slot: Slot;
  end;

  QueueItem: record
    hasStore: boolean;
    tag: StoreTag;
    barrier: BarrierInput;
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
    reads: 1..2;
    older: array [Entry] of boolean;
    row: Row;
  end;

  SlotRecord: record
    state: SlotState;
    line: Line;
    memoryType: MemoryType;
    id: StreamId;
    first: StoreTag;
    last: StoreTag;
    ahead: 0..SlotCount - 1;
  end;

  CycleInput: record
    store: boolean;
    line: Line;
    memoryType: MemoryType;
    id: StreamId;
    barrier: BarrierInput;
    response: boolean;
    responseId: StreamId;
    timeout: boolean;
  end;

var
  -- LSU
  log: array [StoreTag] of StoreRecord;
  issued: StoreCount;
  barriers: BarrierCount;
  fence: BarrierCount;
  youngest: array [Line] of StoreTag;
  lsuDsbWait: boolean;

  -- I0 intake queue
  intakeCount: 0..QueueDepth;
  intake: array [0..QueueDepth - 1] of QueueItem;
  dsbBlock: boolean;

  -- entries, ordering matrix, slots
  entries: array [Entry] of EntryRecord;
  slots: array [Slot] of SlotRecord;
  shadow: Row;

  -- drain select register
  moving: boolean;
  movingEntry: Entry;
  movingSlot: Slot;

  -- DSB completion pipeline
  dsbWaiting: boolean;
  allClear: boolean;
  cplValid: boolean;

  -- subordinate
  memory: array [Line] of StoreTag;
  rested: boolean;

-- helpers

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

-- A selected entry keeps its column until the move one cycle later.
function Held(e: Entry): boolean;
begin
  return Live(e) | (moving & e = movingEntry);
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

function OpenRank(e: Entry): EntryRank;
var
  rank: EntryRank;
begin
  rank := 0;
  for f: Entry do
    if entries[f].state = Open & entries[e].older[f] then
      rank := rank + 1;
    end;
  end;
  return rank;
end;

function Ready(): boolean;
begin
  return intakeCount < QueueDepth & !dsbBlock;
end;

function Quiescent(): boolean;
begin
  return intakeCount = 0
       & (forall e: Entry do entries[e].state = Free end)
       & (forall s: Slot do slots[s].state = Idle end)
       & !moving & !dsbWaiting & !allClear & !cplValid & !dsbBlock & !lsuDsbWait;
end;

function LsuFinished(): boolean;
begin
  return issued = StoreBudget & barriers = BarrierBudget;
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

-- One clock cycle. Every decision is taken first from the state at the
-- start of the cycle, then every register takes its new value.
procedure Cycle(var input: CycleInput);
var
  completing: boolean;
  clearing: boolean;
  cleared: boolean;
  closing: boolean;
  closed: Entry;
  releasing: boolean;
  released: Slot;
  responding: boolean;
  responded: Slot;
  selecting: boolean;
  selected: Entry;
  selectedSlot: Slot;
  acted: boolean;
  head: QueueItem;
  tag: StoreTag;
  merged: boolean;
  allocated: boolean;
  target: Entry;
  row: Row;
  conflict: array [Entry] of boolean;
  capture: boolean;
  captured: Row;
  ahead: 0..SlotCount;
begin
  -- read the DSB completion registers
  completing := cplValid;
  clearing := allClear;
  cleared := dsbWaiting & RowEmpty(shadow);

  -- find the entry that times out
  closing := false;
  if input.timeout then
    for e: Entry do
      if entries[e].state = Open & OpenRank(e) = 0 then
        closing := true;
        closed := e;
      end;
    end;
  end;

  -- find the slot held in the B register
  releasing := false;
  for s: Slot do
    if slots[s].state = Responded then
      releasing := true;
      released := s;
    end;
  end;

  -- match the B response to the oldest write of its ID
  responding := false;
  if input.response then
    for s: Slot do
      if slots[s].state = Issued then
        if slots[s].id = input.responseId & slots[s].ahead = 0 then
          responding := true;
          responded := s;
        end;
      end;
    end;
    if !responding then
      error "B response with no outstanding write on its ID";
    end;
  end;

  -- select the oldest ready entry and a free slot
  selecting := false;
  if !moving then
    for e: Entry do
      if entries[e].state = Closed & RowEmpty(entries[e].row) then
        if !exists f: Entry do
             entries[f].state = Closed & RowEmpty(entries[f].row) & entries[e].older[f]
           end then
          selecting := true;
          selected := e;
        end;
      end;
    end;
    if selecting then
      selecting := false;
      for s: Slot do
        if slots[s].state = Idle then
          selecting := true;
          selectedSlot := s;
        end;
      end;

      -- Take the slot being released when there is one, so that its reuse
      -- in the release cycle is always explored.
      if releasing then
        selecting := true;
        selectedSlot := released;
      end;
    end;
  end;

  -- merge or allocate the store at the head of the queue
  acted := false;
  merged := false;
  allocated := false;
  capture := false;
  for e: Entry do
    conflict[e] := false;
  end;
  if intakeCount > 0 then
    head := intake[0];
    acted := true;

    if head.hasStore then
      tag := head.tag;

      if Merges(log[tag].memoryType) then
        for e: Entry do
          if entries[e].state = Open
             & entries[e].line = log[tag].line
             & entries[e].memoryType = log[tag].memoryType
             & entries[e].id = log[tag].id then
            merged := true;
            target := e;
          end;
        end;
      end;

      if !merged then
        for e: Entry do
          if entries[e].state = Free then
            allocated := true;
            target := e;
          end;
        end;
        acted := allocated;
      end;

      if allocated then
        ClearRow(row);
        for e: Entry do
          if Held(e) then
            -- depend on the older holder of the line
            if entries[e].line = log[tag].line then
              row.entryDep[e] := true;
              conflict[e] := entries[e].state = Open;
            end;

            -- depend on Device-nGnRE entries of other IDs
            if log[tag].memoryType = DeviceNGNRE & entries[e].memoryType = DeviceNGNRE
               & entries[e].id != log[tag].id then
              row.entryDep[e] := true;
            end;

            -- keep Device order within the ID
            if IsDevice(log[tag].memoryType) & IsDevice(entries[e].memoryType)
               & entries[e].id = log[tag].id then
              row.entryOrder[e] := true;
              conflict[e] := conflict[e] | entries[e].state = Open;
            end;

            if shadow.entryDep[e] then
              row.entryDep[e] := true;
            end;
          end;
        end;
        for s: Slot do
          if slots[s].state != Idle then
            if slots[s].line = log[tag].line then
              row.slotDep[s] := true;
            end;
            if log[tag].memoryType = DeviceNGNRE & slots[s].memoryType = DeviceNGNRE
               & slots[s].id != log[tag].id then
              row.slotDep[s] := true;
            end;
            if shadow.slotDep[s] then
              row.slotDep[s] := true;
            end;
          end;
        end;

        -- take this cycle's column move and slot clear
        if moving then
          MoveColumn(row, movingEntry, movingSlot);
        end;
        if releasing then
          row.slotDep[released] := false;
        end;
      end;
    end;

    -- capture the barrier shadow, including this cycle's entry
    if acted & (head.barrier = DMB | head.barrier = DSB) then
      capture := true;
      ClearRow(captured);
      for e: Entry do
        captured.entryDep[e] := Held(e) | (allocated & e = target);
      end;
      for s: Slot do
        captured.slotDep[s] := slots[s].state != Idle;
      end;
      if moving then
        MoveColumn(captured, movingEntry, movingSlot);
      end;
      if releasing then
        captured.slotDep[released] := false;
      end;
    end;
  end;

  -- write memory and register the B response
  if responding then
    if !isundefined(memory[slots[responded].line]) then
      if slots[responded].first <= memory[slots[responded].line] then
        error "data: an older version overwrites a younger one";
      end;
    end;
    memory[slots[responded].line] := slots[responded].last;

    for k: StoreTag do
      if k < issued then
        if log[k].place = InSlot then
          if log[k].slot = responded then
            undefine log[k];
            log[k].place := Done;
          end;
        end;
      end;
    end;
    for s: Slot do
      if slots[s].state = Issued then
        if s != responded & slots[s].id = input.responseId then
          slots[s].ahead := slots[s].ahead - 1;
        end;
      end;
    end;
    slots[responded].state := Responded;
  end;

  -- release the slot
  if releasing then
    undefine slots[released];
    slots[released].state := Idle;
  end;

  -- push the AW and write the slot tags of the last select
  if moving then
    if slots[movingSlot].state != Idle then
      error "select took a slot that is still busy";
    end;
    ahead := 0;
    for s: Slot do
      if slots[s].state = Issued then
        if slots[s].id = entries[movingEntry].id then
          ahead := ahead + 1;
        end;
      end;
    end;
    slots[movingSlot].state := Issued;
    slots[movingSlot].line := entries[movingEntry].line;
    slots[movingSlot].memoryType := entries[movingEntry].memoryType;
    slots[movingSlot].id := entries[movingEntry].id;
    slots[movingSlot].first := entries[movingEntry].first;
    slots[movingSlot].last := entries[movingEntry].last;
    slots[movingSlot].ahead := ahead;

    for k: StoreTag do
      if k < issued then
        if log[k].place = InEntry then
          if log[k].entry = movingEntry then
            log[k].place := InSlot;
            undefine log[k].entry;
            log[k].slot := movingSlot;
            CheckAwOrder(k, movingSlot);
          end;
        end;
      end;
    end;
  end;

  -- finish line reads
  for e: Entry do
    if entries[e].state = Draining then
      if entries[e].reads = 1 then
        undefine entries[e];
        entries[e].state := Free;
        ClearRow(entries[e].row);
        for f: Entry do
          entries[e].older[f] := false;
        end;
      else
        entries[e].reads := 1;
      end;
    end;
  end;
  for e: Entry do
    for f: Entry do
      if entries[f].state = Free then
        entries[e].older[f] := false;
      end;
    end;
  end;

  -- move and clear columns in the rows that exist
  for r: Entry do
    if moving then
      MoveColumn(entries[r].row, movingEntry, movingSlot);
    end;
    if releasing then
      entries[r].row.slotDep[released] := false;
    end;
  end;
  if moving then
    MoveColumn(shadow, movingEntry, movingSlot);
  end;
  if releasing then
    shadow.slotDep[released] := false;
  end;

  -- register the select and start the reads
  if selecting then
    entries[selected].state := Draining;
    entries[selected].reads := 2;
    moving := true;
    movingEntry := selected;
    movingSlot := selectedSlot;
  else
    moving := false;
    undefine movingEntry;
    undefine movingSlot;
  end;

  -- write the entry table
  for e: Entry do
    if conflict[e] then
      entries[e].state := Closed;
    end;
  end;
  if merged then
    entries[target].last := tag;
    log[tag].place := InEntry;
    log[tag].entry := target;
  end;
  if allocated then
    entries[target].row := row;
    for f: Entry do
      entries[target].older[f] := entries[f].state != Free & f != target;
    end;
    entries[target].line := log[tag].line;
    entries[target].memoryType := log[tag].memoryType;
    entries[target].id := log[tag].id;
    entries[target].first := tag;
    entries[target].last := tag;
    if Merges(log[tag].memoryType) then
      entries[target].state := Open;
    else
      entries[target].state := Closed;
    end;
    log[tag].place := InEntry;
    log[tag].entry := target;
  end;

  -- close every open entry at a barrier
  if acted & head.barrier != NoBarrier & (Revision = 0 | head.barrier != DMBLD) then
    for e: Entry do
      if entries[e].state = Open then
        entries[e].state := Closed;
      end;
    end;
  end;
  if capture then
    shadow := captured;
    if head.barrier = DSB then
      if dsbWaiting then
        error "second DSB while one is pending";
      end;
      dsbWaiting := true;
    end;
  end;

  -- pop the queue
  if acted then
    for i: 0..QueueDepth - 2 do
      if i + 1 < intakeCount then
        intake[i] := intake[i + 1];
      end;
    end;
    undefine intake[intakeCount - 1];
    intakeCount := intakeCount - 1;
  end;

  -- close by timeout or pressure
  if closing then
    entries[closed].state := Closed;
  end;

  -- hand the completion beat to the LSU
  if completing then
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
    dsbBlock := false;
  end;
  cplValid := clearing;
  allClear := cleared;
  if cleared then
    dsbWaiting := false;
  end;

  -- accept one item into I0
  if input.store | input.barrier != NoBarrier then
    if input.store then
      log[issued].line := input.line;
      log[issued].memoryType := input.memoryType;
      log[issued].id := input.id;
      log[issued].fence := fence;
      log[issued].place := Queued;
      youngest[input.line] := issued;
      intake[intakeCount].hasStore := true;
      intake[intakeCount].tag := issued;
      issued := issued + 1;
    else
      intake[intakeCount].hasStore := false;
    end;

    intake[intakeCount].barrier := input.barrier;
    if input.barrier != NoBarrier then
      barriers := barriers + 1;
      if input.barrier != DMBLD then
        fence := fence + 1;
      end;
      if input.barrier = DSB then
        lsuDsbWait := true;
        dsbBlock := true;
      end;
    end;
    intakeCount := intakeCount + 1;
  end;
end;

function StoreAllowed(barrier: BarrierInput): boolean;
begin
  return Ready() & issued < StoreBudget
       & (barrier = NoBarrier | barriers < BarrierBudget);
end;

function BarrierAllowed(barrier: BarrierInput): boolean;
begin
  return barrier = NoBarrier | (Ready() & barriers < BarrierBudget);
end;

function TimeoutAllowed(timeout: boolean): boolean;
begin
  return !timeout | exists e: Entry do entries[e].state = Open end;
end;

function ResponseAllowed(id: StreamId): boolean;
begin
  return exists s: Slot do slots[s].state = Issued & slots[s].id = id end;
end;

startstate
begin
  undefine log;
  issued := 0;
  barriers := 0;
  fence := 0;
  undefine youngest;
  lsuDsbWait := false;

  intakeCount := 0;
  undefine intake;
  dsbBlock := false;

  undefine entries;
  for e: Entry do
    entries[e].state := Free;
    ClearRow(entries[e].row);
    for f: Entry do
      entries[e].older[f] := false;
    end;
  end;
  undefine slots;
  for s: Slot do
    slots[s].state := Idle;
  end;
  ClearRow(shadow);

  moving := false;
  undefine movingEntry;
  undefine movingSlot;

  dsbWaiting := false;
  allClear := false;
  cplValid := false;

  undefine memory;
  rested := false;
end;

-- Run one cycle with a store from the LSU
ruleset line: Line; memoryType: MemoryType; id: StreamId;
        barrier: BarrierInput; timeout: boolean do
  rule "cycle, store"
    StoreAllowed(barrier) & TimeoutAllowed(timeout)
  ==>
  var
    input: CycleInput;
  begin
    undefine input;
    input.store := true;
    input.line := line;
    input.memoryType := memoryType;
    input.id := id;
    input.barrier := barrier;
    input.response := false;
    input.timeout := timeout;
    Cycle(input);
  end;

  ruleset responseId: StreamId do
    rule "cycle, store and B"
      StoreAllowed(barrier) & TimeoutAllowed(timeout) & ResponseAllowed(responseId)
    ==>
    var
      input: CycleInput;
    begin
      undefine input;
      input.store := true;
      input.line := line;
      input.memoryType := memoryType;
      input.id := id;
      input.barrier := barrier;
      input.response := true;
      input.responseId := responseId;
      input.timeout := timeout;
      Cycle(input);
    end;
  end;
end;

-- Run one cycle without a store from the LSU
ruleset barrier: BarrierInput; timeout: boolean do
  rule "cycle"
    BarrierAllowed(barrier) & TimeoutAllowed(timeout)
  ==>
  var
    input: CycleInput;
  begin
    undefine input;
    input.store := false;
    input.barrier := barrier;
    input.response := false;
    input.timeout := timeout;
    Cycle(input);
  end;

  ruleset responseId: StreamId do
    rule "cycle, B"
      BarrierAllowed(barrier) & TimeoutAllowed(timeout) & ResponseAllowed(responseId)
    ==>
    var
      input: CycleInput;
    begin
      undefine input;
      input.store := false;
      input.barrier := barrier;
      input.response := true;
      input.responseId := responseId;
      input.timeout := timeout;
      Cycle(input);
    end;
  end;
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
         (Held(log[k].entry)
          & entries[log[k].entry].line = log[k].line
          & entries[log[k].entry].memoryType = log[k].memoryType
          & entries[log[k].entry].id = log[k].id))
  end;

invariant "a slot holds stores of its own line, type and ID only"
  forall k: StoreTag do
    k < issued ->
      (log[k].place = InSlot ->
         (slots[log[k].slot].state != Idle
          & slots[log[k].slot].line = log[k].line
          & slots[log[k].slot].memoryType = log[k].memoryType
          & slots[log[k].slot].id = log[k].id))
  end;

invariant "an open or closed entry holds a store"
  forall e: Entry do
    Live(e) ->
      exists k: StoreTag do
        k < issued & log[k].place = InEntry & log[k].entry = e
      end
  end;

invariant "a busy slot holds a store until its B response"
  forall s: Slot do
    slots[s].state = Issued ->
      exists k: StoreTag do
        k < issued & log[k].place = InSlot & log[k].slot = s
      end
  end;

invariant "dependencies point at live entries and busy slots"
  forall r: Entry do
    (forall e: Entry do
       (entries[r].row.entryDep[e] | entries[r].row.entryOrder[e])
         -> (Live(r) & Held(e))
     end)
    & (forall s: Slot do
         entries[r].row.slotDep[s] -> (Live(r) & slots[s].state != Idle)
       end)
  end
  & (forall e: Entry do shadow.entryDep[e] -> Held(e) end)
  & (forall s: Slot do shadow.slotDep[s] -> slots[s].state != Idle end);

-- data

invariant "memory ends with the youngest store of each line"
  Quiescent() ->
    forall l: Line do
      isundefined(youngest[l]) | (!isundefined(memory[l]) & memory[l] = youngest[l])
    end;
