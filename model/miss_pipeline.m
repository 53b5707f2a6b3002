-- SIZES
const
  ENTRIES: 3;
  KEYS: 3;
  PACKETS: 4;
  FILL_DEPTH: 2;                -- fill boundary registers

-- RULES UNDER TEST
-- Each switch is 1 or 2 in the design. The hazard runs change one at a time
-- and expect the checker to report the failure that the rule prevents.
  CONFIRM_REREADS_STATE: 1;
  UPDATE_EXPIRED_IN_PLACE: 1;
  CANCEL_ON_CHANGE: 1;
  CANCEL_FROM_HANDSHAKE: 1;     -- 0 starts the cancel flag at the acceptance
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
  FillIndex: 0..FILL_DEPTH-1;
  FillCount: 0..FILL_DEPTH;
  EntryState: enum { FREE, RSVD, ALLOC, SENT, FILLED };
  EngineStage: enum { IDLE, CHECKED, COMPARE, WRITE };

  EntryRecord: record
    state: EntryState;
    key: Key;
    waiters: array [Key] of Count;
  end;

  WayRecord: record
    key: KeyOrNone;
    expired: boolean;
    stale: boolean;             -- written by a fill taken before a flush or lease step
  end;

  FillRecord: record
    tag: Entry;
    key: Key;
    install: boolean;
    cancel: boolean;            -- the fill's cancel flag
    withdrawn: boolean;         -- for the checks: a flush or lease step since the handshake
  end;

  ReadData: array [Way] of KeyOrNone;
  MatchVector: array [Entry] of boolean;
  FilledVector: array [Entry] of boolean;

-- STATE
var
  phase_a: boolean;
  entry: array [Entry] of EntryRecord;
  way: array [Way] of WayRecord;
  mru: Way;
  mru_update: record valid: boolean; target: Way; overruled: boolean; end;

  issue: record valid: boolean; key: Key; end;
  read_stage: record valid: boolean; key: Key; reserved: Entry; end;
  compare_stage: record valid: boolean; key: Key; reserved: Entry; data: ReadData; end;
  confirm_stage: record
    valid: boolean;
    key: Key;
    reserved: Entry;
    hit: KeyOrNone;             -- pointer of the hit line
    match: MatchVector;         -- pending entries with an equal key
    filled: FilledVector;       -- their FILLED bits in the compare cycle
  end;

  request: record valid: boolean; tag: Entry; end;
  pending: array [Entry] of record valid: boolean; key: Key; end;
  fill_queue: array [FillIndex] of FillRecord;
  fill_count: FillCount;

  engine: record
    stage: EngineStage;
    data: ReadData;
    target: Way;
  end;
  free_tag: EntryOrNone;
  free_hold: 0..FREE_AFTER_WRITE;

  injected: Count;
  resolved: Count;

-- HELPERS
function pending_state(s: EntryState): boolean;
begin
  return s = ALLOC | s = SENT | s = FILLED;
end;

function live(e: Entry): boolean;
begin
  return pending_state(entry[e].state);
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

procedure pop_fill();
begin
  for i: FillIndex do
    if i < FILL_DEPTH - 1 then
      fill_queue[i] := fill_queue[i + 1];
    end;
  end;
  undefine fill_queue[FILL_DEPTH - 1];
  fill_count := fill_count - 1;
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
  & (answer = ENTRIES | (fill_count < FILL_DEPTH & pending[answer].valid))
  & (answer != ENTRIES | !answer_install)
  & (!expire | (USE_EXPIRE = 1
                & ((exists w: Way do way[w].key != 0 & !way[w].expired end)
                   | fill_count > 0 | answer != ENTRIES)))
  & (!flush | (USE_FLUSH = 1
               & ((exists w: Way do way[w].key != 0 end)
                  | fill_count > 0 | answer != ENTRIES)))
==>
var
  old_entry: array [Entry] of EntryRecord;
  old_way: array [Way] of WayRecord;
  old_request: record valid: boolean; tag: Entry; end;
  head: FillRecord;
  accepted: boolean;
  popped: boolean;
  join_tag: EntryOrNone;
  join_key: Key;
  alloc_entry: EntryOrNone;
  alloc_key: Key;
  release_entry: EntryOrNone;
  free_now: EntryOrNone;
  events: array [Entry] of 0..6;
  next_confirm: record valid: boolean; key: Key; reserved: Entry; hit: KeyOrNone; match: MatchVector; filled: FilledVector; end;
  next_compare: record valid: boolean; key: Key; reserved: Entry; data: ReadData; end;
  next_read: record valid: boolean; key: Key; reserved: Entry; end;
  next_mru_update: record valid: boolean; target: Way; overruled: boolean; end;
  owner: EntryOrNone;
  owner_filled: boolean;
  hit_way: 0..2;
  found: EntryOrNone;
  chosen: Way;
  present: 0..2;
  invalid: 0..2;
  victim_mru: Way;
  written: boolean;
  cancelled: boolean;
