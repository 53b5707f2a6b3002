Miss and fill protocol
======================

The miss tracker, the lookup pipeline and the flow-table manager share one
protocol. A lookup that misses in the two-way cache takes a miss entry, the
entry sends a miss request, the manager answers with a fill, and the fill
resolves every packet waiting on the entry and installs the key in the cache.
Because the lookup pipeline reads the protocol's state in one cycle and writes
it a few cycles later, we check it with two Murphi models, and the pipeline
model follows the cycle timing of ``miss_tracker`` and ``flow_lookup``.

This note gives the rules that the RTL follows, then what the models check,
what they found and what they leave out. The block plan's miss and fill rules
stand. The rules below fix the cycle offsets and the cases that the plan
leaves open.

Rules for the RTL
-----------------

Cycles are counted from a lookup's key-store read, called R. R is a phase A
cycle and is cycle 3 of the hit path, so R+1 is the way and key compare
(cycle 4, phase B) and R+2 is the confirm (cycle 5, phase A). A fill is
*taken* in the cycle H of its handshake on the fill port and *accepted* in
the cycle X in which the miss tracker marks its entry FILLED. X is always a
phase B cycle. W is the cycle of a fill's key-store write.

Lookup side:

1. A lookup is presented in R-1 (phase B). In that cycle it reserves the
   lowest-numbered entry that is FREE in the registered state. While no
   entry is free, ``lk_hold`` keeps it in ``hdr_rx``, and it is presented
   again in the first phase B cycle with a free entry.
   The reserved entry takes the lookup's key and hash at the end of R. After
   its read a lookup never stalls, so it always confirms in R+2.
2. The set's valid bits and MRU bit are sampled into flops at the end of R,
   from the key-store address of the read. The sample takes in a flush in R,
   and no install write falls in a phase A cycle, so the compare in R+1 sees
   the valid bits as they stand in R+1. A flush in R+1 clears them only
   after the compare. The lease check is made in R+1 on the age read from
   the macro. A hit writes its MRU flop in R+2, one cycle after the
   compare, to keep the write off the macro read path. A fill compare in R+2
   takes the hit's way directly. When a fill wrote the same set in R+1, the
   fill's way stays MRU and the hit does not mark.
3. In R+1 the lookup's full key is compared with the key of every entry in
   ALLOC, SENT or FILLED, from the registered state, by one comparator per
   entry, and the result is kept as a match vector. Equal keys have equal
   hashes, so there is no separate hash compare. A reserved entry is not
   compared. An entry that the lookup ahead allocated in R is ALLOC in R+1 and
   is compared. There is no compare with the fill accepted in R+1, because
   its entry is SENT in R+1 and is in the match vector anyway.
4. The confirm in R+2 takes the first of these that applies:

   * a cache hit resolves with the line's pointer;
   * the match vector is taken with the entry states read again in R+2, and
     at most one entry remains. If it is FILLED, the packet resolves with its
     pointer. If it is ALLOC or SENT, the packet waits on its tag;
   * with no remaining entry, the reserved entry becomes ALLOC with the key
     and hash, and the packet waits on it.

   The reservation is returned in R+2 in every case but the last. No fill is
   accepted in a confirm cycle, since R+2 is phase A. The state read in R+2
   is what resolves a packet whose compare fell in its entry's X.

Fill side:

5. The head fill is checked in a phase A cycle in which the fill engine is
   idle. The entry comparators, free of lookups in phase A, compare the
   echoed key with the key of the fill's tag, and the entry must be SENT. A
   fill that fails is dropped in the next cycle and counted in
   ``CNT_FILL_DROP``. Such a fill can only come from a request sent before a
   main reset.
6. A fill that passes is accepted in the next cycle, X. The entry becomes
   FILLED with the pointer, ``fres`` resolves every slot that was waiting on
   the tag before X, and the fill's key-store read takes the phase B port in
   X. A packet that confirms after X finds the entry FILLED (rule 4).
7. The fill's compare is in X+1 (phase A) and its write W in X+2 (phase B).
   The valid and MRU bits of the fill's set are sampled at the end of X, as
   for a lookup in rule 2. The way is the valid way that holds the key, even
   when its age is below the lease, else the lowest invalid way, else the
   way that is not MRU. The write sets the valid bit, the age and MRU. A
   flush in W gates the write (rule 8), so no new line is valid.
