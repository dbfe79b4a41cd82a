-- Home read-modify-write pipeline

const
  -- design rules under test
  FORWARD_WAITERS: true;
  FORWARD_TAGS: true;
  SNOOP_TAG_WRITES: true;

  -- sizes
  ADDRESSES: 4;
  SETS: 2;
  WAYS: 2;
  LINES: 4;
  CORES: 2;
  BUFFER_ENTRIES: 2;
  CHOICES: 7;

  -- stages
  STAGE_TAG: 0;
  STAGE_MATCH: 1;
  STAGE_READ: 2;
  STAGE_EXECUTE: 3;
  STAGE_WRITE: 4;

type
  Address: 0..ADDRESSES-1;
  SetId: 0..SETS-1;
  Way: 0..WAYS-1;
  LineIndex: 0..LINES-1;
  CoreId: 0..CORES-1;
  Value: 0..1;
  StageId: 0..STAGE_WRITE;
  BufferIndex: 0..BUFFER_ENTRIES-1;
  BufferCount: 0..BUFFER_ENTRIES;
  Bitmap: array [CoreId] of boolean;
  Choice: 0..CHOICES-1;

  Kind: enum { OP_LOAD, OP_STORE, OP_ADD, OP_WAIT, OP_FREE };
  Status: enum { STATUS_OK, STATUS_REGISTERED, STATUS_NO_ROOM };
  Scenario: enum { SCENARIO_VALUES, SCENARIO_ALLOCATION, SCENARIO_WAITERS };
  Source: enum { SOURCE_WRITE_STAGE, SOURCE_HELD };

  Result: record
    status: Status;
    old: Value;
    wake: Bitmap;
  end;

  Operation: record
    full: boolean;
    kind: Kind;
    address: Address;
    core: CoreId;
    data: Value;
    expect: Result;

    -- tag row as read
    row: array [Way] of Address;

    -- way decision
    hit: boolean;
    allocate: boolean;
    no_room: boolean;
    way: Way;

    -- operands
    source: Source;
    operand: Value;
    bitmap: Bitmap;

    -- results
    result: Result;
    new_value: Value;
    new_bitmap: Bitmap;
    writes_value: boolean;
  end;

  BufferEntry: record
    index: LineIndex;
    value: Value;
  end;

var
  scenario: Scenario;
  stage: array [StageId] of Operation;

  -- tables
  tag_macro: array [SetId] of array [Way] of Address;
  valid: array [SetId] of array [Way] of boolean;
  value_macro: array [LineIndex] of Value;
  waiter_macro: array [LineIndex] of Bitmap;
  has_waiters: array [LineIndex] of boolean;
  buffer: array [BufferIndex] of BufferEntry;
  buffer_count: BufferCount;

  -- atomic reference
  reference_present: array [Address] of boolean;
  reference_value: array [Address] of Value;
  reference_waiters: array [Address] of Bitmap;

-- Address map

function SetOf(address: Address): SetId;
begin
  if address = ADDRESSES - 1 then
    return 1;
  end;
  return 0;
end;

function IndexOf(set: SetId; way: Way): LineIndex;
begin
  return set * WAYS + way;
end;

function OperationIndex(op: Operation): LineIndex;
begin
  return IndexOf(SetOf(op.address), op.way);
end;

-- Operations by scenario

procedure Input(choice: Choice; var kind: Kind; var address: Address; var core: CoreId);
begin
  core := 0;
  switch scenario
    case SCENARIO_VALUES:
      kind := OP_ADD;
      switch choice
        case 0: address := 0;
        case 1: address := 1;
        case 2: address := 3;
        else
          kind := OP_LOAD;
          address := 0;
      end;
    case SCENARIO_ALLOCATION:
      switch choice
        case 0:
          kind := OP_ADD;
          address := 0;
        case 1:
          kind := OP_LOAD;
          address := 1;
        case 2:
          kind := OP_LOAD;
          address := 2;
        case 3:
          kind := OP_FREE;
          address := 0;
        else
          kind := OP_FREE;
          address := 1;
      end;
    case SCENARIO_WAITERS:
      address := 0;
      switch choice
        case 0: kind := OP_WAIT;
        case 1:
          kind := OP_WAIT;
          core := 1;
        case 2: kind := OP_STORE;
        case 3: kind := OP_ADD;
        case 4: kind := OP_FREE;
        else
          kind := OP_WAIT;
          address := 3;
      end;
  end;
