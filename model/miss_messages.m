-- SIZES
const
  ENTRIES: 2;
  KEYS: 2;
  PACKETS: 4;
  RESETS: 2;
  SLOTS: 6;                     -- messages in flight per channel, ENTRIES x (RESETS + 1)

-- RULES UNDER TEST
-- Each switch is 1 in the design. The hazard runs clear one at a time and
-- expect the checker to report the failure that the rule prevents.
  DROP_UNEXPECTED_FILL: 1;      -- drop a fill unless its entry is SENT with an equal key
  CHECK_FILL_KEY: 1;
  FIRMWARE_TAKES_REPEATED_TAG: 1;

type
  Entry: 0..ENTRIES-1;
  Key: 1..KEYS;
  Slot: 0..SLOTS-1;
  Count: 0..PACKETS;
  Generation: 0..RESETS;
  EntryState: enum { FREE, ALLOC, SENT, FILLED };

-- STATE
var
  generation: Generation;
  entry: array [Entry] of record
    state: EntryState;
    key: Key;
    waiters: array [Key] of Count;
  end;
  cached: array [Key] of boolean;

  -- requests held by the flow-table manager
  request: array [Slot] of record valid: boolean; tag: Entry; key: Key; generation: Generation; end;
  -- fills on their way back
  fill: array [Slot] of record valid: boolean; tag: Entry; key: Key; install: boolean; generation: Generation; end;

  injected: Count;
  resolved: Count;
  lost: Count;
  dropped: 0..SLOTS;

-- HELPERS
function live(e: Entry): boolean;
begin
  return entry[e].state != FREE;
end;

procedure resolve(pointer: Key; k: Key);
begin
  assert pointer = k "packet resolved with the pointer of another key";
  resolved := resolved + 1;
end;

procedure clear_entry(e: Entry);
begin
  undefine entry[e];
  entry[e].state := FREE;
  for k: Key do
    entry[e].waiters[k] := 0;
  end;
end;

-- LOOKUP
-- A lookup is taken only while an entry is free, because the pipeline
-- reserves one before its key-store read.
ruleset k: Key do
rule "lookup"
  injected < PACKETS & exists e: Entry do entry[e].state = FREE end
==>
var
  owner: 0..ENTRIES;
  spare: 0..ENTRIES;
begin
  injected := injected + 1;
  owner := ENTRIES;
  spare := ENTRIES;
  for e: Entry do
    if live(e) & entry[e].key = k then
      owner := e;
    end;
    if spare = ENTRIES & entry[e].state = FREE then
      spare := e;
    end;
  end;
  if cached[k] then
    resolve(k, k);
  elsif owner != ENTRIES then
    if entry[owner].state = FILLED then
      resolve(entry[owner].key, k);
    else
      entry[owner].waiters[k] := entry[owner].waiters[k] + 1;
    end;
  else
    entry[spare].state := ALLOC;
    entry[spare].key := k;
    entry[spare].waiters[k] := 1;
  end;
end;
end;

-- MISS REQUEST
ruleset e: Entry do
rule "send miss request"
  entry[e].state = ALLOC
==>
var
  slot: 0..SLOTS;
begin
  slot := SLOTS;
  for s: Slot do
    if slot = SLOTS & !request[s].valid then
      slot := s;
    end;
  end;
  assert slot != SLOTS "request channel full";
  if FIRMWARE_TAKES_REPEATED_TAG = 0 then
    for s: Slot do
      assert !(request[s].valid & request[s].tag = e) "request with a tag that the manager still holds";
    end;
  end;
  request[slot].valid := true;
  request[slot].tag := e;
  request[slot].key := entry[e].key;
  request[slot].generation := generation;
  entry[e].state := SENT;
end;
end;

-- FLOW-TABLE MANAGER
ruleset s: Slot; install: boolean do
rule "answer request"
  request[s].valid
==>
var
  slot: 0..SLOTS;
