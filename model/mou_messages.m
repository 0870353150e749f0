-- Memory-ordering unit: message model

const
  ADDRESSES: 2;
  WAYS: 2;
  ENTRIES: 2;
  VALUES: 2;

type
  Address: 0..ADDRESSES-1;
  SlotAddress: 0..ADDRESSES;
  Way: 0..WAYS-1;
  Value: 0..VALUES-1;
  Position: 0..ENTRIES-1;
  Occupancy: 0..ENTRIES;
  Number: 0..1;

  LineState: enum { EMPTY, PRESENT, LEAVING, FILLING };
  Line: record
    state: LineState;
    tag: Address;
    dirty: boolean;
    data: Value;
    beat: 0..1;
  end;

  Entry: record
    committed: boolean;
    address: Address;
    wayKnown: boolean;
    way: Way;
    data: Value;
  end;

  Bundle: record
    load: SlotAddress;
    store: SlotAddress;
    number: Number;
  end;

  Issued: record
    valid: boolean;
    cancelled: boolean;
    replay: boolean;
    bundle: Bundle;
    loadHit: boolean;
    storeHit: boolean;
    storeWay: Way;
    storeBuffered: boolean;
    storeOld: Value;
  end;

  Command: enum { CM_NONE, CM_COMMIT, CM_ROLLBACK, CM_BOTH };
  CommitState: enum { CU_OPEN, CU_OWES_ROLLBACK };
  EvictState: enum { EV_IDLE, EV_REQUEST, EV_DATA };
  Message: enum { MSG_TRAP, MSG_CONFLICT, MSG_LOAD_RESPONSE, MSG_EVICT_DATA,
                  MSG_FILL_BEAT, MSG_HIT_WAY };

var
  line: array [Way] of Line;
  memory: array [Address] of Value;

  buffer: array [Position] of Entry;
  count: Occupancy;

  issued: Issued;
  port: Bundle;
  portHeld: boolean;
  replayPending: boolean;
  loadsInFlight: 0..1;

  commitUnit: CommitState;

  evict: record
    state: EvictState;
    way: Way;
    data: Value;
  end;

  frozen: boolean;
  trapped: boolean;
  program: Number;
  completed: Number;
  architectural: array [Address] of Value;
  speculative: array [Address] of Value;

-- Shared procedures

function following(n: Number): Number;
begin
  return 1 - n;
end;

function storeValue(old: Value): Value;
begin
  return 1 - old;
end;

function targets(entry: Entry; w: Way): boolean;
begin
  return !entry.wayKnown | entry.way = w;
end;

function bufferBlocks(w: Way): boolean;
begin
  return exists i: Position do i < count & targets(buffer[i], w) endexists;
end;

function gatedBlocks(w: Way): boolean;
begin
  return exists i: Position do
    i < count & !buffer[i].committed & targets(buffer[i], w)
  endexists;
end;

function allGated(): boolean;
begin
  return forall i: Position do i < count -> !buffer[i].committed endforall;
end;

function resident(a: Address): boolean;
begin
  return exists w: Way do line[w].state != EMPTY & line[w].tag = a endexists;
end;

function fillActive(): boolean;
begin
  return exists w: Way do line[w].state = FILLING endexists;
end;

function conflict(): boolean;
begin
  if evict.state = EV_REQUEST & gatedBlocks(evict.way) then return true; endif;
  for w: Way do
    if line[w].state = FILLING & gatedBlocks(w) then return true; endif;
  endfor;
  return count = ENTRIES & allGated() & portHeld & port.store != ADDRESSES;
end;

function committedView(a: Address): Value;
var
  found: boolean;
  view: Value;
begin
  found := false;
  for i: Position do
    if i < count & buffer[i].committed & buffer[i].address = a then
      view := buffer[i].data;
      found := true;
    endif;
  endfor;
  if found then return view; endif;
  for w: Way do
    if (line[w].state = PRESENT | line[w].state = LEAVING) & line[w].tag = a then
      return line[w].data;
    endif;
  endfor;
  return memory[a];
end;

-- Buffer updates

