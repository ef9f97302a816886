Models of the miss and fill protocol
====================================

A lookup that misses in its bank parks on a fetch tracker entry, the entry
fetches the node over AXI, the bank fills it into a fill slot beat by beat,
and the tracker wakes the parked queries. Two Murphi models check that
protocol before the RTL is trusted. Both are checked with rumur and run by
``make model`` (the rules are in ``model/murphi/model.mk``).

The message model (``btl_messages.m``) has no clock. Lanes, the tracker, the
bank and the AXI slave exchange messages that can be delayed for any time,
so it covers every order of events that the message paths allow. The
pipeline model (``btl_tracker_pipeline.m``) has one rule per clock cycle and
the latencies of the step pipeline, the fill bus and the tracker paths, so it
covers the windows that only exist because of those latencies. The late miss
of the design review (DR-4) is one of them.

Both models use the smallest size at which requests collide: two lanes with
one context each, two tracker entries and two fill slots of one bank. The
message model has three nodes of that bank and the pipeline model two.

Two rules of the RTL are not in the models. A miss on a node whose fill has
ended is served by a fill of the present copy, without a read, and each lane
asks about its misses in the order they came back while the tracker keeps
freed entries for waiting lanes in turn. The models still let a late miss
fetch the node again, so they check neither rule.

Normal operation in the models
------------------------------

A query makes one step on a node of the bank. A hit retires it. A miss sends
a request to the tracker, which merges it into the open entry of that node,
claims a free entry and issues the AR, or refuses it. A refused context
repeats its step. The AXI slave offers the beats of the open bursts in any
interleaving, and any beat can carry an error.

At the first beat the bank checks its tags. If the node is present the fetch
is a duplicate, its beats are dropped and the resident slot is kept from
replacement until the last beat. Otherwise the bank picks a victim among the
slots that are neither held, filled nor kept, and invalidates its tag. After
the last beat the bank does one of the following:

- A normal fetch without error makes the slot valid with the merge count as
  its hold.
- A duplicate without error adds its merge count to the resident slot's
  hold.
- A fetch with an error on any beat leaves a victim slot invalid and free,
  and a resident slot unchanged.

Every query parked on the entry is then woken. After an error it retires
with fetch error, otherwise it repeats its step, which must hit and releases
one hold of the slot.

Checks
------

.. list-table::
   :header-rows: 1

   * - property
     - kind
     - meaning
   * - one copy of a node
     - invariant
     - no two valid slots of the bank have the same tag
   * - victim slot has one fill, victim slot is invalid
     - invariant
     - a slot being filled belongs to one fetch and is not valid
   * - dropped fill keeps its copy
     - invariant
     - the resident slot of a duplicate stays valid with its node (message
       model)
   * - valid slot holds one node, step read a mixed node
     - invariant, assertion
     - every beat of a valid slot, and every beat a step reads, is from the
       node of its tag
   * - woken step missed, woken step hit an unheld copy
     - assertion
     - a woken step hits the slot that holds it
   * - hold counts waiting queries, held slot is valid
     - invariant
     - each hold equals the number of woken or parked queries that own a
       hold on the slot
   * - wake does not match the parked contexts
     - assertion
     - a wake reaches a lane after every answer that parked a context on
       that entry, and wakes exactly those contexts
   * - answer without a request, beat out of order, first beat of an active
       fill, AR on a busy ID
     - assertion
     - a message that the receiver does not expect in its state
   * - first beat finds a slot
     - invariant
     - a first beat that the top let through always finds a victim
   * - every slot free when idle
     - invariant
     - with no query, fetch or message in flight, no slot is held or kept
   * - every query retires
     - liveness
     - from every reachable state a state with all contexts idle can be
       reached
   * - late miss dropped as a duplicate, error on a dropped duplicate
     - cover
     - the duplicate case is reached, with and without an error

A run fails on any error, on a deadlock and on a cover that is never hit.

Pipeline timing
---------------

The pipeline model uses the cycle numbers of the step pipeline in the lane
partition document (section "Step pipeline"). Each context carries a timer
to its next event.

.. list-table::
   :header-rows: 1

   * - event
     - cycle
   * - ready flag set
     - R
   * - step waits in the top queue, grant possible
     - R + 4 or later
   * - tag check and SRAM read in the bank
     - grant + 2
   * - tracker lookup of a miss
     - tag check + 7 or later (one lane served a cycle)
   * - answer written in the lane
     - lookup + 2
   * - last beat taken from R, hold latched, entry freed, wake sent
     - f
   * - fill beat written in the bank
     - f + 2
   * - wake matched against parked contexts, ready set
     - f + 2

The fill delay of two cycles holds for every bank, since the top's fill
register drives the fill bus of all four lanes. The top grants no step to
the bank in a cycle whose SRAM edge belongs to a fill beat. It lets a first
beat through only while the registered ``fill_free`` less the first beats of
the last three cycles is above zero. Tag table updates take effect at the
SRAM edge of the beat, so a step sees a victim as invalid from the cycle
after its first beat is written. The AXI slave and the bank grant can wait
any number of cycles, which stands for other lanes and other fetches.

With these numbers a miss whose tag check falls between f - 6 and f + 1 is
looked up after the entry closed, so it claims a new entry. Its first beat
then finds the node present and is dropped (the cover in the pipeline model
is hit 1,584 times). A woken step is checked at f + 8 at the earliest, well
after the last beat is written at f + 2.

