-- Slice message model

const
  -- design rules under test
  RELEASE_WAITS_FOR_PIPELINE: true;
  ENTRY_CARRIES_OLDEST: true;
  AGE_ORDERED_BANKS: true;
  HOLD_WRITE_DURING_FILL: true;
  ATOMIC_STORE_DECISION: true;
  HOLD_WAKE_FOR_RESPONSE: true;

  -- sizes
  CORES: 3;
  STORE_PORTS: 2;
  WTB_ENTRIES: 2;
  RESPONSE_DEPTH: 1;

  -- work per run
  STORES: 3;
  LOADS: 2;

type
  ClusterId: 0..1;
  CoreId: 0..CORES-1;
  PortId: 0..1;
  WordId: 0..1;
  LineId: 0..1;
  Version: 0..STORES;
  StoreNumber: 0..STORES;
  StoreIndex: 1..STORES;
  EntryIndex: 0..WTB_ENTRIES-1;
  EntryCount: 0..WTB_ENTRIES;
  BeatCount: 0..2;
  SyncValue: 0..1;
  SyncBudget: 0..2;
  VersionFloor: array [WordId] of Version;

  Request: record
    busy: boolean;
    store: boolean;
    word: WordId;
    value: Version;
    number: StoreNumber;
    expect: Version;
    sampled: boolean;
    sampled_hit: boolean;
  end;

  Tracker: record
    open: boolean;
    stale: boolean;
    has_load: boolean;
    word: WordId;
    expect: Version;
    beats: BeatCount;
    data: array [WordId] of Version;
  end;

  EntryState: enum { ENTRY_WAITING, ENTRY_SENT };

  Entry: record
    word: WordId;
    value: Version;
    oldest: StoreNumber;
    youngest: StoreNumber;
    state: EntryState;
    covers: array [StoreIndex] of boolean;
  end;

  SyncOp: enum { SYNC_LOAD, SYNC_STORE, SYNC_WAIT };
  SyncStatus: enum { STATUS_OK, STATUS_REGISTERED };

  SyncRequest: record
    full: boolean;
    core: CoreId;
    op: SyncOp;
    data: SyncValue;
    acquire: boolean;
    release: boolean;
    number: StoreNumber;
    floor: VersionFloor;
  end;

  SyncResponse: record
    full: boolean;
    core: CoreId;
    status: SyncStatus;
    data: SyncValue;
    acquire: boolean;
    floor: VersionFloor;
  end;

  CoreState: enum { CORE_IDLE, CORE_BUSY, CORE_WAITING };
  Scenario: enum { SCENARIO_ORDER, SCENARIO_VISIBILITY, SCENARIO_WAKE };

  Slice: record
    port: array [PortId] of Request;
    older_port: PortId;
    valid: array [LineId] of boolean;
    bank: array [WordId] of Version;
    tracker: array [LineId] of Tracker;
    read_beats: array [LineId] of BeatCount;
    wtb: array [EntryIndex] of Entry;
    wtb_count: EntryCount;
    noc_writes: EntryCount;
    store_count: StoreNumber;
    acked_number: StoreNumber;
    sync_port: SyncRequest;
    stores_left: 0..STORES;
    loads_left: 0..LOADS;

    -- checker state
    acked: array [StoreIndex] of boolean;
    last_store: VersionFloor;
    floor: VersionFloor;
  end;

var
  scenario: Scenario;
  two_lines: boolean;
  memory: array [WordId] of Version;
  slice: array [ClusterId] of Slice;
  core_state: array [CoreId] of CoreState;
  core_op: array [CoreId] of SyncOp;
  sync_left: array [CoreId] of SyncBudget;
  wake_held: array [CoreId] of boolean;
  xbar_request: array [ClusterId] of SyncRequest;
  xbar_response: array [ClusterId] of SyncResponse;
  home_value: SyncValue;
  home_waiters: array [CoreId] of boolean;
  home_queue: array [0..RESPONSE_DEPTH-1] of SyncResponse;
  home_count: 0..RESPONSE_DEPTH;

  -- checker state
  owed_wake: array [CoreId] of boolean;
  home_registered: array [CoreId] of boolean;
  home_floor: VersionFloor;