procedure clearEntry(i: Position);
begin
  undefine buffer[i];
end;

procedure dropGated();
begin
  for i: Position do
    if i < count & !buffer[i].committed then clearEntry(i); endif;
  endfor;
  count := 0;
  for i: Position do
    if !isundefined(buffer[i].committed) then count := count + 1; endif;
  endfor;
end;

procedure dropYoungest();
begin
  assert count > 0 "miss drop with an empty buffer";
  assert !buffer[count-1].committed "miss drop of a committed store";
  clearEntry(count-1);
  count := count - 1;
end;

procedure popOldest();
begin
  for i: Position do
    if i + 1 < count then buffer[i] := buffer[i+1]; endif;
  endfor;
  clearEntry(count-1);
  count := count - 1;
end;

-- Message receivers

procedure commitUnitReceive(message: Message);
begin
  switch commitUnit
  case CU_OPEN:
    switch message
    case MSG_TRAP: commitUnit := CU_OWES_ROLLBACK;
    case MSG_CONFLICT:
    else error "commit unit: unexpected message while open";
    endswitch;
  case CU_OWES_ROLLBACK:
    switch message
    case MSG_TRAP, MSG_CONFLICT:
    else error "commit unit: unexpected message while a rollback is owed";
    endswitch;
  endswitch;
end;

procedure coreReceiveLoad();
begin
  if loadsInFlight = 0 then error "core: load response with no load in flight"; endif;
  loadsInFlight := 0;
end;

procedure unitReceiveHitWay();
begin
  if !issued.valid then error "unit: hit way with no bundle issued in the previous cycle"; endif;
end;

procedure l2ReceiveEvictData();
begin
  switch evict.state
  case EV_DATA:
    memory[line[evict.way].tag] := evict.data;
    undefine line[evict.way];
    line[evict.way].state := EMPTY;
    undefine evict;
    evict.state := EV_IDLE;
  else error "L2: eviction data without an accepted request";
  endswitch;
end;

procedure unitReceiveFillBeat(w: Way; beat: 0..1);
begin
  if line[w].state != FILLING then error "unit: fill beat for a way that is not filling"; endif;
  if line[w].beat != beat then error "unit: fill beat out of order"; endif;
  assert !bufferBlocks(w) "fill beat accepted over a buffered store";
  if beat = 0 then
    line[w].beat := 1;
    undefine line[w].data;
  else
    line[w].data := memory[line[w].tag];
    line[w].dirty := false;
    line[w].state := PRESENT;
    undefine line[w].beat;
  endif;
end;

-- Lookup in the tag block, with the miss rule on a leaving or filling line

function lookupHit(a: Address): boolean;
begin
  return exists w: Way do line[w].state = PRESENT & line[w].tag = a endexists;
end;

function lookupWay(a: Address): Way;
begin
  for w: Way do
    if line[w].state = PRESENT & line[w].tag = a then return w; endif;
  endfor;
  error "lookupWay on a miss";
end;

-- Start state

startstate
begin
  for w: Way do
    undefine line[w];
    line[w].state := EMPTY;
  endfor;
  for a: Address do
    memory[a] := 0;
    architectural[a] := 0;
    speculative[a] := 0;
  endfor;
  undefine buffer;
  count := 0;
  undefine issued;
  issued.valid := false;
  undefine port;
  portHeld := false;
  replayPending := false;
  loadsInFlight := 0;
  commitUnit := CU_OPEN;
  frozen := false;
  trapped := false;
  program := 0;
  completed := 0;
  undefine evict;
  evict.state := EV_IDLE;
end;

-- Core clock: hit way of the previous bundle, commit unit, next bundle

ruleset load: SlotAddress; store: SlotAddress; command: Command; trap: boolean do
rule "cycle"
  (portHeld -> (load = port.load & store = port.store))
  & ((frozen & !portHeld) -> (load = ADDRESSES & store = ADDRESSES))
  & (command = CM_COMMIT -> (commitUnit = CU_OPEN & !replayPending & !portHeld))
  & ((command = CM_ROLLBACK | command = CM_BOTH) ->
       (commitUnit = CU_OWES_ROLLBACK | conflict()))
  & (trap -> (!frozen & issued.valid & !issued.cancelled))