8. A flush or a change of the epoch cancels the install write of every fill
   that it meets from the fill's handshake on the fill port through W. Each
   fill held in the fill boundary registers carries a cancel flag, set by a
   flush or an epoch change in its handshake cycle or any later cycle, and
   checked in X+1. A flush or an epoch change in X+1 or in W gates the write
   directly. The waiting packets keep the fill's pointer, and the entry is
   freed on time. A ``LEASE`` write cancels nothing. The age written is the
   epoch, so the lease judges a line written just before the ``LEASE`` write
   and one written just after it alike.
9. A fill with install = 0 runs through the same cycles with the write
   disabled, so its entry is freed at the same time as any other.
10. The entry becomes FREE at the end of W+1. A lookup that compares in W
    finds the entry FILLED in its confirm in W+1, and a lookup that reads
    from W+1 on sees the new line. The fill leaves its boundary register in
    W, and the next fill can be checked in W+1 and accepted in W+2.

Request side:

11. The lowest-numbered ALLOC entry that is not already in the request
    register is loaded when the register is empty or is handed off in that
    cycle. The entry moves to SENT in the handshake cycle. Only ``rst_n``
    withdraws a request.
12. After a main reset the block can request a tag that the manager still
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
engine at the RTL's cycle timing, one rule firing per clock cycle. Its state
holds the phase flop, the entries, one set of the key store with valid,
expired and MRU flops and the pending MRU update of a hit, the four lookup
stages, the request register, the manager's pending requests, the two fill
boundary registers with a cancel flag each, the fill engine and the delayed
free. Each cycle chooses its inputs: a new lookup and its key,
``miss_req_ready``, which request the manager answers and with which install
flag, an expiry step (the model's lease step) that expires every valid line,
and a flush. The expiry step and the flush can fall in any cycle with a valid
line, and in any cycle from a fill's handshake H through its write W. Either
one sets the cancel flag of every fill held in the boundary registers and of
the fill taken in that cycle, and one in W gates the write, as a flush or an
epoch change does in the RTL.

The flag starts where the RTL's does. In ``miss_tracker`` each fill boundary
register loads its flag with the withdrawal of the handshake cycle H, ORs in
the withdrawal of every later cycle, and ``flow_lookup`` reads it in X+1 and
gates the write directly on a withdrawal in X+1 or W. The model sets the flag
of a fill taken in H from that cycle's step, adds every later step, and
takes the flag as it stands at the start of W together with a step in W,
which covers the same cycles H to W. The design run therefore has
``CANCEL_FROM_HANDSHAKE`` at 1, and the value 0 is the hazard of rule 8 below.

Both models check:

* ownership: no key is held by two live entries, and in the pipeline model no
  key is valid in both ways;
* data: every packet resolves with the pointer of a fill for its own key, or
  of the cache line that was valid for it when it was read. In the pipeline
  model no line installed by a fill taken in or before the cycle of a
  flush or expiry step is valid and unexpired after it;
* order: no entry is freed with a waiter, no waiter sits on an entry that is
  not ALLOC or SENT, and no miss is pending for a key that hits. The pipeline
  model also checks that no entry changes state twice in one cycle, which the
  RTL's state update assumes, that at most one pending entry remains at a
  confirm, and that no fill is accepted in phase A;
* progress: from every reachable state all packets can still resolve (a
  Rumur liveness property), and no state with work left is stuck.

Release order is the completion tracker's job and is not checked here. The
pointer of a fill is a function of its key, so a packet resolved by another
key's fill or line shows up as a wrong pointer.

Results
-------

The runs below were made with ``make model`` and ``make model-hazards`` in
run r16, on the models as they stand since commit 07e62b1. State counts are
exact and equal those of the first run on these models, times are wall clock
on four threads of a shared machine.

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
     - 3 entries, 3 keys, 4 lookups, one set, 2 fill registers
     - 332,587
     - 2,623,171
     - 67 s
     - no error

We run the pipeline model with 3 entries, because a lookup in flight always
holds one of them.

Each rule was then changed in turn. The hazard runs expect the failure in the
table, and each one is a case in ``tests/cases/miss_protocol_cases.txt``.

.. list-table::
   :header-rows: 1

   * - Rule changed
     - Failure found
     - Case
   * - state read again in the confirm (rule 4), taken from R+1 instead
     - a packet that compares in its entry's X sees SENT, joins the FILLED
       entry after ``fres`` and is never resolved
     - MP-1
   * - update of an expired copy in place (rule 7)
     - a key that expired in way 0 is installed again in the invalid way 1,
       so both ways hold it
     - MP-3
   * - free at the end of W+1 (rule 10), freed at the end of W
     - a lookup that compares in W finds the entry gone in W+1 and allocates
       a second miss for the key just installed
     - MP-4
   * - cancel of the install (rule 8)
     - a flush in X+1 clears the set, and the write in W then makes a line
       from before the flush valid
     - MP-9
   * - cancel flag from the handshake (rule 8), started at X instead
     - a flush in the fill's check cycle X-1, after its handshake, is
       missed, and the write in W makes a line from before the flush valid
     - MP-10
   * - drop of a fill for an entry not in SENT (rule 5)
     - after a reset, a fill from before it arrives for an entry in ALLOC
       with the same key
     - MP-5
   * - echoed key check (rule 5)
     - after a reset, a fill from before it resolves a waiter of another key
       with its pointer
     - MP-6
   * - manager answers repeated tags (rule 12)
     - after a reset, a tag is requested while the manager still holds it
     - MP-7

Both cancel hazards of rule 8 also fail with the flush turned off, through
the expiry step alone. At the ports, the fills run of the testbench checks
the whole span, with a fill taken at every cycle from 4 before to 12 after
the start of a FLUSH and of an EPOCH_ADVANCE write, alone and one cycle
behind another fill, and with three fills in a row whose second is taken
in the write's handshake cycle and the third after it, which checks that
a fill taken behind a waiting one leaves the waiting fill's cancel flag
as it was.

Freeing later than W+1, at the end of W+2, passes (441,286 states, 77 s on
four threads, models of commit 07e62b1). A lookup that compares in W+2 finds
the entry FILLED, but its confirm in W+3 reads the state again, finds it
FREE and starts a new miss, which is right when the line was not installed.
Rule 10 therefore gives the earliest safe free, and a later one only costs
entries.

Three hazards of the earlier, plan-based model no longer apply, and we
dropped them:

* the fill compare in the confirm, because no fill is accepted in a confirm
  cycle, which the model asserts;
* the fill compare beside the hash CAM, because the RTL has neither. The
  fill's entry is in the match vector and the confirm reads its FILLED state,
  which the first hazard above covers;
* the full-key compare of every hash match, because the RTL compares the full
  key of every pending entry and keeps no first hash match to stop at. MP-2
  stays as a directed case of two keys in one set.

The deadlocks of the plan review (a full table with the 17th new flow, and a
full table with a hash collision) do not occur, because a lookup reserves its
entry before the read. The progress property covers both, since the pipeline
model fills all 3 entries and keeps lookups coming.

What the models leave out
-------------------------

* One set only. The other 255 sets share nothing with it but the fill engine
  and the entry comparators.
* 3 entries, 3 keys and 4 lookups, not 16 entries and 64 slots.
* Keys stand for their hash, and all 3 keys fall in the one set.
* The expiry step expires every valid line at once, and ages are not
  modelled. It stands for an EPOCH_ADVANCE and a ``LEASE`` write of the new
  epoch in one cycle, and its cancel is that of the epoch change. A
  ``LEASE`` write alone, which cancels nothing, a ``LEASE`` write that lowers
  the lease, and a fill taken between the advance and the ``LEASE`` write
  are not modelled. The epoch wrap is a flush.
* A flush or an epoch change is a pulse in one cycle. The ``CTRL`` write
  that makes it, its path from the AXI4-Lite domain and its B response are
  not modelled, so the rule at the ports, which is judged by the write's
  handshake and B response, is checked by the testbench alone.
* The pointer is a function of the key. A firmware change of a flow's pointer
  is not modelled.
* The pipeline model has no reset. Resets and stale fills are in the message
  model only, so the drop path of rule 5 is not run at cycle timing.
* The fill port's ready timing, the skid buffers and the header-in framing
  are not modelled. The manager may fill a boundary register whenever one is
  empty, and the request register waits on ``miss_req_ready``.
* Release order, action fetch, the header buffer, CSR commits and the drain
  snapshot are not modelled.