begin
  slot := SLOTS;
  for t: Slot do
    if slot = SLOTS & !fill[t].valid then
      slot := t;
    end;
  end;
  assert slot != SLOTS "fill channel full";
  fill[slot].valid := true;
  fill[slot].tag := request[s].tag;
  fill[slot].key := request[s].key;
  fill[slot].install := install;
  fill[slot].generation := request[s].generation;
  undefine request[s];
  request[s].valid := false;
end;
end;

-- FILL
ruleset s: Slot do
rule "fill arrives"
  fill[s].valid
==>
var
  t: Entry;
  expected: boolean;
begin
  t := fill[s].tag;
  expected := entry[t].state = SENT & (CHECK_FILL_KEY = 0 | entry[t].key = fill[s].key);
  if expected then
    entry[t].state := FILLED;
    for k: Key do
      resolved := resolved + entry[t].waiters[k];
      assert entry[t].waiters[k] = 0 | k = fill[s].key "fill resolves a waiter of another key";
      entry[t].waiters[k] := 0;
    end;
    if fill[s].install then
      cached[fill[s].key] := true;
    end;
  else
    -- Without a main reset every fill finds its entry SENT with an equal key.
    -- After one, a fill requested before it can take the place of the answer
    -- to a later request with the same tag and key, and that answer is then
    -- dropped too.
    assert generation > 0 "unexpected fill without a main reset";
    if DROP_UNEXPECTED_FILL = 0 then
      assert entry[t].state = FREE | entry[t].key != fill[s].key "fill with an equal key for an entry that is not SENT";
    end;
    dropped := dropped + 1;
  end;
  undefine fill[s];
  fill[s].valid := false;
end;
end;

-- INSTALL DONE
ruleset e: Entry do
rule "free entry"
  entry[e].state = FILLED
==>
begin
  for k: Key do
    assert entry[e].waiters[k] = 0 "entry freed with a waiter";
  end;
  clear_entry(e);
end;
end;

-- EVICTION, FLUSH AND LEASE
ruleset k: Key do
rule "line leaves the cache"
  cached[k]
==>
begin
  cached[k] := false;
end;
end;

-- MAIN RESET
-- Requests already taken by the manager and fills on their way survive it.
rule "main reset"
  generation < RESETS
==>
begin
  generation := generation + 1;
  for e: Entry do
    for k: Key do
      lost := lost + entry[e].waiters[k];
    end;
    clear_entry(e);
  end;
  for k: Key do
    cached[k] := false;
  end;
end;

-- END OF TRAFFIC
-- The finished state keeps one rule enabled so that the stuck check reports
-- only a state that still has work.
rule "traffic finished"
  injected = PACKETS
  & (forall e: Entry do entry[e].state = FREE end)
  & (forall s: Slot do !request[s].valid & !fill[s].valid end)
==>
begin
end;

startstate
begin
  generation := 0;
  for e: Entry do
    clear_entry(e);
  end;
  for k: Key do
    cached[k] := false;
  end;
  for s: Slot do
    undefine request[s];
    request[s].valid := false;
    undefine fill[s];
    fill[s].valid := false;
  end;
  injected := 0;
  resolved := 0;
  lost := 0;
  dropped := 0;
end;

-- PROPERTIES
invariant "a key is owned by one live entry at most"
  forall a: Entry do forall b: Entry do
    (a != b & live(a) & live(b)) -> entry[a].key != entry[b].key
  end end;

invariant "no miss is pending for a cached key"
  forall e: Entry do
    (entry[e].state = ALLOC | entry[e].state = SENT) -> !cached[entry[e].key]
  end;

invariant "waiters only on entries that will be filled"
  forall e: Entry do
    (entry[e].state != ALLOC & entry[e].state != SENT)
    -> forall k: Key do entry[e].waiters[k] = 0 end
  end;

invariant "every SENT entry has a fill on its way"
  forall e: Entry do
    entry[e].state = SENT ->
      exists s: Slot do
        (request[s].valid & request[s].tag = e & request[s].key = entry[e].key)
        | (fill[s].valid & fill[s].tag = e & fill[s].key = entry[e].key)
      end
  end;

liveness "every packet resolves or is lost to a reset"
  injected = PACKETS & resolved + lost = PACKETS;
