-- Memory-ordering unit: rows of the 64 KB array

const
  ENTRIES: 3;
  IN_FLIGHT: 2;
  DRAIN_BOUND: 40;

  -- Merge states that differ only by their data, off for readable traces
  NORMALIZE: true;

  -- Rules under test, all true in the design
  DRAIN_OTHER_HALF_STALL: true;
  FILL_WAITS_FOR_STORES: true;
  FILL_REREAD_ON_STORE: true;
  FILL_WRITE_AFTER_READ: true;
  FILL_READY_AT_WRITE: true;
  EVICTION_WAITS_FOR_STORES: true;

  -- Tag block misses a clean victim until its fill ends
  -- The interface does not promise this, so the model is also run without it.
  CLEAN_VICTIM_MISSES: true;

type
  Half: 0..1;
  Lanes: 0..3;
  Mask: 1..3;
  Position: 0..ENTRIES-1;
  Occupancy: 0..ENTRIES;
  Age: 0..2;
  Row: array [Half] of Lanes;

  Entry: record
    committed: boolean;
    half: Half;
    mask: Mask;
    data: Lanes;
    forward: Lanes;
    read: boolean;
    age: Age;
    row: Row;
  end;

  Beat: record
    valid: boolean;
    half: Half;
    data: Lanes;
  end;

  FillWrite: record
    valid: boolean;
    half: Half;
    data: Lanes;
    row: Row;
    age: Age;
  end;

  LineState: enum { PRESENT, EVICTING, FILLING };
  Command: enum { CM_NONE, CM_COMMIT, CM_ROLLBACK };
  Grant: enum { IDLE, DRAIN_WRITE, DRAIN_READ, FILL_READ, FILL_WRITE, EVICTION_READ };
  Outside: enum { QUIET, EVICT, CLEAN, BEAT_LOW, BEAT_HIGH, TAKE };

var
  -- Macro row and its reference
  macroRow: Row;
  reference: Row;
  loadClaim: boolean;

  -- Store buffer, oldest first
  buffer: array [Position] of Entry;
  count: Occupancy;

  -- Fill block
  held: Beat;
  writing: FillWrite;
  lastRead: Row;
  delivered: array [Half] of boolean;
  unwritten: array [Half] of boolean;
  fillBlocked: boolean;

  -- Eviction of the line
  nextBeat: 0..2;
  started: boolean;
  output: boolean;
  evictionBlocked: boolean;

  -- Tag block
  line: LineState;
  clean: boolean;

-- Byte lanes, one bit each

function has(value: Lanes; lane: Half): boolean;
begin
  if lane = 0 then return value % 2 = 1; else return value >= 2; endif;
end;

function over(new: Lanes; old: Lanes; mask: Lanes): Lanes;
var result: Lanes;
begin
  result := 0;
  for lane: Half do
    if (has(mask, lane) & has(new, lane)) | (!has(mask, lane) & has(old, lane)) then
      result := result + 1 + lane;
    endif;
  endfor;
  return result;
end;

function joined(a: Lanes; b: Lanes): Lanes;
begin
  return over(3, b, a);
end;

function flip(value: Lanes; lanes: Lanes): Lanes;
begin
  return over(3 - value, value, lanes);
end;

-- Buffered stores of a doubleword over the reference, in program order

function youngestValue(h: Half): Lanes;
var value: Lanes;
begin
  value := reference[h];
  for k: Position do
    if k < count then
      if buffer[k].half = h then value := over(buffer[k].data, value, buffer[k].mask); endif;
    endif;
  endfor;
  return value;
end;

-- Youngest entry of a doubleword, or ENTRIES

function youngestEntry(h: Half): 0..ENTRIES;
var found: 0..ENTRIES;
begin
  found := ENTRIES;
  for k: Position do
    if k < count then
      if buffer[k].half = h then found := k; endif;
    endif;
  endfor;
  return found;
end;

function gated(): boolean;
begin
  return count > 0 & !buffer[count - 1].committed;
end;

-- Macro requests

function firstUnread(): 0..ENTRIES;
var found: 0..ENTRIES;
begin
  found := ENTRIES;
  for k: Position do
    if found = ENTRIES & k < count then
      if !buffer[k].read then found := k; endif;
    endif;
  endfor;
  return found;
end;

function drainWriteReady(): boolean;
begin
  return count > 0 & buffer[0].read & buffer[0].age = 2;
end;

function drainReadReady(): boolean;
var k: 0..ENTRIES;
begin
  k := firstUnread();
  if k = ENTRIES | k >= IN_FLIGHT then return false; endif;
  if !buffer[k].committed then return false; endif;
  if DRAIN_OTHER_HALF_STALL then
    for j: Position do
      if j < k then
        if buffer[j].half != buffer[k].half then return false; endif;
      endif;
    endfor;
  endif;
  return true;