-- Address map

function LineOf(word: WordId): LineId;
begin
  if two_lines then
    return word;
  end;
  return 0;
end;

function ClusterOf(core: CoreId): ClusterId;
begin
  if core = 0 then
    return 0;
  end;
  return 1;
end;

function OtherPort(port: PortId): PortId;
begin
  if port = 0 then
    return 1;
  end;
  return 0;
end;

-- Request slots

procedure ClearRequest(var request: Request);
begin
  undefine request;
  request.busy := false;
end;

procedure ClearSyncRequest(var request: SyncRequest);
begin
  undefine request;
  request.full := false;
end;

procedure ClearSyncResponse(var response: SyncResponse);
begin
  undefine response;
  response.full := false;
end;

procedure FreePort(cluster: ClusterId; port: PortId);
begin
  ClearRequest(slice[cluster].port[port]);
  if slice[cluster].port[OtherPort(port)].busy then
    slice[cluster].older_port := OtherPort(port);
  else
    slice[cluster].older_port := 0;
  end;
end;

-- Load checks

procedure CheckLoad(cluster: ClusterId; expect: Version; data: Version);
begin
  if cluster = 0 then
    assert data = expect "load missed its own cluster's latest store";
  else
    assert data >= expect "load after acquire missed a store before the release";
  end;
end;

-- Write-through buffer

function LineHasWrite(cluster: ClusterId; line: LineId): boolean;
begin
  for i: EntryIndex do
    if i < slice[cluster].wtb_count then
      if LineOf(slice[cluster].wtb[i].word) = line then
        return true;
      end;
    end;
  end;
  return false;
end;

function MergeTarget(cluster: ClusterId; word: WordId): 0..WTB_ENTRIES;
begin
  for i: EntryIndex do
    if i < slice[cluster].wtb_count then
      if slice[cluster].wtb[i].word = word & slice[cluster].wtb[i].state = ENTRY_WAITING then
        return i;
      end;
    end;
  end;
  return WTB_ENTRIES;
end;

function BufferAccepts(cluster: ClusterId; word: WordId): boolean;
begin
  return MergeTarget(cluster, word) < WTB_ENTRIES | slice[cluster].wtb_count < WTB_ENTRIES;
end;

procedure BufferStore(cluster: ClusterId; word: WordId; value: Version; number: StoreNumber);
var target: 0..WTB_ENTRIES;
begin
  target := MergeTarget(cluster, word);
  if target < WTB_ENTRIES then
    slice[cluster].wtb[target].value := value;
    slice[cluster].wtb[target].youngest := number;
    slice[cluster].wtb[target].covers[number] := true;
  else
    alias entry: slice[cluster].wtb[slice[cluster].wtb_count] do
      entry.word := word;
      entry.value := value;
      entry.oldest := number;
      entry.youngest := number;
      entry.state := ENTRY_WAITING;
      for n: StoreIndex do
        entry.covers[n] := (n = number);
      end;
    end;
    slice[cluster].wtb_count := slice[cluster].wtb_count + 1;
  end;
end;

-- Release condition

function ReleaseMayLeave(cluster: ClusterId; number: StoreNumber): boolean;
begin
  alias s: slice[cluster] do
    if RELEASE_WAITS_FOR_PIPELINE then
      for p: PortId do
        if s.port[p].busy then
          if s.port[p].store & s.port[p].number <= number then
            return false;
          end;
        end;
      end;
    end;

    -- an entry holds the release back from its oldest store on
    if ENTRY_CARRIES_OLDEST then
      for i: EntryIndex do
        if i < s.wtb_count then
          if s.wtb[i].oldest <= number then
            return false;
          end;
        end;
      end;
      return true;
    end;
    return s.acked_number >= number;
  end;
end;

-- Acquire at response delivery