end;

function Offered(choice: Choice): boolean;
begin
  switch scenario
    case SCENARIO_VALUES:
      return choice < 4;
    case SCENARIO_ALLOCATION:
      return choice < 5;
  end;
  return choice < 6;
end;

function Empty(bitmap: Bitmap): boolean;
begin
  for k: CoreId do
    if bitmap[k] then
      return false;
    end;
  end;
  return true;
end;

procedure ClearBitmap(var bitmap: Bitmap);
begin
  for k: CoreId do
    bitmap[k] := false;
  end;
end;

-- Atomic reference

procedure Reference(var op: Operation);
var present: 0..WAYS;
var old: Value;
var new: Value;
begin
  ClearBitmap(op.expect.wake);
  op.expect.status := STATUS_OK;
  op.expect.old := 0;

  -- free of an absent line changes nothing
  if !reference_present[op.address] then
    if op.kind = OP_FREE then
      return;
    end;
    present := 0;
    for a: Address do
      if SetOf(a) = SetOf(op.address) & reference_present[a] then
        present := present + 1;
      end;
    end;
    if present = WAYS then
      op.expect.status := STATUS_NO_ROOM;
      return;
    end;
    reference_present[op.address] := true;
    reference_value[op.address] := 0;
    ClearBitmap(reference_waiters[op.address]);
  end;

  old := reference_value[op.address];
  op.expect.old := old;
  new := old;
  switch op.kind
    case OP_STORE:
      new := 1;
    case OP_ADD:
      new := 1 - old;
    case OP_WAIT:
      if op.data = old then
        reference_waiters[op.address][op.core] := true;
        op.expect.status := STATUS_REGISTERED;
      end;
    case OP_FREE:
      op.expect.wake := reference_waiters[op.address];
      ClearBitmap(reference_waiters[op.address]);
      reference_present[op.address] := false;
      return;
  end;

  if new != old then
    op.expect.wake := reference_waiters[op.address];
    ClearBitmap(reference_waiters[op.address]);
  end;
  reference_value[op.address] := new;
end;

-- Write-back buffer

function BufferSlot(index: LineIndex): 0..BUFFER_ENTRIES;
begin
  for i: BufferIndex do
    if i < buffer_count then
      if buffer[i].index = index then
        return i;
      end;
    end;
  end;
  return BUFFER_ENTRIES;
end;

procedure BufferWrite(index: LineIndex; value: Value);
var slot: 0..BUFFER_ENTRIES;
begin
  slot := BufferSlot(index);
  if slot < BUFFER_ENTRIES then
    buffer[slot].value := value;
  else
    assert buffer_count < BUFFER_ENTRIES "write-back buffer overflow";
    buffer[buffer_count].index := index;
    buffer[buffer_count].value := value;
    buffer_count := buffer_count + 1;
  end;
end;

-- Stage predicates

function WritesTag(op: Operation): boolean;
begin
  return op.full & op.allocate;
end;

function WritesWaiters(op: Operation): boolean;
begin
  return op.full & op.result.status = STATUS_REGISTERED;
end;

function TouchesLine(op: Operation): boolean;
begin
  return op.full & !op.no_room & (op.hit | op.allocate);
end;

function WillWriteValue(op: Operation): boolean;
begin
  return TouchesLine(op) & (op.allocate | op.kind = OP_STORE | op.kind = OP_ADD);
end;

procedure BufferDrain();
var busy: boolean;
begin
  for i: BufferIndex do
    if i < buffer_count then
      busy := false;
      for s := STAGE_READ to STAGE_WRITE do
        if WillWriteValue(stage[s]) then
          if OperationIndex(stage[s]) = buffer[i].index then
            busy := true;
          end;
        end;
      end;
      if !busy then
        value_macro[buffer[i].index] := buffer[i].value;
        for j: BufferIndex do
          if j >= i & j + 1 < buffer_count then
            buffer[j] := buffer[j + 1];
          end;
        end;
        undefine buffer[buffer_count - 1];
        buffer_count := buffer_count - 1;
        return;
      end;
    end;
  end;