Rules decided while writing the models
--------------------------------------

The interface and lane documents leave these open. The models assume them,
and the RTL must follow them.

1. An entry stops merging in the cycle its last beat is taken from R,
   because the hold travels with that beat. The tracker frees the entry and
   sends the wake in the same cycle. A lookup in that cycle does not match
   the closing entry, so the miss claims a new entry and becomes a duplicate
   (or is refused).
2. Answers and wakes take the same number of cycles from the tracker to the
   lane (two). A lane matches a wake against the contexts parked by the end
   of the previous cycle.
3. ``fill_free`` counts a slot only when it is neither held, being filled,
   nor kept by a duplicate being dropped. A kept slot counted as free lets
   the top send a first beat that finds no victim.
4. The tracker keeps an error flag for each entry, the OR of the responses of
   its beats, so the wake carries the error of the whole burst.
5. A refused context repeats its step rather than its miss request, so a
   node that arrived meanwhile is found without a fetch.
6. A held slot is released by a woken step at its tag check and by nothing
   else. A non-woken step that hits a held slot leaves the hold alone.

Results
-------

``make model`` runs each model on four threads.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - time
   * - message model
     - 2 lanes, 2 contexts, 2 entries, 2 slots, 3 nodes, 3 beats
     - 4,676,341
     - 72 s
   * - pipeline model
     - 2 lanes, 2 contexts, 2 entries, 2 slots, 2 nodes, 3 beats
     - 270,506
     - 38 s

Most of each run is the liveness check. Both models pass every check and hit
every cover.

While the outer lanes still took the fill bus from the inner lanes, their
banks wrote a beat one cycle later, and the pipeline model was also run once
by hand with a fill delay of three (632,826 states, passed). With one fill
delay for every bank, that run no longer applies.

``make model-faults`` breaks one rule at a time in a copy of a model and
requires the run to fail with the expected error. Each of these runs fails
as expected:

.. list-table::
   :header-rows: 1

   * - broken rule
     - model
     - error found
   * - hold of a duplicate added although a beat failed
     - message
     - hold counts waiting queries
   * - victim chosen among slots being filled
     - message
     - victim slot has one fill
   * - ``fill_free`` counts a kept slot as free (three contexts, two beats)
     - message
     - first beat finds a slot
   * - merges accepted after the last beat was taken
     - message
     - hold counts waiting queries
   * - no tag check at the first beat
     - pipeline
     - one copy of a node
   * - merge in the cycle the entry closes
     - pipeline
     - wake does not match the parked contexts
   * - answer one cycle slower than the wake
     - pipeline
     - wake does not match the parked contexts

The third fault needs three contexts, because with two contexts and two slots
every slot that is not free is owned by a context, so a first beat always
finds one. That run explores 15.3 million states in about 200 s before it
fails. The correct message model at that size explored 30.4 million states
without an error but was stopped after about seven minutes, so it is not part
of ``make model`` and its result is partial.

What the models leave out
-------------------------

- Root and pinned nodes, preload, the flush command and fill kinds 1 to 3.
  Node 0 is an ordinary fill-slot node in both models, as it is when it is
  not the root.
- A second bank. With two entries and two slots of one bank, a fetch that
  waits for a slot always has a held slot that steps will release, so an R
  channel stall for one bank cannot hold up another bank for ever. The tile
  keeps this property because it has no more entries (16) than fill slots of
  a bank (16).
- Step and result credits, result backpressure, the 64-context picker and
  the two-pass compare. Their effect on the protocol is only delay, which the
  models already allow at the grant.
- Resets in mid-traffic.
- Stalls on a full bank at the pipeline size, because two contexts cannot
  fill two slots and still wait for a third.

Cases for the testbench
-----------------------

Each case comes from a counterexample of a broken rule or from a cover.
Unless stated, all nodes belong to one bank and lie above the pinned range.

1. Query A misses node N and its fetch starts. Query B steps to N so that
   its tag check falls 1 to 7 cycles before the last beat of A's fetch is
   written. A is woken and hits. B's miss reaches the tracker after the
   entry closed and starts a second fetch of N. Its first beat finds N
   present and is dropped. After its last beat B is woken and hits. Once
   idle, all 16 fill slots of the bank are free.
2. As case 1, but the second fetch of N returns SLVERR on its third beat
   only. B retires with fetch error, N stays valid with the hold it had, and
   all 16 slots are free once idle.
3. Two fetches of different nodes of one bank return their beats
   interleaved (first beat of A, first beat of B, second of A, second of B,
   third of A, third of B). Each fills its own slot, and every woken query
   reads its own node.
4. A miss on node N reaches the tracker lookup in exactly the cycle in which
   the last beat of the fetch of N is taken from R. The miss must start a
   new fetch (case 1), not merge, and its query must retire.
5. A miss on node N merges into the fetch of N in the cycle before that
   fetch's last beat is taken from R. The query must be woken by that fetch
   and hit.
6. Fifteen fill slots of a bank are held by queries that are woken but have
   not stepped yet, and the sixteenth holds node N with no hold. A duplicate
   fetch of N starts (as in case 1), and while its beats are still arriving a
   fetch of a new node P of the same bank returns its first beat. The first
   beat of P must wait with ``axi_rready`` low until a held slot is released,
   and then fill it.