end;

function fillReadReady(): boolean;
begin
  return held.valid & !fillBlocked;
end;

function fillWriteReady(): boolean;
begin
  return (writing.valid & writing.age = 2 & !(FILL_REREAD_ON_STORE & fillBlocked))
         | (!FILL_WRITE_AFTER_READ & held.valid);
end;

function evictionReadReady(): boolean;
begin
  return line = EVICTING & nextBeat < 2 & !output & (started | !evictionBlocked);
end;

-- A drain operation needs only this macro and is served whenever no load
-- holds it. A fill or eviction also needs the other bank of its pair, so it
-- may be left waiting.

function granted(g: Grant): boolean;
begin
  if loadClaim then return g = IDLE; endif;
  switch g
  case IDLE: return !drainWriteReady() & !drainReadReady();
  case DRAIN_WRITE: return drainWriteReady();
  case DRAIN_READ: return drainReadReady();
  case FILL_READ: return fillReadReady();
  case FILL_WRITE: return fillWriteReady();
  case EVICTION_READ: return evictionReadReady();
  endswitch;
  return false;
end;

-- Drain-out choices

function firstGrant(): Grant;
begin
  if loadClaim then return IDLE; endif;
  if drainWriteReady() then return DRAIN_WRITE; endif;
  if drainReadReady() then return DRAIN_READ; endif;
  if fillWriteReady() then return FILL_WRITE; endif;
  if fillReadReady() then return FILL_READ; endif;
  if evictionReadReady() then return EVICTION_READ; endif;
  return IDLE;
end;

function nextOutside(): Outside;
begin
  if line = EVICTING & output then return TAKE; endif;
  if line = FILLING & !held.valid & !writing.valid then
    if !delivered[0] then return BEAT_LOW; endif;
    if !delivered[1] then return BEAT_HIGH; endif;
  endif;
  return QUIET;
end;

function atRest(): boolean;
begin
  return count = 0 & !held.valid & !writing.valid & line = PRESENT & !output & !loadClaim;
end;

-- Accesses of the line hit while it is present. Without the clean-victim
-- rule they also hit during a fill that no eviction came before.

function hits(): boolean;
begin
  return line = PRESENT | (line = FILLING & clean & !CLEAN_VICTIM_MISSES);
end;

procedure checkRow(checked: boolean; writer: Grant);
begin
  if !checked then return; endif;
  if writer = DRAIN_WRITE then
    assert macroRow = reference "drain write: row differs from the writes applied in order";
  else
    assert macroRow = reference "fill write: row differs from the writes applied in order";
  endif;
end;

-- Shift every value of a doubleword so that its reference is zero
-- Every rule is unchanged when all data of a doubleword is XORed with one
-- value, so this only merges equivalent states.

procedure normalize();
var d: Lanes;
begin
  if !NORMALIZE then return; endif;
  for h: Half do
    d := reference[h];
    if d != 0 then
      reference[h] := 0;
      macroRow[h] := flip(macroRow[h], d);
      if !isundefined(lastRead[h]) then lastRead[h] := flip(lastRead[h], d); endif;
      for k: Position do
        if k < count then
          if buffer[k].half = h then
            buffer[k].data := over(flip(buffer[k].data, d), 0, buffer[k].forward);
          endif;
          if buffer[k].read then buffer[k].row[h] := flip(buffer[k].row[h], d); endif;
        endif;
      endfor;
      if held.valid & held.half = h then held.data := flip(held.data, d); endif;
      if writing.valid then
        writing.row[h] := flip(writing.row[h], d);
        if writing.half = h then writing.data := flip(writing.data, d); endif;
      endif;
    endif;
  endfor;
end;

startstate
begin
  for h: Half do
    macroRow[h] := 0;
    reference[h] := 0;
    delivered[h] := false;
    unwritten[h] := false;
  endfor;
  if FILL_WRITE_AFTER_READ then undefine lastRead; else lastRead := macroRow; endif;
  loadClaim := false;
  undefine buffer;
  count := 0;
  undefine held;
  held.valid := false;
  undefine writing;
  writing.valid := false;
  nextBeat := 0;
  started := false;
  output := false;
  line := PRESENT;
  clean := false;
  fillBlocked := false;
  evictionBlocked := false;
end;

-- One clock cycle
-- access: 0 none, 1 and 2 a load of half 0 or 1, 3 a load of another row of
-- the bank, 4 to 6 a store to half 0 with mask 1 to 3, 7 to 9 the same on half 1

procedure cycle(checked: boolean; access: 0..9; command: Command; outside: Outside; grant: Grant);
var
  h: Half;
  k: 0..ENTRIES;
  value: Lanes;
  ready, match, taken: boolean;