end;

-- Read stage needs

function ReadNeedsLine(op: Operation): boolean;
begin
  return TouchesLine(op) & !op.allocate;
end;

function InFlightAhead(index: LineIndex): boolean;
begin
  return (TouchesLine(stage[STAGE_EXECUTE]) & OperationIndex(stage[STAGE_EXECUTE]) = index)
       | (TouchesLine(stage[STAGE_WRITE]) & OperationIndex(stage[STAGE_WRITE]) = index);
end;

function ReadsValueMacro(op: Operation): boolean;
var index: LineIndex;
begin
  if !ReadNeedsLine(op) then
    return false;
  end;
  index := OperationIndex(op);
  return !InFlightAhead(index) & BufferSlot(index) = BUFFER_ENTRIES;
end;

function ReadsWaiterMacro(op: Operation): boolean;
var index: LineIndex;
begin
  if !ReadNeedsLine(op) then
    return false;
  end;
  index := OperationIndex(op);
  if FORWARD_WAITERS & InFlightAhead(index) then
    return false;
  end;
  return has_waiters[index];
end;

-- Buffer room for everything past the read stage

function NeedsNewEntry(op: Operation; stage_id: StageId): boolean;
var index: LineIndex;
begin
  if !WillWriteValue(op) then
    return false;
  end;
  index := OperationIndex(op);
  if BufferSlot(index) < BUFFER_ENTRIES then
    return false;
  end;
  for s: StageId do
    if s > stage_id & WillWriteValue(stage[s]) then
      if OperationIndex(stage[s]) = index then
        return false;
      end;
    end;
  end;
  return true;
end;

function ReadStageHolds(): boolean;
var pending: 0..3;
begin
  alias op: stage[STAGE_READ] do
    if !op.full then
      return false;
    end;

    -- waiter macro is busy with the write stage
    if ReadsWaiterMacro(op) & WritesWaiters(stage[STAGE_WRITE]) then
      return true;
    end;

    -- keep an entry free for every write still to come
    pending := 0;
    for s: StageId do
      if s >= STAGE_READ & NeedsNewEntry(stage[s], s) then
        pending := pending + 1;
      end;
    end;
    return pending > BUFFER_ENTRIES - buffer_count & NeedsNewEntry(op, STAGE_READ);
  end;
end;

-- Way decision with set forwarding

procedure Decide(var op: Operation);
var live: array [Way] of boolean;
var tag: array [Way] of Address;
var set: SetId;
begin
  set := SetOf(op.address);
  for w: Way do
    live[w] := valid[set][w];
    tag[w] := op.row[w];
  end;

  -- apply decisions still in flight, oldest first
  if FORWARD_TAGS then
    for s := STAGE_WRITE to STAGE_READ by -1 do
      if stage[s].full & SetOf(stage[s].address) = set & !stage[s].no_room then
        if stage[s].allocate then
          live[stage[s].way] := true;
          tag[stage[s].way] := stage[s].address;
        elsif stage[s].kind = OP_FREE & stage[s].hit then
          live[stage[s].way] := false;
        end;
      end;
    end;
  end;

  op.hit := false;
  op.allocate := false;
  op.no_room := false;
  for w: Way do
    if !op.hit & live[w] & tag[w] = op.address then
      op.hit := true;
      op.way := w;
    end;
  end;
  if op.hit | op.kind = OP_FREE then
    return;
  end;
  for w: Way do
    if !op.allocate & !live[w] then
      op.allocate := true;
      op.way := w;
    end;
  end;
  op.no_room := !op.allocate;
end;

procedure Match(var op: Operation);
begin
  Decide(op);
  undefine op.row;
end;

-- Operand selection at the read stage

