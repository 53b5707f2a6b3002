-- SIZES
const
  ENTRIES: 3;
  KEYS: 3;
  PACKETS: 4;

-- RULES UNDER TEST
-- Each switch is 1 in the design. The hazard runs clear one at a time and
-- expect the checker to report the failure that the rule prevents.
  CONFIRM_FILL_BYPASS: 1;
  CAM_FILL_BYPASS: 1;
  CONFIRM_ALL_MATCHES: 1;
  UPDATE_EXPIRED_IN_PLACE: 1;
  FREE_AFTER_WRITE: 2;          -- cycles from the install write to the free
  USE_EXPIRE: 1;
  USE_FLUSH: 1;

type
  Entry: 0..ENTRIES-1;
  EntryOrNone: 0..ENTRIES;      -- ENTRIES means none
  Key: 1..KEYS;
  KeyOrNone: 0..KEYS;           -- 0 means none or an invalid way
  Way: 0..1;
  Count: 0..PACKETS;
  EntryState: enum { FREE, RSVD, ALLOC, SENT, FILLED };
  EngineStage: enum { IDLE, READ, COMPARE, WRITE, HOLD };

  EntryRecord: record
    state: EntryState;
    key: Key;
    waiters: array [Key] of Count;
  end;

  WayRecord: record
    key: KeyOrNone;
    expired: boolean;
  end;

  ReadData: array [Way] of KeyOrNone;
  MatchVector: array [Entry] of boolean;

-- STATE
var
  phase_a: boolean;
  entry: array [Entry] of EntryRecord;
  way: array [Way] of WayRecord;
  mru: Way;

  issue: record valid: boolean; key: Key; end;
  read_stage: record valid: boolean; key: Key; reserved: Entry; end;
  compare_stage: record valid: boolean; key: Key; reserved: Entry; data: ReadData; end;
  confirm_stage: record
    valid: boolean;
    key: Key;
    reserved: Entry;
    hit: KeyOrNone;             -- pointer of the hit line
    match: MatchVector;         -- live entries with an equal hash
    fill_key: KeyOrNone;        -- fill accepted in the compare cycle with equal hash
  end;

  request: record valid: boolean; tag: Entry; end;
  pending: array [Entry] of record valid: boolean; key: Key; end;
  fill_in: record valid: boolean; tag: Entry; key: Key; install: boolean; end;

  engine: record
    stage: EngineStage;
    tag: Entry;
    key: Key;
    install: boolean;
    data: ReadData;
    target: Way;
    hold: 0..FREE_AFTER_WRITE;
  end;

  injected: Count;
  resolved: Count;

-- HELPERS
function hash(k: Key): 0..1;
begin
  if k <= 2 then
    return 0;
  end;
  return 1;
end;

function live(e: Entry): boolean;
begin
  return entry[e].state = ALLOC | entry[e].state = SENT | entry[e].state = FILLED;
end;

procedure resolve(pointer: Key; k: Key);
begin
  assert pointer = k "packet resolved with the pointer of another key";
  resolved := resolved + 1;
end;

procedure free_entry(e: Entry);
begin
  for k: Key do
    assert entry[e].waiters[k] = 0 "entry freed with a waiter";
  end;
  undefine entry[e];
  entry[e].state := FREE;
  for k: Key do
    entry[e].waiters[k] := 0;
  end;
end;

procedure clear_engine();
begin
  undefine engine;
  engine.stage := IDLE;
end;

-- ONE CLOCK CYCLE
ruleset new_key: KeyOrNone;
        req_ready: boolean;
        answer: EntryOrNone;
        answer_install: boolean;
        expire: boolean;
        flush: boolean do
rule "cycle"
  (new_key = 0 | (!phase_a & !issue.valid & injected < PACKETS))
  & (!req_ready | request.valid)
  & (answer = ENTRIES | (!fill_in.valid & pending[answer].valid))
  & (answer != ENTRIES | !answer_install)
  & (!expire | (USE_EXPIRE = 1 & exists w: Way do way[w].key != 0 & !way[w].expired end))
  & (!flush | (USE_FLUSH = 1 & exists w: Way do way[w].key != 0 end))
==>
var
  old_entry: array [Entry] of EntryRecord;
  old_way: array [Way] of WayRecord;
  old_request: record valid: boolean; tag: Entry; end;
  accepted: boolean;
  fill_tag: Entry;
  fill_key: Key;
  join_tag: EntryOrNone;
  join_key: Key;
  alloc_entry: EntryOrNone;
  alloc_key: Key;
  release_entry: EntryOrNone;
  free_tag: EntryOrNone;
  next_confirm: record valid: boolean; key: Key; reserved: Entry; hit: KeyOrNone; match: MatchVector; fill_key: KeyOrNone; end;
  owner: EntryOrNone;
  next_compare: record valid: boolean; key: Key; reserved: Entry; data: ReadData; end;
  next_read: record valid: boolean; key: Key; reserved: Entry; end;
  hit_way: 0..2;
  found: EntryOrNone;
  chosen: Way;
  present: 0..2;
  invalid: 0..2;