begin
  -- Compare the fill and eviction with the buffer
  match := count > 0;
  taken := false;

  -- Send a read beat back to its read once a store has reached the line
  -- The store's drain may read the row before the beat's write, so the row
  -- that the beat read can no longer be written back.
  if FILL_REREAD_ON_STORE & writing.valid & fillBlocked & !held.valid then
    held.valid := true;
    held.half := writing.half;
    held.data := writing.data;
    undefine writing;
    writing.valid := false;
  endif;

  -- Serve the macro, unless the load of the previous bundle holds it
  switch grant
  case DRAIN_WRITE:
    h := buffer[0].half;
    macroRow := buffer[0].row;
    macroRow[h] := over(buffer[0].data, buffer[0].row[h], buffer[0].forward);
    reference[h] := over(buffer[0].data, reference[h], buffer[0].mask);
    checkRow(checked, DRAIN_WRITE);
    for j: Position do
      if j + 1 < count then buffer[j] := buffer[j + 1]; endif;
    endfor;
    undefine buffer[count - 1];
    count := count - 1;
  case DRAIN_READ:
    k := firstUnread();
    buffer[k].read := true;
    buffer[k].age := 0;
    buffer[k].row := macroRow;
  case FILL_READ:
    writing.valid := true;
    writing.half := held.half;
    writing.data := held.data;
    writing.row := macroRow;
    writing.age := 0;
    if !FILL_WRITE_AFTER_READ then lastRead := macroRow; endif;
    undefine held;
    held.valid := false;
  case FILL_WRITE:
    if writing.valid & writing.age = 2 then
      macroRow := writing.row;
      macroRow[writing.half] := writing.data;
      reference[writing.half] := writing.data;
      unwritten[writing.half] := false;
      undefine writing;
      writing.valid := false;
    else
      -- Written from the last row read, before the beat's own read
      macroRow := lastRead;
      macroRow[held.half] := held.data;
      reference[held.half] := held.data;
      unwritten[held.half] := false;
      undefine held;
      held.valid := false;
    endif;
    checkRow(checked, FILL_WRITE);
  case EVICTION_READ:
    if checked then
      assert macroRow[nextBeat] = youngestValue(nextBeat)
             "eviction beat lacks a store buffered to the line";
    endif;
    started := true;
    nextBeat := nextBeat + 1;
    output := true;
  else
  endswitch;

  -- Check fl_ready against the beats not yet written
  ready := !held.valid & (FILL_READY_AT_WRITE -> !writing.valid);
  if checked & ready then
    assert !unwritten[0] & !unwritten[1] "fl_ready high while a taken beat is not written";
  endif;

  -- End the fill
  if line = FILLING & delivered[0] & delivered[1] & !held.valid & !writing.valid then
    line := PRESENT;
    clean := false;
    for x: Half do delivered[x] := false; endfor;
  endif;

  -- Commit or roll back the gated stores
  if command = CM_COMMIT then
    for j: Position do
      if j < count then buffer[j].committed := true; endif;
    endfor;
  elsif command = CM_ROLLBACK then
    k := 0;
    for j: Position do
      if j < count then
        if buffer[j].committed then k := k + 1; endif;
      endif;
    endfor;
    for j: Position do
      if j >= k then undefine buffer[j]; endif;
    endfor;
    count := k;
  endif;

  -- Take the tag block's victim, a fill beat or an eviction beat
  switch outside
  case EVICT:
    line := EVICTING;
    nextBeat := 0;
    started := false;
    output := false;
  case CLEAN:
    line := FILLING;
    clean := !CLEAN_VICTIM_MISSES;
  case BEAT_LOW, BEAT_HIGH:
    if outside = BEAT_LOW then h := 0; else h := 1; endif;
    if ready then
      held.valid := true;
      held.half := h;
      held.data := 3 - reference[h];
      delivered[h] := true;
      unwritten[h] := true;
      taken := true;
    endif;
  case TAKE:
    output := false;
    if nextBeat = 2 then
      line := FILLING;
      nextBeat := 0;
      started := false;
    endif;
  else
  endswitch;

  -- Check a load against the row that it reads in t+1
  -- The load holds the macro in t+1, so the row is already the one it reads.
  loadClaim := access >= 1 & access <= 3;
  if checked & (access = 1 | access = 2) & hits() then
    h := access - 1;
    k := youngestEntry(h);
    value := macroRow[h];
    if k != ENTRIES then value := over(buffer[k].data, value, buffer[k].forward); endif;
    assert value = youngestValue(h) "load differs from the youngest stores over the array";
  endif;

  -- Buffer a store over the row of its youngest older match
  -- Each store writes the complement of the bytes it covers, so a lost or
  -- stale byte always shows.
  if access >= 4 & hits() & count < ENTRIES then
    if access <= 6 then h := 0; else h := 1; endif;
    value := youngestValue(h);
    k := youngestEntry(h);
    undefine buffer[count];
    buffer[count].committed := false;
    buffer[count].half := h;
    buffer[count].mask := access - 3 - 3 * h;
    buffer[count].read := false;
    buffer[count].age := 0;
    if k != ENTRIES then
      buffer[count].data := buffer[k].data;
      buffer[count].forward := joined(buffer[k].forward, buffer[count].mask);
    else
      buffer[count].data := 0;
      buffer[count].forward := buffer[count].mask;
    endif;
    buffer[count].data := over(3 - value, buffer[count].data, buffer[count].mask);
    count := count + 1;
  endif;

  -- Age the reads
  for j: Position do
    if j < count then
      if buffer[j].read & buffer[j].age < 2 then buffer[j].age := buffer[j].age + 1; endif;
    endif;
  endfor;
  if writing.valid & writing.age < 2 then writing.age := writing.age + 1; endif;

  -- Register the blocking checks
  -- A beat or request taken in this cycle waits a cycle for its first check.
  fillBlocked := (held.valid & (taken | (FILL_WAITS_FOR_STORES & match)))
                 | (writing.valid & FILL_WAITS_FOR_STORES & FILL_REREAD_ON_STORE & match);
  evictionBlocked := line = EVICTING & !started
                     & (outside = EVICT | (EVICTION_WAITS_FOR_STORES & match));

  normalize();
