-- Memory-ordering unit: pipeline model

const
  ENTRIES: 2;
  ALIASES: 3;
  IN_FLIGHT: 2;
  DRAIN_WAIT: 1;

type
  Entry: 0..ENTRIES-1;
  Occupancy: 0..ENTRIES;
  AliasNumber: 0..ALIASES-1;
  Slot: 0..1;
  Doubleword: 0..1;
  Lanes: 0..3;
  Mask: 1..3;
  Stage: 1..2;

  Kind: enum { NONE, LOAD, STORE };
  Window: enum { NO_CHECK, EMPTY, ONE, WRAP };

  Access: record
    kind: Kind;
    doubleword: Doubleword;
    mask: Mask;
    set: boolean;
    window: Window;
    number: AliasNumber;
  end;

  Bundle: array [Slot] of Access;

  AliasEntry: record
    valid: boolean;
    doubleword: Doubleword;
    mask: Mask;
    byStore: boolean;
  end;

  BufferEntry: record
    valid: boolean;
    committed: boolean;
    mask: Mask;
    read: boolean;
    written: boolean;
    merged: Lanes;
    expected: Lanes;
    forward: Lanes;
  end;

  Row: record
    data: Lanes;
    forward: Lanes;
  end;

  LoadStage: record
    valid: boolean;
    miss: boolean;
    doubleword: Doubleword;
    delayed: boolean;
    select: 0..ENTRIES;
    forward: Row;
    memory: Lanes;
    expected: Lanes;
  end;

  Issue: record
    valid: boolean;
    cancelled: boolean;
    bundle: Bundle;
    storeEntry: Entry;
    storeSelect: 0..ENTRIES;
    storeExpected: Lanes;
    aliasHits: array [Slot] of array [AliasNumber] of boolean;
    trapExpected: array [Slot] of boolean;
  end;

  WriteRegister: record
    valid: boolean;
    entry: Entry;
    row: Row;
  end;

  Command: enum { CM_NONE, CM_COMMIT, CM_ROLLBACK };
  Mode: enum { DATA, ALIASES_ONLY };

var
  mode: Mode;

  -- Tables
  aliasTable: array [AliasNumber] of AliasEntry;
  reference: array [AliasNumber] of AliasEntry;
  buffer: array [Entry] of BufferEntry;
  rows: array [Entry] of Row;
  head: Entry;
  count: Occupancy;
  memory: Lanes;

  -- Pipeline registers
  issued: Issue;
  write: WriteRegister;
  loads: array [Stage] of array [Slot] of LoadStage;
  stallNext: boolean;
  drainWait: 0..DRAIN_WAIT+3;

  -- Core
  port: Bundle;
  portHeld: boolean;
  following: Bundle;
  followingHeld: boolean;
  rotation: AliasNumber;

  -- Ghost memory
  architectural: Lanes;
  speculative: Lanes;

-- Lane arithmetic on two-bit values

function has(value: Lanes; lane: 0..1): boolean;
begin
  if lane = 0 then return value % 2 = 1; else return value >= 2; endif;
end;

function over(new: Lanes; old: Lanes; mask: Lanes): Lanes;
var result: Lanes;
begin
  result := 0;
  for lane: 0..1 do
    if (has(mask, lane) & has(new, lane)) | (!has(mask, lane) & has(old, lane)) then
      if lane = 0 then result := result + 1; else result := result + 2; endif;
    endif;
  endfor;
  return result;
end;

function joined(a: Lanes; b: Lanes): Lanes;
begin
  return over(3, b, a);
end;

function complement(value: Lanes; mask: Lanes): Lanes;
begin
  return over(3 - value, value, mask);
end;

function overlaps(a: Lanes; b: Lanes): boolean;
begin
  return (has(a, 0) & has(b, 0)) | (has(a, 1) & has(b, 1));
end;

function wrap(n: 0..ALIASES*2): AliasNumber;
begin
  return n % ALIASES;
end;

function position(e: 0..ENTRIES*2): Entry;
begin
  return e % ENTRIES;
end;

-- Alias window: from alias_base up to, not including, alias_num

function baseOf(a: Access): AliasNumber;
begin
  switch a.window
  case EMPTY: return a.number;
  case ONE: return wrap(a.number + ALIASES - 1);
  case WRAP: return wrap(a.number + 1);
  else return a.number;
  endswitch;