begin
  old_entry := entry;
  old_way := way;
  old_request := request;
  join_tag := ENTRIES;
  alloc_entry := ENTRIES;
  release_entry := ENTRIES;
  free_tag := ENTRIES;
  undefine next_confirm;
  next_confirm.valid := false;
  undefine next_compare;
  next_compare.valid := false;
  undefine next_read;
  next_read.valid := false;

  -- FILL INTAKE
  accepted := false;
  if fill_in.valid & engine.stage = IDLE then
    assert old_entry[fill_in.tag].state = SENT "fill for an entry that is not SENT";
    assert old_entry[fill_in.tag].key = fill_in.key "fill key differs from its entry";
    accepted := true;
    fill_tag := fill_in.tag;
    fill_key := fill_in.key;
    engine.stage := READ;
    engine.tag := fill_in.tag;
    engine.key := fill_in.key;
    engine.install := fill_in.install;
    undefine fill_in;
    fill_in.valid := false;
  end;

  -- CONFIRM STAGE
  if confirm_stage.valid then
    release_entry := confirm_stage.reserved;
    if confirm_stage.hit != 0 then
      resolve(confirm_stage.hit, confirm_stage.key);
    elsif CAM_FILL_BYPASS = 1 & confirm_stage.fill_key = confirm_stage.key then
      resolve(confirm_stage.fill_key, confirm_stage.key);
    else
      owner := ENTRIES;
      for e: Entry do
        if confirm_stage.match[e] then
          assert old_entry[e].state = ALLOC | old_entry[e].state = SENT | old_entry[e].state = FILLED
            "hash-matched entry left the table before the confirm";
          if old_entry[e].key = confirm_stage.key & owner = ENTRIES then
            owner := e;
          end;
          if CONFIRM_ALL_MATCHES = 0 then
            -- Only the lowest matching entry is compared on the full key.
            for f: Entry do
              if f > e then
                confirm_stage.match[f] := false;
              end;
            end;
          end;
        end;
      end;
      if owner = ENTRIES then
        release_entry := ENTRIES;
        alloc_entry := confirm_stage.reserved;
        alloc_key := confirm_stage.key;
      elsif old_entry[owner].state = FILLED then
        resolve(old_entry[owner].key, confirm_stage.key);
      elsif CONFIRM_FILL_BYPASS = 1 & accepted & fill_tag = owner then
        resolve(fill_key, confirm_stage.key);
      else
        join_tag := owner;
        join_key := confirm_stage.key;
      end;
    end;
  end;

  -- COMPARE STAGE
  if compare_stage.valid then
    hit_way := 2;
    for w: Way do
      if compare_stage.data[w] = compare_stage.key & old_way[w].key != 0 & !old_way[w].expired then
        hit_way := w;
      end;
    end;
    next_confirm.valid := true;
    next_confirm.key := compare_stage.key;
    next_confirm.reserved := compare_stage.reserved;
    next_confirm.hit := 0;
    if hit_way != 2 then
      next_confirm.hit := compare_stage.data[hit_way];
      mru := hit_way;
    end;
    for e: Entry do
      next_confirm.match[e] := live(e) & hash(old_entry[e].key) = hash(compare_stage.key);
    end;
    next_confirm.fill_key := 0;
    if accepted & hash(fill_key) = hash(compare_stage.key) then
      next_confirm.fill_key := fill_key;
    end;
  end;

  -- READ STAGE
  if read_stage.valid then
    next_compare.valid := true;
    next_compare.key := read_stage.key;
    next_compare.reserved := read_stage.reserved;
    for w: Way do
      next_compare.data[w] := old_way[w].key;
    end;
  end;

  -- ISSUE AND RESERVE
  if new_key != 0 then
    issue.valid := true;
    issue.key := new_key;
    injected := injected + 1;
  end;
  if issue.valid & !phase_a then
    found := ENTRIES;
    for e: Entry do
      if found = ENTRIES & old_entry[e].state = FREE then
        found := e;
      end;
    end;
    if found != ENTRIES then
      entry[found].state := RSVD;
      next_read.valid := true;
      next_read.key := issue.key;
      next_read.reserved := found;
      undefine issue;
      issue.valid := false;
    end;
  end;

  -- FILL ENGINE
  if expire then
    for w: Way do
      if way[w].key != 0 then
        way[w].expired := true;
      end;
    end;
  end;
  switch engine.stage
  case READ:
    if !accepted & !phase_a then
      for w: Way do
        engine.data[w] := old_way[w].key;
      end;
      engine.stage := COMPARE;
    end;
  case COMPARE:
    present := 2;
    invalid := 2;
    for w: Way do
      if engine.data[w] = engine.key & old_way[w].key != 0
         & (UPDATE_EXPIRED_IN_PLACE = 1 | !old_way[w].expired) then
        present := w;
      end;
    end;
    for w: Way do
      if invalid = 2 & old_way[w].key = 0 then
        invalid := w;
      end;
    end;
    if present != 2 then
      chosen := present;
    elsif invalid != 2 then
      chosen := invalid;
    else
      chosen := 1 - mru;
    end;
    engine.target := chosen;
    engine.stage := WRITE;
  case WRITE:
    if engine.install then
      way[engine.target].key := engine.key;
      way[engine.target].expired := false;
      mru := engine.target;
    end;
    if FREE_AFTER_WRITE = 1 then
      free_tag := engine.tag;
      clear_engine();
    else
      engine.stage := HOLD;
      engine.hold := FREE_AFTER_WRITE - 1;
    end;
  case HOLD:
    if engine.hold = 1 then
      free_tag := engine.tag;
      clear_engine();
    else
      engine.hold := engine.hold - 1;
    end;
  else
  end;
  if flush then
    for w: Way do
      way[w].key := 0;
      way[w].expired := false;
    end;
  end;

  -- ENTRY UPDATES
  -- The broadcast uses the waiters registered before this cycle, so a join
  -- in the same cycle is not resolved by it.
  if accepted then
    entry[fill_tag].state := FILLED;
    for k: Key do
      if k != fill_key then
        assert entry[fill_tag].waiters[k] = 0 "waiter of another key on a filled entry";
      end;
      resolved := resolved + entry[fill_tag].waiters[k];
      entry[fill_tag].waiters[k] := 0;
    end;
  end;
  if join_tag != ENTRIES then
    entry[join_tag].waiters[join_key] := entry[join_tag].waiters[join_key] + 1;
  end;
  if release_entry != ENTRIES then
    entry[release_entry].state := FREE;
    undefine entry[release_entry].key;
  end;
  if alloc_entry != ENTRIES then
    entry[alloc_entry].state := ALLOC;
    entry[alloc_entry].key := alloc_key;
    entry[alloc_entry].waiters[alloc_key] := 1;
  end;
  if free_tag != ENTRIES then
    free_entry(free_tag);
  end;

  -- MISS REQUESTS
  if old_request.valid & req_ready then
    assert old_entry[old_request.tag].state = ALLOC "request sent for an entry not in ALLOC";
    entry[old_request.tag].state := SENT;
    pending[old_request.tag].valid := true;
    pending[old_request.tag].key := old_entry[old_request.tag].key;
    undefine request;
    request.valid := false;
  end;
  if !request.valid then
    found := ENTRIES;
    for e: Entry do
      if found = ENTRIES & old_entry[e].state = ALLOC & !(old_request.valid & old_request.tag = e) then
        found := e;
      end;
    end;
    if found != ENTRIES then
      request.valid := true;
      request.tag := found;
    end;
  end;

  -- FLOW-TABLE MANAGER
  if answer != ENTRIES then
    fill_in.valid := true;
    fill_in.tag := answer;
    fill_in.key := pending[answer].key;
    fill_in.install := answer_install;
    undefine pending[answer];
    pending[answer].valid := false;
  end;

  -- ADVANCE
  confirm_stage := next_confirm;
  compare_stage := next_compare;
  read_stage := next_read;
  phase_a := !phase_a;
