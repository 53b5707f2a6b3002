Miss and fill protocol
======================

The miss tracker, the lookup pipeline and the flow-table manager share one
protocol. A lookup that misses in the two-way cache takes a miss entry, the
entry sends a miss request, the manager answers with a fill, and the fill
resolves every packet waiting on the entry and installs the key in the cache.
Because the lookup pipeline reads the protocol's state in one cycle and writes
it a few cycles later, we checked it with two Murphi models before writing
``miss_tracker`` and the miss side of ``flow_lookup``.

This note gives the rules that the RTL must follow, then what the models
check, what they found and what they leave out. The block plan's miss and fill
rules stand. The rules below fix the cycle offsets and the cases that the plan
leaves open.

Rules for the RTL
-----------------

Cycles are counted from a lookup's key-store read, called R. R is a phase A
cycle and is cycle 3 of the hit path, so R+1 is the way compare (cycle 4) and
R+2 is the confirm (cycle 5). A fill is *accepted* in the cycle X in which the
miss tracker takes it from the fill port's register and updates the entry.
W is the cycle of a fill's key-store write.

Lookup side:

1. A lookup is presented in R-1 (phase B). In that cycle it reserves the
   lowest-numbered entry that is FREE in the registered state. When no entry
   is free, ``lk_hold`` keeps it in ``hdr_rx`` until the next phase B cycle.
   After its read a lookup never stalls, so it always confirms in R+2.
2. The valid bits, the lease check and the MRU bit are sampled in R+1, beside
   the macro outputs. A hit sets MRU in R+1. A fill write in the same cycle
   sets MRU instead.
3. The hash CAM in R+1 compares the lookup's hash with every entry in ALLOC,
   SENT or FILLED, from the registered state, and keeps the result as a match
   vector. A reserved entry is not in the CAM. The CAM also compares the hash
   of the fill accepted in R+1 and, on a match, carries that fill's key and
   pointer to the confirm.
4. The confirm in R+2 takes the first of these that applies:

   * a cache hit resolves with the line's pointer;
   * a fill accepted in R+1 with an equal key resolves with its pointer;
   * the full key is compared with every entry in the match vector, not only
     the first one. At most one is equal. If it is FILLED, or its fill is
     accepted in R+2, the packet resolves with that pointer. If it is ALLOC or
     SENT, the packet waits on its tag;
   * with no equal key, the reserved entry becomes ALLOC with the key and
     hash, and the packet waits on it.

   The reservation is returned in R+2 in every case but the last. A new ALLOC
   entry is in the CAM from R+3, which is the CAM cycle of the next lookup.

Fill side:

5. A fill is accepted only by an entry in SENT whose key equals the echoed
   key. A fill for an entry in FREE, ALLOC or FILLED, or with another key, is
   dropped and counted in ``CNT_FILL_DROP``. Such a fill can only come from a
   request sent before a main reset.
6. In X the entry becomes FILLED with the pointer, and ``fres`` resolves every
   slot that was waiting on the tag before X. A packet that confirms in X is
   not covered by ``fres`` and is resolved by rule 4 instead.
7. The fill's key-store read is in the first phase B cycle after X, its
   compare in the next cycle, and its write W two cycles after the read. The
   way is the valid way that holds the key, even when its age is below the
   lease, else the lowest invalid way, else the way that is not MRU. The write
   sets the valid bit, the age and MRU. A flush in the cycle of the write
   wins, so the new line is invalid.
8. A fill with install = 0 runs through the same cycles with the write
   disabled, so its entry is freed at the same time as any other.
9. The entry becomes FREE at the end of W+1, exactly. Every lookup that read
   before W confirms by W+1, and every packet that joined before X was
   resolved in X, so no waiter or lookup counter is needed. The fill port
   takes the next fill from W+2.

Request side:

10. The lowest-numbered ALLOC entry that is not already in the request
    register is loaded when the register is empty or is handed off in that
    cycle. The entry moves to SENT in the handshake cycle. Only ``rst_n``
    withdraws a request.
11. After a main reset the block can request a tag that the manager still
    holds from before the reset. The manager must answer every request, and
    the block drops whichever answer no longer matches (rule 5). The
    interface specification must say so.

Models
------

Both models are in ``model/`` and ``make model`` runs them. They are compiled
with ``-O2 -mcx16`` and run with four threads. Fields of an idle stage, a free
entry or an empty message slot are undefined, so that they do not multiply the
states.

``miss_messages.m`` is the protocol as messages. A lookup, a request taken by
the manager and a fill arriving are each one atomic step, and the manager may
answer its requests in any order, with or without install. A line may leave
the cache at any time, which stands for eviction, flush and the lease. A main
reset clears the entries and the cache but not the requests and fills already
on their way. A fill that no state expects is an error unless a reset has
happened, and then the drop rule must hold.