end;

function inWindow(a: Access; n: AliasNumber): boolean;
var distance, size: 0..ALIASES;
begin
  if a.window = NO_CHECK then return false; endif;
  distance := wrap(n + ALIASES - baseOf(a));
  size := wrap(a.number + ALIASES - baseOf(a));
  return distance < size;
end;

-- The same window counted out entry by entry, for the reference table

function listedInWindow(a: Access; n: AliasNumber): boolean;
var k: AliasNumber;
begin
  if a.window = NO_CHECK then return false; endif;
  k := baseOf(a);
  while k != a.number do
    if k = n then return true; endif;
    k := wrap(k + 1);
  endwhile;
  return false;
end;

function accessMask(a: Access): Lanes;
begin
  if a.kind = LOAD then return 3; else return a.mask; endif;
end;

function aliasOverlap(a: Access; e: AliasEntry): boolean;
begin
  return e.valid & e.doubleword = a.doubleword & overlaps(accessMask(a), e.mask);
end;

function sets(a: Access): AliasEntry;
var e: AliasEntry;
begin
  e.valid := true;
  e.doubleword := a.doubleword;
  e.mask := accessMask(a);
  e.byStore := a.kind = STORE;
  return e;
end;

-- Youngest older buffered store to the doubleword, or ENTRIES when none

function youngest(excluded: Occupancy): 0..ENTRIES;
var found: 0..ENTRIES;
begin
  found := ENTRIES;
  for k: 0..ENTRIES-1 do
    if k < count - excluded & buffer[position(head + k)].valid then
      found := position(head + k);
    endif;
  endfor;
  return found;
end;

-- Read a row from the store data, through the write register

function readRow(e: Entry): Row;
begin
  if write.valid & write.entry = e then return write.row; endif;
  return rows[e];
end;

-- Combine forwarded bytes with the array read and keep only the verdict

procedure settle(var load: LoadStage);
begin
  if !load.miss then
    assert over(load.forward.data, load.memory, load.forward.forward) = load.expected
           "load data differs from the youngest older stores over memory";
  endif;
  undefine load;
  load.valid := false;
end;

-- Start states: data paths without alias fields, or alias fields with few data choices

procedure start(m: Mode);
begin
  mode := m;
  for n: AliasNumber do
    undefine aliasTable[n];
    aliasTable[n].valid := false;
    undefine reference[n];
    reference[n].valid := false;
  endfor;
  for e: Entry do
    undefine buffer[e];
    buffer[e].valid := false;
  endfor;
  undefine rows;
  head := 0;
  count := 0;
  memory := 0;
  undefine issued;
  issued.valid := false;
  undefine write;
  write.valid := false;
  for s: Stage do for t: Slot do
    undefine loads[s][t];
    loads[s][t].valid := false;
  endfor; endfor;
  stallNext := false;
  drainWait := 0;
  undefine port;
  portHeld := false;
  undefine following;
  followingHeld := false;
  rotation := 0;
  architectural := 0;
  speculative := 0;
end;

startstate "data"
begin
  start(DATA);
end;

startstate "alias"
begin
  start(ALIASES_ONLY);
end;

-- Offered accesses. Slot 0 carries loads, slot 1 a load or a store to doubleword 0.

function slotAccess(slot: Slot; choice: 0..11; number: AliasNumber): Access;
var a: Access;
begin
  a.kind := LOAD;
  a.doubleword := 0;
  a.mask := 3;
  a.set := false;
  a.window := NO_CHECK;
  a.number := number;
  if slot = 0 then
    switch choice
    case 0: a.kind := NONE;
    case 1:
    case 2: a.doubleword := 1;
    case 3: a.set := true;
    case 4: a.window := WRAP;
    case 5: a.set := true; a.window := WRAP;
    else a.kind := NONE;
    endswitch;
  else
    switch choice
    case 0: a.kind := NONE;
    case 1:
    case 2: a.doubleword := 1;
    case 3: a.kind := STORE; a.mask := 1;
    case 4: a.kind := STORE; a.mask := 2;
    case 5: a.kind := STORE;
    case 6: a.set := true;
    case 7: a.window := ONE;
    case 8: a.window := EMPTY;
    case 9: a.kind := STORE; a.mask := 1; a.set := true;
    case 10: a.kind := STORE; a.mask := 2; a.window := ONE;
    case 11: a.kind := STORE; a.set := true; a.window := ONE;
    endswitch;
  endif;
  if a.kind = NONE then undefine a; a.kind := NONE; a.number := number; endif;
  return a;