end;

-- Every legal choice of a cycle

ruleset access: 0..9; command: Command; outside: Outside; grant: Grant do
rule "cycle"
  ((outside = EVICT | outside = CLEAN) -> line = PRESENT)
  & (outside = TAKE -> (line = EVICTING & output))
  & (outside = BEAT_LOW -> (line = FILLING & !delivered[0]))
  & (outside = BEAT_HIGH -> (line = FILLING & !delivered[1]))
  & ((outside = BEAT_LOW | outside = BEAT_HIGH)
     -> (!held.valid | grant = FILL_READ | grant = FILL_WRITE))
  & ((access = 1 | access = 2 | access >= 4)
     -> (line != EVICTING & outside != EVICT & outside != CLEAN))
  & (command != CM_NONE -> gated())
  & (access >= 4 -> (count < ENTRIES | grant = DRAIN_WRITE | command = CM_ROLLBACK))
  & granted(grant)
==>
begin
  cycle(true, access, command, outside, grant);
end;
end;

-- Drain out from every state
-- With no new accesses or victims, a commit for every gated store, a fixed
-- grant order and a prompt L2, the unit must come to rest within DRAIN_BOUND
-- cycles. The state is put back afterwards, so the rule adds no states. Data
-- is not checked here, since every step is also a step of the cycle rule.

rule "drain out"
  true
==>
var
  savedRow, savedReference, savedLastRead: Row;
  savedClaim, savedStarted, savedOutput, savedClean: boolean;
  savedFillBlocked, savedEvictionBlocked: boolean;
  savedBuffer: array [Position] of Entry;
  savedCount: Occupancy;
  savedHeld: Beat;
  savedWriting: FillWrite;
  savedDelivered, savedUnwritten: array [Half] of boolean;
  savedNext: 0..2;
  savedLine: LineState;
  cycles: 0..DRAIN_BOUND;
  command: Command;
begin
  savedRow := macroRow;
  savedReference := reference;
  savedLastRead := lastRead;
  savedClaim := loadClaim;
  savedBuffer := buffer;
  savedCount := count;
  savedHeld := held;
  savedWriting := writing;
  savedDelivered := delivered;
  savedUnwritten := unwritten;
  savedNext := nextBeat;
  savedStarted := started;
  savedOutput := output;
  savedLine := line;
  savedClean := clean;
  savedFillBlocked := fillBlocked;
  savedEvictionBlocked := evictionBlocked;

  cycles := 0;
  while !atRest() & cycles < DRAIN_BOUND do
    if gated() then command := CM_COMMIT; else command := CM_NONE; endif;
    cycle(false, 0, command, nextOutside(), firstGrant());
    cycles := cycles + 1;
  endwhile;
  assert atRest() "stores, fill or eviction still open after the drain-out bound";

  macroRow := savedRow;
  reference := savedReference;
  lastRead := savedLastRead;
  loadClaim := savedClaim;
  buffer := savedBuffer;
  count := savedCount;
  held := savedHeld;
  writing := savedWriting;
  delivered := savedDelivered;
  unwritten := savedUnwritten;
  nextBeat := savedNext;
  started := savedStarted;
  output := savedOutput;
  line := savedLine;
  clean := savedClean;
  fillBlocked := savedFillBlocked;
  evictionBlocked := savedEvictionBlocked;
end;

invariant "row equals the writes applied in order"
  macroRow = reference;