==>
var
  rollback: boolean;
  full: boolean;
  live: boolean;
  miss: boolean;
  commit: boolean;
  offered: boolean;
  taken: boolean;
  cancelNew: boolean;
  number: Number;
  previous: Issued;
  next: Issued;
  data: Value;
begin
  rollback := command = CM_ROLLBACK | command = CM_BOTH;
  full := count = ENTRIES;

  -- Raise tr_conflict from the state at the clock edge
  if conflict() then commitUnitReceive(MSG_CONFLICT); endif;

  -- Take the hit way of the previous bundle
  previous := issued;
  miss := false;
  live := false;
  if previous.valid then
    unitReceiveHitWay();
    live := !previous.cancelled;
    miss := (previous.bundle.load != ADDRESSES & !previous.loadHit)
          | (previous.bundle.store != ADDRESSES & !previous.storeHit);
    if previous.storeBuffered & previous.storeHit then
      assert !buffer[count-1].wayKnown "hit way for a store that already has one";
      buffer[count-1].wayKnown := true;
      buffer[count-1].way := previous.storeWay;
    endif;
    if previous.bundle.load != ADDRESSES then
      coreReceiveLoad();
    endif;
  endif;
  miss := miss & live & !rollback;

  -- Check that live bundles complete in program order
  if previous.valid & live & !miss & !rollback
     & (previous.bundle.load = ADDRESSES | previous.loadHit)
     & (previous.bundle.store = ADDRESSES | previous.storeHit) then
    assert previous.bundle.number = completed "bundle completed out of program order";
    completed := following(completed);
  endif;

  -- Report a trap, which the core ignores in its own rollback cycle
  if trap & !rollback then
    commitUnitReceive(MSG_TRAP);
    trapped := true;
  endif;
  commit := command = CM_COMMIT & !miss & !trap;

  -- Replay after a miss: drop the stores of both bundles
  if miss then
    if previous.storeBuffered then dropYoungest(); endif;
    if previous.bundle.store != ADDRESSES then
      speculative[previous.bundle.store] := previous.storeOld;
    endif;
  endif;

  -- Commit or roll back everything taken before this cycle
  if commit then
    assert !trapped "commit of a region that holds a trapped bundle";
    for i: Position do
      if i < count then
        assert buffer[i].wayKnown "commit of a store without its way";
        buffer[i].committed := true;
      endif;
    endfor;
    architectural := speculative;
  endif;
  if rollback then
    dropGated();
    speculative := architectural;
    trapped := false;
    commitUnit := CU_OPEN;
    replayPending := false;
  endif;
  if previous.valid & previous.replay & !miss & live then replayPending := false; endif;

  -- Offer the next bundle
  offered := load != ADDRESSES | store != ADDRESSES;

  -- Number new bundles in program order
  if offered & !portHeld then
    number := program;
    program := following(program);
  elsif offered then
    number := port.number;
  endif;

  taken := offered & !(store != ADDRESSES & full);
  cancelNew := miss;
  undefine next;
  next.valid := taken;
  if taken then
    next.cancelled := cancelNew;
    next.replay := portHeld & replayPending;
    next.bundle.load := load;
    next.bundle.store := store;
    next.bundle.number := number;
    next.storeBuffered := false;
    next.loadHit := false;
    next.storeHit := false;
    if load != ADDRESSES then
      loadsInFlight := 1;
      next.loadHit := lookupHit(load);
      if next.loadHit & !cancelNew then
        data := line[lookupWay(load)].data;
        for i: Position do
          if i < count & buffer[i].address = load then data := buffer[i].data; endif;
        endfor;
        assert data = speculative[load]
               "load returned data other than the youngest older store over memory";
      endif;
    endif;
    if store != ADDRESSES then
      next.storeHit := lookupHit(store);
      if next.storeHit then
        next.storeWay := lookupWay(store);
        line[next.storeWay].dirty := true;
      endif;
      if !cancelNew then
        undefine buffer[count];
        buffer[count].committed := false;
        buffer[count].address := store;
        buffer[count].wayKnown := false;
        buffer[count].data := storeValue(speculative[store]);
        count := count + 1;
        next.storeBuffered := true;
      endif;
      if !cancelNew then
        next.storeOld := speculative[store];
        speculative[store] := storeValue(speculative[store]);
      endif;
    endif;
  endif;
  if !next.valid then undefine next; next.valid := false; endif;
  issued := next;

  -- Hold the bundle at the port until it is taken, or offer the missed one again
  if miss then
    port := previous.bundle;
    portHeld := true;
    replayPending := true;
    program := following(previous.bundle.number);
  elsif offered & !taken & !rollback then
    port.load := load;
    port.store := store;
    port.number := number;
    portHeld := true;
  else
    undefine port;
    portHeld := false;
  endif;

  -- A rollback restarts the region at the first bundle taken after it
  if rollback then
    if taken then completed := number; else completed := program; endif;
  endif;