procedure SelectOperands(var op: Operation);
var index: LineIndex;
var slot: 0..BUFFER_ENTRIES;
begin
  op.source := SOURCE_HELD;
  op.operand := 0;
  ClearBitmap(op.bitmap);
  if !ReadNeedsLine(op) then
    return;
  end;
  index := OperationIndex(op);

  -- take the value from the youngest holder
  if TouchesLine(stage[STAGE_EXECUTE]) & OperationIndex(stage[STAGE_EXECUTE]) = index then
    op.source := SOURCE_WRITE_STAGE;
  elsif TouchesLine(stage[STAGE_WRITE]) & OperationIndex(stage[STAGE_WRITE]) = index then
    op.operand := stage[STAGE_WRITE].new_value;
    if FORWARD_WAITERS then
      op.bitmap := stage[STAGE_WRITE].new_bitmap;
    end;
  else
    slot := BufferSlot(index);
    if slot < BUFFER_ENTRIES then
      op.operand := buffer[slot].value;
    else
      op.operand := value_macro[index];
    end;
  end;

  -- read the waiter macro when nothing ahead holds the line
  if ReadsWaiterMacro(op) then
    op.bitmap := waiter_macro[index];
  end;
end;

-- Execute

procedure Apply(var op: Operation);
var old: Value;
var new: Value;
begin

  old := op.operand;
  op.result.old := old;
  op.new_bitmap := op.bitmap;
  new := old;
  switch op.kind
    case OP_STORE:
      new := 1;
    case OP_ADD:
      new := 1 - old;
    case OP_WAIT:
      if op.data = old then
        op.new_bitmap[op.core] := true;
        op.result.status := STATUS_REGISTERED;
      end;
    case OP_FREE:
      op.result.wake := op.bitmap;
      ClearBitmap(op.new_bitmap);
  end;
  if new != old then
    op.result.wake := op.bitmap;
    ClearBitmap(op.new_bitmap);
  end;
  op.new_value := new;
end;

procedure Execute(var op: Operation; ahead: Operation);
begin
  if op.source = SOURCE_WRITE_STAGE then
    op.operand := ahead.new_value;
    if FORWARD_WAITERS then
      op.bitmap := ahead.new_bitmap;
    end;
  end;

  ClearBitmap(op.result.wake);
  op.result.status := STATUS_OK;
  op.result.old := 0;
  op.writes_value := WillWriteValue(op);
  ClearBitmap(op.new_bitmap);
  op.new_value := 0;
  if op.no_room then
    op.result.status := STATUS_NO_ROOM;
  end;
  if TouchesLine(op) then
    Apply(op);
  end;

  assert op.result.status = op.expect.status "status differs from the reference";
  assert op.result.old = op.expect.old "value differs from the reference";
  assert op.result.wake = op.expect.wake "woken cores differ from the reference";

  -- drop what the write stage does not use
  undefine op.expect;
  undefine op.result.old;
  undefine op.result.wake;
  undefine op.source;
  undefine op.operand;
  undefine op.bitmap;
  undefine op.core;
  undefine op.data;
end;

-- Write-back

procedure WriteBack(op: Operation);
var index: LineIndex;
var set: SetId;
begin
  if !TouchesLine(op) then
    return;
  end;
  set := SetOf(op.address);
  index := OperationIndex(op);

  -- tag and valid
  if op.allocate then
    tag_macro[set][op.way] := op.address;
    valid[set][op.way] := true;
  end;
  if op.kind = OP_FREE then
    valid[set][op.way] := false;
  end;

  -- value into the buffer
  if op.writes_value then
    BufferWrite(index, op.new_value);
  end;

  -- waiters
  if op.result.status = STATUS_REGISTERED then
    waiter_macro[index] := op.new_bitmap;
  end;
  has_waiters[index] := !Empty(op.new_bitmap);
end;

procedure ClearStage(var op: Operation);
begin
  undefine op;
  op.full := false;
end;

-- One clock cycle