procedure Acquire(cluster: ClusterId; floor: VersionFloor);
begin
  for l: LineId do
    slice[cluster].valid[l] := false;
    if slice[cluster].tracker[l].open then
      slice[cluster].tracker[l].stale := true;
    end;
  end;
  for w: WordId do
    if floor[w] > slice[cluster].floor[w] then
      slice[cluster].floor[w] := floor[w];
    end;
  end;
end;

-- Reset state

ruleset run: Scenario; layout: boolean do
startstate "reset"
begin
  scenario := run;
  two_lines := layout;

  for w: WordId do
    memory[w] := 0;
    home_floor[w] := 0;
  end;

  -- clear both slices
  for c: ClusterId do
    alias s: slice[c] do
      for p: PortId do
        ClearRequest(s.port[p]);
      end;
      s.older_port := 0;
      for l: LineId do
        s.valid[l] := false;
        undefine s.tracker[l];
        s.tracker[l].open := false;
        s.read_beats[l] := 0;
      end;
      for w: WordId do
        s.bank[w] := 0;
        s.last_store[w] := 0;
        s.floor[w] := 0;
      end;
      undefine s.wtb;
      s.wtb_count := 0;
      s.noc_writes := 0;
      s.store_count := 0;
      s.acked_number := 0;
      for n: StoreIndex do
        s.acked[n] := false;
      end;
      ClearSyncRequest(s.sync_port);
      s.loads_left := 0;
      s.stores_left := 0;
    end;
    ClearSyncRequest(xbar_request[c]);
    ClearSyncResponse(xbar_response[c]);
  end;

  -- clear cores and home
  for k: CoreId do
    core_state[k] := CORE_IDLE;
    undefine core_op[k];
    sync_left[k] := 0;
    wake_held[k] := false;
    owed_wake[k] := false;
    home_waiters[k] := false;
    home_registered[k] := false;
  end;
  home_value := 0;
  for i: 0..RESPONSE_DEPTH-1 do
    ClearSyncResponse(home_queue[i]);
  end;
  home_count := 0;

  -- give the scenario its work
  switch run
    case SCENARIO_ORDER:
      slice[0].stores_left := STORES;
      slice[0].loads_left := LOADS;
      sync_left[0] := 2;
    case SCENARIO_VISIBILITY:
      slice[0].stores_left := 2;
      slice[1].loads_left := LOADS;
      sync_left[0] := 1;
      sync_left[1] := 1;
    case SCENARIO_WAKE:
      sync_left[0] := 2;
      sync_left[1] := 2;
      sync_left[2] := 1;
  end;
end;
end;

-- Cache ports

ruleset c: ClusterId; p: PortId; w: WordId do

  rule "accept load"
    !slice[c].port[p].busy & slice[c].loads_left > 0
  ==>
  begin
    alias s: slice[c] do
      s.port[p].busy := true;
      s.port[p].store := false;
      s.port[p].word := w;
      if c = 0 then
        s.port[p].expect := s.last_store[w];
      else
        s.port[p].expect := s.floor[w];
      end;
      s.loads_left := s.loads_left - 1;
      if s.port[OtherPort(p)].busy then
        s.older_port := OtherPort(p);
      else
        s.older_port := p;
      end;
    end;
  end;

  rule "accept store"
    !slice[c].port[p].busy & slice[c].stores_left > 0 & p < STORE_PORTS
  ==>
  begin
    alias s: slice[c] do
      s.store_count := s.store_count + 1;
      s.last_store[w] := s.last_store[w] + 1;
      s.port[p].busy := true;
      s.port[p].store := true;
      s.port[p].word := w;
      s.port[p].value := s.last_store[w];
      s.port[p].number := s.store_count;
      s.port[p].sampled := false;
      s.stores_left := s.stores_left - 1;
      if s.port[OtherPort(p)].busy then
        s.older_port := OtherPort(p);
      else
        s.older_port := p;
      end;
    end;
  end;

end;

-- Bank order between the ports