end;
end;

startstate
begin
  phase_a := false;
  for e: Entry do
    undefine entry[e];
    entry[e].state := FREE;
    for k: Key do
      entry[e].waiters[k] := 0;
    end;
    undefine pending[e];
    pending[e].valid := false;
  end;
  for w: Way do
    way[w].key := 0;
    way[w].expired := false;
  end;
  mru := 0;
  undefine issue;
  issue.valid := false;
  undefine read_stage;
  read_stage.valid := false;
  undefine compare_stage;
  compare_stage.valid := false;
  undefine confirm_stage;
  confirm_stage.valid := false;
  undefine request;
  request.valid := false;
  undefine fill_in;
  fill_in.valid := false;
  undefine engine;
  engine.stage := IDLE;
  injected := 0;
  resolved := 0;
end;

-- PROPERTIES
invariant "a key is held in one way at most"
  !(way[0].key != 0 & way[0].key = way[1].key);

invariant "a key is owned by one live entry at most"
  forall a: Entry do forall b: Entry do
    (a != b & live(a) & live(b)) -> entry[a].key != entry[b].key
  end end;

invariant "no miss is pending for a key that hits"
  forall e: Entry do
    (entry[e].state = ALLOC | entry[e].state = SENT)
    -> !(exists w: Way do way[w].key = entry[e].key & !way[w].expired end)
  end;

invariant "waiters only on entries that will be filled"
  forall e: Entry do
    (entry[e].state != ALLOC & entry[e].state != SENT)
    -> forall k: Key do entry[e].waiters[k] = 0 end
  end;

liveness "every packet resolves"
  injected = PACKETS & resolved = PACKETS;