end;

-- One clock cycle

ruleset c0: 0..5; c1: 0..11; command: Command; miss: boolean do
rule "cycle"
  (miss -> (issued.valid & (issued.bundle[0].kind != NONE | issued.bundle[1].kind != NONE)))
  & (mode = DATA -> (c0 <= 2 & c1 <= 5))
  & (mode = ALIASES_ONLY -> (c0 != 2 & (c1 <= 1 | c1 >= 6)))
==>
var
  offer: Bundle;
  offered, taken, stall, rollback, commit, missed, cancelled, trap, drained, delay: boolean;
  previous: Issue;
  next: Issue;
  hits: array [Slot] of array [AliasNumber] of boolean;
  banks: array [Doubleword] of boolean;
  dropped: array [Entry] of boolean;
  cleared: array [AliasNumber] of boolean;
  select: 0..ENTRIES;
  row: Row;
  e: Entry;
  result: Lanes;
begin
  -- Build the offered bundle, or take the held one
  offer[0] := slotAccess(0, c0, rotation);
  offer[1] := slotAccess(1, c1, wrap(rotation + 1));
  if portHeld then
    if !(offer[0].kind = port[0].kind & offer[1].kind = port[1].kind) then return; endif;
    offer := port;
  endif;
  offered := offer[0].kind != NONE | offer[1].kind != NONE;

  rollback := command = CM_ROLLBACK;
  previous := issued;

  -- t+1 of the previous bundle: hit result, trap and bank reads
  missed := miss & previous.valid & !previous.cancelled & !rollback;
  commit := command = CM_COMMIT & !missed;
  for n: AliasNumber do cleared[n] := false; endfor;
  if previous.valid then
    for t: Slot do
      trap := false;
      for n: AliasNumber do
        if previous.aliasHits[t][n] then trap := true; endif;
      endfor;
      trap := trap & !previous.cancelled;
      assert trap = previous.trapExpected[t] "tr_trap differs from the window rule";
      if trap then commit := false; endif;
    endfor;
  endif;

  -- Bank use: loads read in t+1, a delayed slot 1 load in t+2
  banks[0] := false;
  banks[1] := false;
  delay := false;
  for t: Slot do
    if loads[2][t].valid then
      assert !banks[loads[2][t].doubleword] "delayed load lost its bank";
      banks[loads[2][t].doubleword] := true;
      loads[2][t].memory := memory;
      if loads[2][t].doubleword = 1 then loads[2][t].memory := 0; endif;
      settle(loads[2][t]);
    endif;
  endfor;
  for t: Slot do
    if loads[1][t].valid then
      loads[1][t].miss := loads[1][t].miss | miss;
      if banks[loads[1][t].doubleword] then
        assert t = 1 "slot 0 load delayed";
        loads[1][t].delayed := true;
        delay := true;
      else
        banks[loads[1][t].doubleword] := true;
        loads[1][t].delayed := false;
        loads[1][t].memory := memory;
        if loads[1][t].doubleword = 1 then loads[1][t].memory := 0; endif;
      endif;
      if loads[1][t].select != ENTRIES then
        loads[1][t].forward := readRow(loads[1][t].select);
      else
        loads[1][t].forward.data := 0;
        loads[1][t].forward.forward := 0;
      endif;
      if !loads[1][t].delayed then settle(loads[1][t]); endif;
    endif;
  endfor;
  stall := stallNext | delay;

  -- t+2 of the store two bundles back: merged row write, from the write register
  if write.valid then
    rows[write.entry] := write.row;
    if buffer[write.entry].valid then buffer[write.entry].written := true; endif;
  endif;
  undefine write;
  write.valid := false;

  -- Store of the previous bundle: read its older row and fill the write register
  if previous.valid & previous.bundle[1].kind = STORE & !previous.cancelled & mode = DATA then
    if previous.storeSelect != ENTRIES & !(missed | rollback) then
      row := readRow(previous.storeSelect);
    else
      row.data := 0;
      row.forward := 0;
    endif;
    write.valid := true;
    write.entry := previous.storeEntry;
    write.row.data := over(previous.storeExpected, row.data, previous.bundle[1].mask);
    write.row.forward := joined(row.forward, previous.bundle[1].mask);
    write.row.data := over(write.row.data, 0, write.row.forward);
    if buffer[previous.storeEntry].valid then
      assert over(write.row.data, 0, write.row.forward)
             = over(previous.storeExpected, 0, write.row.forward)
             "merged row differs from the youngest older stores";
    endif;
  endif;

  -- Drain: write the oldest read entry, else read the next committed one
  drained := false;
  if !banks[0] then
    for k: 0..ENTRIES-1 do
      e := position(head + k);
      if !banks[0] & k < count & buffer[e].valid & buffer[e].read
         & !(exists j: 0..ENTRIES-1 do j < k & buffer[position(head + j)].valid
              & !buffer[position(head + j)].read endexists) then
        assert buffer[e].committed "drain of a gated store";
        assert buffer[e].written "drain of an entry whose row is not written";
        assert forall j: 0..ENTRIES-1 do j < k -> !buffer[position(head + j)].valid endforall
               "drain write out of buffer order";
        result := over(rows[e].data, buffer[e].merged, rows[e].forward);
        assert over(0, result, rows[e].forward) = over(0, memory, rows[e].forward)
               "drain wrote stale bytes outside the store's mask";
        assert over(result, 0, rows[e].forward) = over(buffer[e].expected, 0, rows[e].forward)
               "drain wrote bytes other than the committed stores'";
        memory := result;
        buffer[e].valid := false;
        banks[0] := true;
        drained := true;
      endif;
    endfor;
  endif;
  if !banks[0] then
    for k: 0..ENTRIES-1 do
      e := position(head + k);
      if !banks[0] & k < count & buffer[e].valid & buffer[e].committed & !buffer[e].read
         & (forall j: 0..ENTRIES-1 do j < k -> (!buffer[position(head + j)].valid
              | buffer[position(head + j)].read) endforall)
         & k < IN_FLIGHT then
        buffer[e].read := true;
        buffer[e].merged := memory;
        banks[0] := true;
        drained := true;
      endif;
    endfor;
  endif;
  while count > 0 & !buffer[head].valid do
    undefine buffer[head];
    undefine rows[head];
    buffer[head].valid := false;
    head := position(head + 1);
    count := count - 1;
  endwhile;

  -- Count how long a committed entry has waited for its bank
  if count > 0 & buffer[head].committed & !drained then
    if drainWait <= DRAIN_WAIT + 2 then drainWait := drainWait + 1; endif;
  else
    drainWait := 0;
  endif;
  assert drainWait <= DRAIN_WAIT + 2 "drain waited past its bound";

  -- Drop on a miss (stores of both bundles) or a rollback (gated stores)
  for x: Entry do dropped[x] := false; endfor;
  if missed & previous.bundle[1].kind = STORE & mode = DATA then
    dropped[previous.storeEntry] := true;
    undefine buffer[previous.storeEntry];
    undefine rows[previous.storeEntry];
    buffer[previous.storeEntry].valid := false;
    count := count - 1;
    speculative := complement(previous.storeExpected, previous.bundle[1].mask);
  endif;
  if commit then
    for x: Entry do
      if buffer[x].valid then buffer[x].committed := true; endif;
    endfor;
    architectural := speculative;
  endif;
  if rollback then
    for x: Entry do
      if buffer[x].valid & !buffer[x].committed then
        dropped[x] := true;
        undefine buffer[x];
        undefine rows[x];
        buffer[x].valid := false;
        count := count - 1;
      endif;
    endfor;
    speculative := architectural;
  endif;
  if write.valid & dropped[write.entry] then write.valid := false; endif;

  -- Alias entries: clear on commit or rollback, drop those set by a cancelled bundle
  if commit | rollback then
    for n: AliasNumber do
      cleared[n] := true;
      undefine aliasTable[n];
      aliasTable[n].valid := false;
      undefine reference[n];
      reference[n].valid := false;
    endfor;
  endif;

  -- Shift loads (t+3 to t+5 are a fixed delay)
  for t: Slot do
    assert !loads[2][t].valid "load read after t+2";
    loads[2][t] := loads[1][t];
  endfor;
  for t: Slot do
    if loads[2][t].valid & previous.valid & (previous.cancelled | missed) then
      loads[2][t].miss := true;
    endif;
    undefine loads[1][t];
    loads[1][t].valid := false;
  endfor;

  -- t of the offered bundle
  cancelled := missed;
  taken := offered & !stall & !(offer[1].kind = STORE & count = ENTRIES);
  stallNext := false;
  undefine next;
  next.valid := taken;
  if taken then
    next.cancelled := cancelled;
    next.bundle := offer;
    for t: Slot do
      next.trapExpected[t] := false;
      for n: AliasNumber do
        next.aliasHits[t][n] := false;
      endfor;
    endfor;

    -- Alias compares against the table and the other slot
    for t: Slot do
      if offer[t].kind != NONE then
        for n: AliasNumber do
          if inWindow(offer[t], n) & !cleared[n] then
            next.aliasHits[t][n] := aliasOverlap(offer[t], aliasTable[n]);
          endif;
          if listedInWindow(offer[t], n) & aliasOverlap(offer[t], reference[n]) then
            next.trapExpected[t] := true;
          endif;
        endfor;
        if offer[1-t].kind != NONE & offer[1-t].set
           & aliasOverlap(offer[t], sets(offer[1-t])) then
          if inWindow(offer[t], offer[1-t].number) then
            next.aliasHits[t][offer[1-t].number] := true;
          endif;
          if listedInWindow(offer[t], offer[1-t].number) then next.trapExpected[t] := true; endif;
        endif;
        if cancelled then next.trapExpected[t] := false; endif;
      endif;
    endfor;

    -- Store buffer compare for each load; the alias start state has no data path
    for t: Slot do
      if offer[t].kind = LOAD & mode = DATA then
        undefine loads[1][t];
        loads[1][t].valid := true;
        loads[1][t].miss := cancelled;
        loads[1][t].doubleword := offer[t].doubleword;
        loads[1][t].select := ENTRIES;
        if offer[t].doubleword = 0 then
          loads[1][t].select := youngest(0);
          loads[1][t].expected := speculative;
        else
          loads[1][t].expected := 0;
        endif;
      endif;
    endfor;

    -- Store takes the tail entry
    if offer[1].kind = STORE & mode = DATA then
      next.storeSelect := youngest(0);
      next.storeExpected := complement(speculative, offer[1].mask);
      e := position(head + count);
      next.storeEntry := e;
      if !cancelled then
        undefine buffer[e];
        buffer[e].valid := true;
        buffer[e].committed := false;
        buffer[e].mask := offer[1].mask;
        buffer[e].read := false;
        buffer[e].written := false;
        buffer[e].expected := next.storeExpected;
        count := count + 1;
        speculative := next.storeExpected;
      endif;
    endif;

    -- Alias writes, none from a bundle cancelled in its issue cycle
    for t: Slot do
      if offer[t].kind != NONE & offer[t].set & !cancelled then
        aliasTable[offer[t].number] := sets(offer[t]);
        reference[offer[t].number] := sets(offer[t]);
      endif;
    endfor;
    if !cancelled & mode = ALIASES_ONLY then rotation := wrap(offer[0].number + 2); endif;
  endif;
  issued := next;
  if !issued.valid then undefine issued; issued.valid := false; endif;

  -- Raise is_stall ahead for an urgent drain
  if count > 0 & buffer[head].committed & (drainWait >= DRAIN_WAIT | count = ENTRIES) then
    stallNext := true;
  endif;

  -- The core holds a stalled bundle, and after a miss offers the missed and the cancelled one again
  if missed then
    port := previous.bundle;
    portHeld := true;
    if taken then
      following := offer;
      followingHeld := true;
    else
      undefine following;
      followingHeld := false;
    endif;
  elsif offered & !taken then
    port := offer;
    portHeld := true;
  elsif followingHeld & !rollback then
    port := following;
    portHeld := true;
    undefine following;
    followingHeld := false;
  else
    undefine port;
    portHeld := false;
    undefine following;
    followingHeld := false;
  endif;
end;
end;

invariant "buffered rows hold the youngest older stores"
  forall e: Entry do
    (buffer[e].valid & buffer[e].written)
      -> over(rows[e].data, 0, rows[e].forward) = over(buffer[e].expected, 0, rows[e].forward)
  endforall;