end;
end;

-- Stop new work, so that progress is checked without help from new events

rule "freeze"
  !frozen
==>
begin
  frozen := true;
end;

-- Drain of the oldest committed store

rule "drain"
  count > 0 & buffer[0].committed
==>
begin
  assert buffer[0].wayKnown "drain of a store without its way";
  assert (line[buffer[0].way].state = PRESENT | line[buffer[0].way].state = LEAVING)
         & line[buffer[0].way].tag = buffer[0].address
         "drain into a line that no longer holds the store's address";
  line[buffer[0].way].data := buffer[0].data;
  popOldest();
end;

-- Tag block: choose a victim; a dirty one is evicted first

ruleset w: Way do
rule "victim"
  !frozen & line[w].state = PRESENT & evict.state = EV_IDLE & !fillActive()
==>
begin
  line[w].state := LEAVING;
  if line[w].dirty then
    evict.state := EV_REQUEST;
    evict.way := w;
  endif;
end;

rule "release clean victim"
  line[w].state = LEAVING & !line[w].dirty
==>
begin
  undefine line[w];
  line[w].state := EMPTY;
end;

rule "eviction accepted"
  evict.state = EV_REQUEST & evict.way = w & !bufferBlocks(w)
==>
begin
  assert line[w].state = LEAVING "eviction of a line that is not leaving";
  assert forall i: Position do i < count -> buffer[i].address != line[w].tag endforall
         "eviction read of a line with a buffered store";
  evict.state := EV_DATA;
  evict.data := line[w].data;
end;

rule "eviction data"
  evict.state = EV_DATA & evict.way = w
==>
begin
  l2ReceiveEvictData();
end;

ruleset a: Address do
rule "fill request"
  line[w].state = EMPTY & !resident(a) & !fillActive()
  & (frozen -> (portHeld & (port.load = a | port.store = a)))
==>
begin
  line[w].state := FILLING;
  line[w].tag := a;
  line[w].dirty := false;
  line[w].beat := 0;
end;
end;

ruleset beat: 0..1 do
rule "fill beat"
  line[w].state = FILLING & line[w].beat = beat & !bufferBlocks(w)
==>
begin
  unitReceiveFillBeat(w, beat);
end;
end;
end;

-- Data and ownership

invariant "committed stores reach memory in order, dropped ones never"
  forall a: Address do committedView(a) = architectural[a] endforall;

invariant "a buffered store keeps its line in its way"
  forall i: Position do
    (i < count & buffer[i].wayKnown) ->
      ((line[buffer[i].way].state = PRESENT | line[buffer[i].way].state = LEAVING)
       & line[buffer[i].way].tag = buffer[i].address)
  endforall;

invariant "committed entries are older than gated ones"
  forall i: Position do forall j: Position do
    (i < j & j < count & buffer[j].committed) -> buffer[i].committed
  endforall endforall;

-- Progress

liveness "every fill and eviction completes"
  frozen & evict.state = EV_IDLE & !fillActive();

liveness "every region completes and drains"
  frozen & count = 0 & !replayPending & !portHeld & commitUnit = CU_OPEN;