begin
  old_entry := entry;
  old_way := way;
  old_request := request;
  if fill_count > 0 then
    head := fill_queue[0];
  else
    undefine head;
  end;
  accepted := false;
  popped := false;
  written := false;
  join_tag := ENTRIES;
  alloc_entry := ENTRIES;
  release_entry := ENTRIES;
  free_now := ENTRIES;
  for e: Entry do
    events[e] := 0;
  end;
  undefine next_confirm;
  next_confirm.valid := false;
  undefine next_compare;
  next_compare.valid := false;
  undefine next_read;
  next_read.valid := false;
  undefine next_mru_update;
  next_mru_update.valid := false;

  -- FILL ENGINE
  -- The check borrows the entry comparators in phase A, so acceptance and
  -- the key-store read fall in phase B.
  switch engine.stage
  case IDLE:
    if phase_a & fill_count > 0 then
      assert old_entry[head.tag].state = SENT "fill for an entry that is not SENT";
      assert old_entry[head.tag].key = head.key "fill key differs from its entry";
      engine.stage := CHECKED;
    end;
  case CHECKED:
    assert !phase_a "fill accepted in phase A";
    accepted := true;
    for w: Way do
      engine.data[w] := old_way[w].key;
    end;
    if CANCEL_FROM_HANDSHAKE = 0 then
      fill_queue[0].cancel := false;
    end;
    engine.stage := COMPARE;
  case COMPARE:
    present := 2;
    invalid := 2;
    for w: Way do
      if engine.data[w] = head.key & old_way[w].key != 0
         & (UPDATE_EXPIRED_IN_PLACE = 1 | !old_way[w].expired) then
        present := w;
      end;
    end;
    for w: Way do
      if invalid = 2 & old_way[w].key = 0 then
        invalid := w;
      end;
    end;
    victim_mru := mru;
    if mru_update.valid & !mru_update.overruled then
      victim_mru := mru_update.target;
    end;
    if present != 2 then
      chosen := present;
    elsif invalid != 2 then
      chosen := invalid;
    else
      chosen := 1 - victim_mru;
    end;
    engine.target := chosen;
    engine.stage := WRITE;
  case WRITE:
    -- A flush or lease step in the write cycle gates the write directly.
    cancelled := head.cancel | flush | expire;
    if head.install & !(CANCEL_ON_CHANGE = 1 & cancelled) then
      way[engine.target].key := head.key;
      way[engine.target].expired := false;
      way[engine.target].stale := head.withdrawn;
      mru := engine.target;
      written := true;
    end;
    if FREE_AFTER_WRITE = 1 then
      free_now := head.tag;
    else
      free_tag := head.tag;
      free_hold := FREE_AFTER_WRITE - 1;
    end;
    popped := true;
    undefine engine;
    engine.stage := IDLE;
  end;

  -- CANCEL FLAGS
  -- A held fill records every flush or lease step from its handshake on,
  -- because it can wait several cycles behind another fill before it is
  -- accepted.
  if flush | expire then
    for i: FillIndex do
      if i < fill_count then
        fill_queue[i].cancel := true;
        fill_queue[i].withdrawn := true;
      end;
    end;
  end;

  -- DELAYED FREE
  if free_tag != ENTRIES & !popped then
    if free_hold = 1 then
      free_now := free_tag;
      free_tag := ENTRIES;
      free_hold := 0;
    else
      free_hold := free_hold - 1;
    end;
  end;

  -- CONFIRM STAGE
  if confirm_stage.valid then
    assert !accepted "fill accepted in a confirm cycle";
    release_entry := confirm_stage.reserved;
    if confirm_stage.hit != 0 then
      resolve(confirm_stage.hit, confirm_stage.key);
    else
      owner := ENTRIES;
      owner_filled := false;
      for e: Entry do
        if confirm_stage.match[e] & (CONFIRM_REREADS_STATE = 0 | pending_state(old_entry[e].state)) then
          assert owner = ENTRIES "two pending entries confirmed for one key";
          assert old_entry[e].key = confirm_stage.key "confirmed entry changed its key";
          owner := e;
          if CONFIRM_REREADS_STATE = 1 then
            owner_filled := old_entry[e].state = FILLED;
          else
            owner_filled := confirm_stage.filled[e];
          end;
        end;
      end;
      if owner = ENTRIES then
        release_entry := ENTRIES;
        alloc_entry := confirm_stage.reserved;
        alloc_key := confirm_stage.key;
      elsif owner_filled then
        resolve(old_entry[owner].key, confirm_stage.key);
      else
        join_tag := owner;
        join_key := confirm_stage.key;
      end;
    end;
  end;

  -- MRU FLOP
  -- A hit marks its way one cycle after its compare, unless a fill wrote
  -- the set in the compare cycle.
  if mru_update.valid & !mru_update.overruled then
    mru := mru_update.target;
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
      next_mru_update.valid := true;
      next_mru_update.target := hit_way;
      next_mru_update.overruled := written;
    end;
    for e: Entry do
      next_confirm.match[e] := pending_state(old_entry[e].state) & old_entry[e].key = compare_stage.key;
      next_confirm.filled[e] := old_entry[e].state = FILLED;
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
      events[found] := events[found] + 1;
      next_read.valid := true;
      next_read.key := issue.key;
      next_read.reserved := found;
      undefine issue;
      issue.valid := false;
    end;
  end;

  -- LEASE AND FLUSH
  if expire then
    for w: Way do
      if way[w].key != 0 then
        way[w].expired := true;
      end;
    end;
  end;
  if flush then
    for w: Way do
      way[w].key := 0;
      way[w].expired := false;
      way[w].stale := false;
    end;
  end;

  -- ENTRY UPDATES
  -- The broadcast uses the waiters registered before this cycle.
  if accepted then
    entry[head.tag].state := FILLED;
    events[head.tag] := events[head.tag] + 1;
    for k: Key do
      if k != head.key then
        assert entry[head.tag].waiters[k] = 0 "waiter of another key on a filled entry";
      end;
      resolved := resolved + entry[head.tag].waiters[k];
      entry[head.tag].waiters[k] := 0;
    end;
  end;
  if join_tag != ENTRIES then
    entry[join_tag].waiters[join_key] := entry[join_tag].waiters[join_key] + 1;
  end;
  if release_entry != ENTRIES then
    entry[release_entry].state := FREE;
    events[release_entry] := events[release_entry] + 1;
    undefine entry[release_entry].key;
  end;
  if alloc_entry != ENTRIES then
    entry[alloc_entry].state := ALLOC;
    events[alloc_entry] := events[alloc_entry] + 1;
    entry[alloc_entry].key := alloc_key;
    entry[alloc_entry].waiters[alloc_key] := 1;
  end;
  if free_now != ENTRIES then
    free_entry(free_now);
    events[free_now] := events[free_now] + 1;
  end;

  -- MISS REQUESTS
  if old_request.valid & req_ready then
    assert old_entry[old_request.tag].state = ALLOC "request sent for an entry not in ALLOC";
    entry[old_request.tag].state := SENT;
    events[old_request.tag] := events[old_request.tag] + 1;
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

  for e: Entry do
    assert events[e] <= 1 "two state changes of one entry in a cycle";
  end;

  -- FLOW-TABLE MANAGER
  if popped then
    pop_fill();
  end;
  if answer != ENTRIES then
    fill_queue[fill_count].tag := answer;
    fill_queue[fill_count].key := pending[answer].key;
    fill_queue[fill_count].install := answer_install;
    fill_queue[fill_count].cancel := flush | expire;
    fill_queue[fill_count].withdrawn := flush | expire;
    fill_count := fill_count + 1;
    undefine pending[answer];
    pending[answer].valid := false;
  end;

  -- ADVANCE
  confirm_stage := next_confirm;
  compare_stage := next_compare;
  read_stage := next_read;
  mru_update := next_mru_update;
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
    way[w].stale := false;
  end;
  mru := 0;
  undefine mru_update;
  mru_update.valid := false;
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
  undefine fill_queue;
  fill_count := 0;
  undefine engine;
  engine.stage := IDLE;
  free_tag := ENTRIES;
  free_hold := 0;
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

invariant "no line installed by a fill taken before a flush or lease step is live"
  forall w: Way do
    !(way[w].key != 0 & !way[w].expired & way[w].stale)
  end;

liveness "every packet resolves"
  injected = PACKETS & resolved = PACKETS;