``miss_pipeline.m`` is the lookup pipeline, the miss tracker and the fill
engine, one rule firing per clock cycle. Its state holds the phase flop, the
entries, one set of the key store with valid, expired and MRU flops, the four
lookup stages, the request register, the manager's pending requests, the fill
port register and the fill engine. Each cycle chooses its inputs: a new lookup
and its key, ``miss_req_ready``, which request the manager answers and with
which install flag, a lease step that expires every valid line, and a flush.
It has only the stalls and bypasses of the plan: ``lk_hold`` before the read,
the fill compare in the CAM and in the confirm, and one fill in the engine at a
time.

Both models check:

* ownership: no key is held by two live entries, and in the pipeline model no
  key is valid in both ways;
* data: every packet resolves with the pointer of a fill for its own key, or
  of the cache line that was valid for it when it was read;
* order: no entry is freed with a waiter, no waiter sits on an entry that is
  not ALLOC or SENT, and no miss is pending for a key that hits. The pipeline
  model also checks that a confirm never finds its matched entry gone;
* progress: from every reachable state all packets can still resolve (a
  Rumur liveness property), and no state with work left is stuck.

Release order is the completion tracker's job and is not checked here. The
pointer of a fill is a function of its key, so a packet resolved by another
key's fill or line shows up as a wrong pointer.

Results
-------

The runs below were made with ``make model`` and ``make model-hazards``.
State counts are exact, times are wall clock on four threads.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Rules fired
     - Time
     - Result
   * - ``miss_messages``
     - 2 entries, 2 keys, 4 lookups, 2 resets
     - 489,222
     - 2,179,180
     - 5 s
     - no error
   * - ``miss_pipeline``
     - 3 entries, 3 keys (two with equal hash), 4 lookups, one set
     - 236,233
     - 972,292
     - 28 s
     - no error

With 2 entries and 4 lookups the pipeline model has 91,516 states and also
passes, but it cannot show the multiple hash match below, because a lookup in
flight always holds one of the two entries. We therefore run it with 3.

Each rule was then cleared in turn. The hazard runs expect the failure in the
table, and each one is a case in ``tests/cases/miss_protocol_cases.txt``.

.. list-table::
   :header-rows: 1

   * - Rule cleared
     - Failure found
     - Case
   * - fill compare in the confirm (rule 4)
     - a packet that confirms in the fill's accept cycle joins after ``fres``
       and is never resolved
     - MP-1
   * - full-key compare of every hash match (rule 4)
     - two keys with equal hash are live, a lookup of the second compares
       only the first and takes a second entry for its key
     - MP-2
   * - update of an expired copy in place (rule 7)
     - a key that expired in way 0 is installed again in the invalid way 1,
       so both ways hold it
     - MP-3
   * - free at the end of W+1 (rule 9), freed at the end of W
     - a lookup that read in W-1 confirms in W+1 against a freed entry
     - MP-4
   * - drop of a fill for an entry not in SENT (rule 5)
     - after a reset, a fill from before it arrives for an entry in ALLOC
       with the same key
     - MP-5
   * - echoed key check (rule 5)
     - after a reset, a fill from before it resolves a waiter of another key
       with its pointer
     - MP-6
   * - manager answers repeated tags (rule 11)
     - after a reset, a tag is requested while the manager still holds it
     - MP-7

Freeing later than W+1 also fails: with install = 0, a lookup that reads in
W+1 misses, matches the entry in the CAM in W+2 and finds it freed in W+3.
This is why rule 9 says "exactly".

The fill compare in the CAM (rule 3) was also cleared, and the pipeline model
still passed with the same state count. A fill is only accepted by a SENT
entry, which the CAM sees anyway, and the entry stays FILLED until W+1. The
requirements ask for the compare, so it stays, and the RTL must give it the
priority of rule 4.

The deadlocks of the plan review (a full table with the 17th new flow, and a
full table with a hash collision) do not occur, because a lookup reserves its
entry before the read. The progress property covers both, since the pipeline
model fills all 3 entries and keeps lookups coming.

What the models leave out
-------------------------

* One set only. The other 255 sets share nothing with it but the fill engine.
* 3 entries, 3 keys and 4 lookups, not 16 entries and 64 slots.
* Hash values are two classes. Keys 1 and 2 share a hash, key 3 does not.
* The lease is a step that expires every valid line at once, and ages are not
  modelled. The epoch wrap is a flush.
* The pointer is a function of the key. A firmware change of a flow's pointer
  is not modelled.
* The pipeline model has no reset. Resets and stale fills are in the message
  model only.
* The port registers, skid buffers and the header-in framing are not
  modelled. A fill reaches the tracker through one register, and the request
  register waits on ``miss_req_ready``.
* Release order, action fetch, the header buffer, CSR commits and the drain
  snapshot are not modelled.
* The fill engine holds one fill from X to W+1. An engine that overlaps two
  fills was not checked.