procedure Cycle(issue: boolean; kind: Kind; address: Address; core: CoreId);
var hold: boolean;
var value_read: boolean;
var tag_write: boolean;
var leaving: Operation;
var executing: Operation;
var reading: Operation;
var matching: Operation;
var set: SetId;
begin
  hold := ReadStageHolds();
  value_read := !hold & ReadsValueMacro(stage[STAGE_READ]);
  tag_write := WritesTag(stage[STAGE_WRITE]);

  -- evaluate every stage against the pipeline as it stands
  leaving := stage[STAGE_WRITE];
  executing := stage[STAGE_EXECUTE];
  if executing.full then
    Execute(executing, leaving);
  end;
  reading := stage[STAGE_READ];
  matching := stage[STAGE_MATCH];
  if !hold then
    if reading.full then
      SelectOperands(reading);
    end;
    if matching.full then
      Match(matching);
    end;
  end;

  -- advance
  stage[STAGE_WRITE] := executing;
  if hold then
    ClearStage(stage[STAGE_EXECUTE]);
  else
    stage[STAGE_EXECUTE] := reading;
    stage[STAGE_READ] := matching;
    stage[STAGE_MATCH] := stage[STAGE_TAG];
    ClearStage(stage[STAGE_TAG]);
  end;

  -- write back, then drain in a cycle without a value read
  if leaving.full then
    WriteBack(leaving);
  end;
  if !value_read then
    BufferDrain();
  end;

  -- Write the new tag into rows already read by the tag and match stages.
  -- An allocation that completes during a read-stage hold is no longer in
  -- flight when the held operation decides.
  if SNOOP_TAG_WRITES & leaving.full & leaving.allocate then
    set := SetOf(leaving.address);
    for s := STAGE_TAG to STAGE_MATCH do
      if stage[s].full & SetOf(stage[s].address) = set then
        stage[s].row[leaving.way] := leaving.address;
      end;
    end;
  end;

  -- issue and read the tag row
  if issue then
    assert !stage[STAGE_TAG].full & !tag_write "issue into a busy tag stage";
    alias op: stage[STAGE_TAG] do
      op.full := true;
      op.kind := kind;
      op.address := address;
      op.core := core;
      op.data := 0;
      for w: Way do
        op.row[w] := tag_macro[SetOf(address)][w];
      end;
      Reference(op);
    end;
  end;
end;

function CanIssue(): boolean;
begin
  return !WritesTag(stage[STAGE_WRITE]) & !ReadStageHolds();
end;

-- Reset state

ruleset run: Scenario do
startstate "reset"
begin
  scenario := run;
  for s: StageId do
    ClearStage(stage[s]);
  end;
  for set: SetId do
    for w: Way do
      tag_macro[set][w] := 0;
      valid[set][w] := false;
    end;
  end;
  for i: LineIndex do
    value_macro[i] := 0;
    ClearBitmap(waiter_macro[i]);
    has_waiters[i] := false;
  end;
  undefine buffer;
  buffer_count := 0;
  for a: Address do
    reference_present[a] := false;
    reference_value[a] := 0;
    ClearBitmap(reference_waiters[a]);
  end;
end;
end;

-- Clock

ruleset choice: Choice do
  rule "cycle with issue"
    Offered(choice) & CanIssue()
  ==>
  var kind: Kind;
  var address: Address;
  var core: CoreId;
  begin
    Input(choice, kind, address, core);
    Cycle(true, kind, address, core);
  end;
end;

rule "cycle without issue"
  true
==>
begin
  Cycle(false, OP_LOAD, 0, 0);
end;

-- Table checks

invariant "two lines in one way"
  forall set: SetId do
    !(valid[set][0] & valid[set][1] & tag_macro[set][0] = tag_macro[set][1])
  end;

function Drained(): boolean;
begin
  for s: StageId do
    if stage[s].full then
      return false;
    end;
  end;
  return true;
end;

function TableValue(index: LineIndex): Value;
var slot: 0..BUFFER_ENTRIES;
begin
  slot := BufferSlot(index);
  if slot < BUFFER_ENTRIES then
    return buffer[slot].value;
  end;
  return value_macro[index];
end;

invariant "tables match the reference when drained"
  Drained() ->
  forall a: Address do
    (exists w: Way do
      valid[SetOf(a)][w] & tag_macro[SetOf(a)][w] = a
      & TableValue(IndexOf(SetOf(a), w)) = reference_value[a]
      & (has_waiters[IndexOf(SetOf(a), w)] -> waiter_macro[IndexOf(SetOf(a), w)] = reference_waiters[a])
      & (!has_waiters[IndexOf(SetOf(a), w)] -> Empty(reference_waiters[a]))
    end) = reference_present[a]
  end;