function BankFree(c: ClusterId; p: PortId): boolean;
var q: PortId;
begin
  q := OtherPort(p);
  if !slice[c].port[q].busy then
    return true;
  end;
  if slice[c].port[q].word != slice[c].port[p].word then
    return true;
  end;
  if AGE_ORDERED_BANKS then
    return slice[c].older_port = p;
  end;
  return p = 0;
end;

-- Hit or miss decision

function LoadCanDecide(c: ClusterId; p: PortId): boolean;
var line: LineId;
begin
  line := LineOf(slice[c].port[p].word);
  if slice[c].valid[line] then
    return true;
  end;
  return !LineHasWrite(c, line) & !slice[c].tracker[line].open;
end;

ruleset c: ClusterId; p: PortId do

  rule "load decides"
    slice[c].port[p].busy & !slice[c].port[p].store & BankFree(c, p) & LoadCanDecide(c, p)
  ==>
  var line: LineId;
  begin
    alias s: slice[c]; request: slice[c].port[p] do
      line := LineOf(request.word);

      -- return a hit from the bank
      if s.valid[line] then
        CheckLoad(c, request.expect, s.bank[request.word]);
      else
        -- open a tracker and send the NoC read
        s.tracker[line].open := true;
        s.tracker[line].stale := false;
        s.tracker[line].has_load := true;
        s.tracker[line].word := request.word;
        s.tracker[line].expect := request.expect;
        s.tracker[line].beats := 0;
        s.read_beats[line] := 2;
      end;

      FreePort(c, p);
    end;
  end;

  rule "store samples valid"
    !ATOMIC_STORE_DECISION & slice[c].port[p].busy & slice[c].port[p].store
    & !slice[c].port[p].sampled
  ==>
  begin
    slice[c].port[p].sampled := true;
    slice[c].port[p].sampled_hit := slice[c].valid[LineOf(slice[c].port[p].word)];
  end;

  rule "store decides"
    slice[c].port[p].busy & slice[c].port[p].store & BankFree(c, p)
    & (ATOMIC_STORE_DECISION | slice[c].port[p].sampled)
    & BufferAccepts(c, slice[c].port[p].word)
  ==>
  var line: LineId;
  var hit: boolean;
  begin
    alias s: slice[c]; request: slice[c].port[p] do
      line := LineOf(request.word);
      if ATOMIC_STORE_DECISION then
        hit := s.valid[line];
      else
        hit := request.sampled_hit;
      end;

      -- write the bank on a hit
      if hit then
        s.bank[request.word] := request.value;
      end;

      -- make an open fill of this line stale
      if s.tracker[line].open then
        s.tracker[line].stale := true;
      end;

      BufferStore(c, request.word, request.value, request.number);
      FreePort(c, p);
    end;
  end;

end;

-- NoC reads and fills

ruleset c: ClusterId; l: LineId do

  rule "noc returns beat"
    slice[c].read_beats[l] > 0
  ==>
  var index: 0..1;
  begin
    alias s: slice[c]; t: slice[c].tracker[l] do
      index := 2 - s.read_beats[l];
      s.read_beats[l] := s.read_beats[l] - 1;
      if !t.open | t.beats != index then
        error "fill beat without a tracker expecting it";
      end;

      -- Sample memory when the beat returns. The NoC may include writes
      -- that it accepted after the read.
      if LineOf(index) = l then
        t.data[index] := memory[index];
        if t.has_load & t.word = index then
          CheckLoad(c, t.expect, memory[index]);
          t.has_load := false;
          undefine t.word;
          undefine t.expect;
        end;
      end;
      t.beats := t.beats + 1;
    end;
  end;

  rule "fill completes"
    slice[c].tracker[l].open & slice[c].tracker[l].beats = 2
  ==>
  begin
    alias s: slice[c]; t: slice[c].tracker[l] do
      assert !t.has_load "fill closed with its load unanswered";
      for w: WordId do
        if LineOf(w) = l then
          s.bank[w] := t.data[w];
        end;
      end;
      if !t.stale then
        s.valid[l] := true;
      end;
      undefine t;
      t.open := false;
    end;
  end;

end;

-- NoC writes

ruleset c: ClusterId; i: EntryIndex do

  -- Hold a write while a fill of its line is open, or the fill can return
  -- it to a load that was accepted before the store.
  rule "buffer sends write"
    i < slice[c].wtb_count & slice[c].wtb[i].state = ENTRY_WAITING
    & (i = 0 | slice[c].wtb[i-1].state = ENTRY_SENT)
    & (!HOLD_WRITE_DURING_FILL | !slice[c].tracker[LineOf(slice[c].wtb[i].word)].open)
  ==>
  begin
    slice[c].wtb[i].state := ENTRY_SENT;
    slice[c].noc_writes := slice[c].noc_writes + 1;
  end;

end;

ruleset c: ClusterId do

  rule "noc acknowledges write"
    slice[c].noc_writes > 0
  ==>
  begin
    alias s: slice[c] do
      s.noc_writes := s.noc_writes - 1;
      if s.wtb_count = 0 | s.wtb[0].state != ENTRY_SENT then
        error "write acknowledge for an entry that was not sent";
      end;
      memory[s.wtb[0].word] := s.wtb[0].value;
      for n: StoreIndex do
        if s.wtb[0].covers[n] then
          s.acked[n] := true;
        end;
      end;
      if !ENTRY_CARRIES_OLDEST & s.wtb[0].youngest > s.acked_number then
        s.acked_number := s.wtb[0].youngest;
      end;

      -- shift the buffer down by one entry
      for i: EntryIndex do
        if i + 1 < s.wtb_count then
          s.wtb[i] := s.wtb[i + 1];
        end;
      end;
      undefine s.wtb[s.wtb_count - 1];
      s.wtb_count := s.wtb_count - 1;
    end;
  end;

end;

-- Sync requests from the cores

function SyncAllowed(k: CoreId; op: SyncOp; data: SyncValue; acquire: boolean; release: boolean): boolean;
begin
  if op = SYNC_LOAD & data != 0 then
    return false;
  end;

  switch scenario
    case SCENARIO_ORDER:
      return (op = SYNC_STORE & data = 1 & release & !acquire)
           | (op = SYNC_LOAD & acquire & !release);
    case SCENARIO_VISIBILITY:
      if ClusterOf(k) = 0 then
        return op = SYNC_STORE & data = 1 & release & !acquire;
      end;
      return acquire & !release & (op = SYNC_LOAD | (op = SYNC_WAIT & data = 0));
  end;
  return !acquire & !release;
end;

ruleset k: CoreId; op: SyncOp; data: SyncValue; acquire: boolean; release: boolean do

  rule "core sends sync request"
    core_state[k] = CORE_IDLE & sync_left[k] > 0 & !slice[ClusterOf(k)].sync_port.full
    & SyncAllowed(k, op, data, acquire, release)
  ==>
  begin
    alias s: slice[ClusterOf(k)]; request: slice[ClusterOf(k)].sync_port do
      request.full := true;
      request.core := k;
      request.op := op;
      if op != SYNC_LOAD then
        request.data := data;
      end;
      request.acquire := acquire;
      request.release := release;
      if release then
        request.number := s.store_count;
        request.floor := s.last_store;
      end;
    end;
    core_state[k] := CORE_BUSY;
    core_op[k] := op;
    sync_left[k] := sync_left[k] - 1;
  end;

end;

ruleset c: ClusterId do

  rule "sync port sends to crossbar"
    slice[c].sync_port.full & !xbar_request[c].full
    & (!slice[c].sync_port.release | ReleaseMayLeave(c, slice[c].sync_port.number))
  ==>
  begin
    alias request: slice[c].sync_port do
      if request.release then
        for n: StoreIndex do
          if n <= request.number then
            assert slice[c].acked[n] "release left before an older store was acknowledged";
          end;
        end;
      end;
      xbar_request[c] := request;
      ClearSyncRequest(request);
    end;
  end;

end;

-- Home execution

ruleset c: ClusterId do

  rule "home executes"
    xbar_request[c].full & home_count < RESPONSE_DEPTH
  ==>
  var old: SyncValue;
  var changed: boolean;
  begin
    alias request: xbar_request[c]; response: home_queue[home_count] do
      old := home_value;
      response.full := true;
      response.core := request.core;
      response.data := old;
      response.status := STATUS_OK;
      response.acquire := request.acquire;

      -- execute the operation
      changed := false;
      switch request.op
        case SYNC_STORE:
          home_value := request.data;
          changed := request.data != old;
        case SYNC_WAIT:
          if request.data = old then
            home_waiters[request.core] := true;
            home_registered[request.core] := true;
            response.status := STATUS_REGISTERED;
          end;
      end;

      -- send the waiter bitmap on a change
      if changed then
        for k: CoreId do
          if home_waiters[k] then
            wake_held[k] := true;
            home_waiters[k] := false;
          end;
          if home_registered[k] then
            owed_wake[k] := true;
          end;
        end;
      end;

      -- carry the released stores to later acquires
      if request.release then
        for w: WordId do
          if request.floor[w] > home_floor[w] then
            home_floor[w] := request.floor[w];
          end;
        end;
      end;
      if request.acquire then
        response.floor := home_floor;
      end;

      home_count := home_count + 1;
      ClearSyncRequest(request);
    end;
  end;

end;

-- Response path

rule "home sends response"
  home_count > 0 & !xbar_response[ClusterOf(home_queue[0].core)].full
==>
begin
  xbar_response[ClusterOf(home_queue[0].core)] := home_queue[0];
  for i: 0..RESPONSE_DEPTH-1 do
    if i + 1 < home_count then
      home_queue[i] := home_queue[i + 1];
    end;
  end;
  ClearSyncResponse(home_queue[home_count - 1]);
  home_count := home_count - 1;
end;

ruleset c: ClusterId do

  rule "slice delivers sync response"
    xbar_response[c].full
  ==>
  begin
    alias response: xbar_response[c] do
      if core_state[response.core] != CORE_BUSY then
        error "sync response for a core with no open request";
      end;
      if response.status = STATUS_REGISTERED then
        assert core_op[response.core] = SYNC_WAIT "registered response to an operation other than wait";
        core_state[response.core] := CORE_WAITING;
      else
        core_state[response.core] := CORE_IDLE;
      end;
      undefine core_op[response.core];
      if response.acquire then
        Acquire(c, response.floor);
      end;
      ClearSyncResponse(response);
    end;
  end;

end;

-- Wake delivery

ruleset k: CoreId do

  rule "slice delivers wake"
    wake_held[k]
    & (!HOLD_WAKE_FOR_RESPONSE | !(core_state[k] = CORE_BUSY & core_op[k] = SYNC_WAIT))
  ==>
  begin
    if core_state[k] != CORE_WAITING then
      error "wake reached a core that holds no registered wait";
    end;
    core_state[k] := CORE_IDLE;
    wake_held[k] := false;
    home_registered[k] := false;
    owed_wake[k] := false;
  end;

end;

-- Quiescence

function Quiescent(): boolean;
begin
  for c: ClusterId do
    alias s: slice[c] do
      for p: PortId do
        if s.port[p].busy then
          return false;
        end;
      end;
      for l: LineId do
        if s.tracker[l].open | s.read_beats[l] > 0 then
          return false;
        end;
      end;
      if s.wtb_count > 0 | s.sync_port.full then
        return false;
      end;
    end;
    if xbar_request[c].full | xbar_response[c].full then
      return false;
    end;
  end;
  for k: CoreId do
    if core_state[k] = CORE_BUSY | wake_held[k] then
      return false;
    end;
  end;
  return home_count = 0;
end;

-- Let the drained state repeat, so that only a stuck state elsewhere counts
-- as a deadlock.
rule "quiescent"
  Quiescent()
==>
begin
end;

invariant "registered waiter woken by a later change"
  Quiescent() -> forall k: CoreId do !owed_wake[k] end;

invariant "memory holds the latest store once drained"
  Quiescent() -> forall w: WordId do memory[w] = slice[0].last_store[w] end;
