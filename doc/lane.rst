Lane partition boundary
=======================

``btl_lane`` is hardened once and placed four times. Lane i holds contexts
of its own queries and node-cache bank i, so ``bank`` and ``lane`` share an
index. Every lane input is captured by a flop at the lane's pin, and every
lane output comes straight from a flop at the pin. The exceptions are
``disp_valid``, ``bank_valid``, ``reply_valid`` and ``fill_in_valid``, which
each enable the clock gate of their word's flops at the pin. The top
registers each crossbar once, so every crossing between a lane and the top
is one cycle.

.. list-table::
   :header-rows: 1

   * - ports
     - outside the lane, after the mean clock arrival
   * - every input, latest
     - 800 ps (650 ps for the four clock gate enables)
   * - every input, earliest change
     - 50 ps
   * - every output, latest
     - 800 ps
   * - every output, earliest change
     - 0 ps

Step pipeline
-------------

A step starts when lane i picks a context and ends when lane i writes the
context's new state. Bank j is the bank that holds the node. A cycle's
register is loaded at the end of that cycle.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
     - where
   * - 0
     - pick of a ready context, round-robin
     - lane i
   * - 1
     - context store read (key and state regfiles)
     - lane i
   * - 2
     - regfile data into the step output flops
     - lane i
   * - 3
     - wire to the top, per-bank grant and mux, crossbar register
     - top
   * - 4
     - wire to lane j, bank input flops
     - lane j
   * - 5
     - fill tag check, SRAM address and enable
     - lane j
   * - 6
     - SRAM read, all compares, compare register
     - lane j
   * - 7
     - child select or leaf mask and value, reply output flops
     - lane j
   * - 8
     - wire to the top, reply mux, crossbar register
     - top
   * - 9
     - wire to lane i, reply input flops
     - lane i
   * - 10
     - context state write, ready flag set
     - lane i

The bank's SRAM access of a step granted in cycle g happens at the clock
edge that ends cycle g + 2. The bank pipeline never stalls. A step that is on
lane j's ``bank_*`` pins in cycle 4 leaves on its ``bank_reply_*`` pins in
cycle 8, so the bank takes four cycles from pin to pin.

With ``SEPARATORS_PER_PASS`` below 15 a step takes two passes: the bank reads
the node in two consecutive cycles, compares separators 0 to P-1 in the first
and P to 14 in the second, and the reply leaves one cycle later (five cycles
from pin to pin). The request crossbar then grants a bank at most once every
two cycles.

Signals
-------

Widths of the packed words come from ``btl_pkg``.

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     -
   * - ``lane_reset``
     - in
     - 1
     - synchronous reset, active high, registered at the pin
   * - ``lane_index``
     - in
     - 2
     - static, tied by the top: the lane's own bank number
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - four scan chains
   * - ``tree_root``, ``tree_pinned``
     - in
     - 32, 8
     - configuration, changed only while the tile is idle
   * - ``disp_valid``, ``disp_fault``, ``disp_query``
     - in
     - 1, 1, 144
     - a new query for a free context; ``disp_fault`` means the tree was not
       valid and the query must retire with fetch error
   * - ``disp_release``
     - out
     - 1
     - high in the same cycles as ``result_valid``: the context whose result
       leaves is free again, which is a dispatch credit back to the top
   * - ``step_valid``, ``step_bank``, ``step_data``
     - out
     - 1, 2, ``STEP_W``
     - a step of one of this lane's contexts for bank ``step_bank``
   * - ``step_credit_valid``, ``step_credit_bank``
     - in
     - 1, 2
     - one request credit for that bank returned
   * - ``bank_valid``, ``bank_lane``, ``bank_data``
     - in
     - 1, 2, ``STEP_W``
     - a step granted to this lane's bank, from lane ``bank_lane``
   * - ``bank_reply_valid``, ``bank_reply_lane``, ``bank_reply_data``
     - out
     - 1, 2, ``REPLY_W``
     - the bank's reply, for lane ``bank_reply_lane``
   * - ``reply_valid``, ``reply_data``
     - in
     - 1, ``REPLY_W``
     - a reply to one of this lane's contexts
   * - ``miss_valid``, ``miss_context``, ``miss_node``
     - out
     - 1, 6, 32
     - one-cycle request to the tracker; at most one is outstanding
   * - ``miss_resp_valid``, ``miss_resp_context``, ``miss_resp_accept``,
       ``miss_resp_entry``
     - in
     - 1, 6, 1, 4
     - the tracker's answer: merged into or claimed ``miss_resp_entry``, or
       refused
   * - ``wake_valid``, ``wake_entry``, ``wake_error``
     - in
     - 1, 4, 1
     - the fetch of that entry is written (or failed); broadcast to all lanes
   * - ``result_valid``, ``result_data``
     - out
     - 1, 128
     - a finished query's result word
   * - ``result_credit``
     - in
     - 1
     - one place freed in the top's result input queue for this lane
   * - ``fill_in_*``
     - in
     - see below
     - fill bus from the top's fill register
   * - ``fill_free``
     - out
     - 5
     - fill slots of this bank that a new fetch may take: neither held, nor
       being filled, nor kept for a duplicate fetch whose beats are being
       dropped

Fill bus fields (``fill_in_`` prefix):

.. list-table::
   :header-rows: 1

   * - field
     - width
     - meaning
   * - ``valid``
     - 1
     - a beat or a command
   * - ``kind``
     - 2
     - 0 node into a fill slot, 1 root into slot 0 of every bank, 2 pinned
       node into its pinned slot, 3 flush (invalidate every fill slot)
   * - ``bank``
     - 2
     - target bank (kinds 0 and 2)
   * - ``entry``
     - 4
     - tracker entry (ARID)
   * - ``beat``
     - 2
     - 0, 1 or 2; beat b carries node bits 512b+511 to 512b
   * - ``error``
     - 1
     - this beat ended with SLVERR or DECERR
   * - ``node``
     - 32
     - node id
   * - ``hold``
     - 9
     - queries parked on the entry, valid with beat 2 of kind 0
   * - ``data``
     - 512
     - beat data

Step and reply words
--------------------

.. list-table:: step word (``STEP_W`` = 170)
   :header-rows: 1

   * - bits
     - field
   * - 5:0
     - context
   * - 37:6
     - node id (the root's id for a root step)
   * - 38
     - root step: read slot 0
   * - 39
     - woken: the step repeats one that missed, and releases one hold
   * - 40
     - range query
   * - 41
     - lower-bound opcode bit
   * - 105:42
     - low key
   * - 169:106
     - high key

For a point query the lane puts the low key into the high key field as well.
The bank relies on this, because it ranks both keys against the leaf's keys
whatever the range bit says.

.. list-table:: reply word (``REPLY_W`` = 120)
   :header-rows: 1

   * - bits
     - field
   * - 5:0
     - context
   * - 7:6
     - kind: 0 child, 1 leaf, 2 miss
   * - 39:8
     - child id, leaf id or missed node id
   * - 54:40
     - match mask
   * - 86:55
     - value
   * - 118:87
     - next-leaf cursor
   * - 119
     - range continues

Mask, value, cursor and range-continues are defined in leaf replies only. In
child and miss replies they are don't-care. A miss reply, for example,
repeats the fields of the bank's previous hit, which are unknown in
simulation until the bank's first hit.

Flow control
------------

- Dispatch: the top keeps a count of free contexts for each lane, 64 after
  reset, less one at each ``disp_valid`` and plus one at each
  ``disp_release``. The lane takes the lowest free context.
- Steps: the lane keeps two request credits for each bank, one for each place
  of the top's queue for that lane and bank. ``step_credit_*`` returns one
  when the top grants a step out of that queue. The top grants at most one
  step of each lane a cycle, so each lane receives at most one reply a cycle.
- Root steps: the top's step crossbar passes over a root step at the head of
  one of lane i's queues while the head of another of lane i's queues is a
  non-root step. The top takes one step of a lane a cycle, and a non-root
  step can only use its node's bank, so it goes first. A held root step
  still leaves when nothing else of lane i can be offered and a new step of
  lane i for the same bank is granted, since a grant takes the head of the
  queue. The lane has no part in the rule and sends a root step like any
  other.
- Results: the lane keeps two result credits for the top's input queue.
- Misses: a lane sends one ``miss_valid`` pulse and waits for the answer
  before the next. It asks about its missed contexts in the order their miss
  replies came back, and a refused context is asked again before any later
  one. The top keeps one request of each lane and serves one lane a cycle,
  round-robin, and while lanes wait for an entry it keeps each freed entry
  for the next waiting lane in turn.
- Wakes reach a lane after the answer that parked each context on that
  entry, since both leave the tracker in order and take the same path.
- An entry stops merging in the cycle that its last beat goes to the fill
  register, because the hold count leaves with that beat. A lookup in that
  cycle or later finds the node present and claims an entry for a fill of
  the present copy, which issues no read.

Fill scheduling
---------------

The top's fill register feeds ``fill_in_*`` of all four lanes. A beat
written into it at the end of cycle f is written into the SRAMs of every bank
at the edge that ends cycle f + 2. A step granted in cycle g uses the SRAMs
at the end of g + 2. The top therefore grants no step to bank j in cycle f
when cycle f loads a beat for that bank (every bank for kind 1). A flush
takes no SRAM cycle.

With ``SEPARATORS_PER_PASS`` below 15, a step granted in cycle g reads its
bank again at the end of g + 3, the edge at which a beat loaded in g + 1
would be written. The tracker therefore loads no beat for bank j in the
cycle after a grant to bank j, and no beat of kind 1 in the cycle after a
grant to any bank.

``fill_free`` changes three cycles after its cause is on the lane's pins. A
fill beat on ``fill_in_*`` in cycle c shows in cycle c + 3, and so does a
woken step on ``bank_*`` in cycle c that releases a slot's last hold. In the
step pipeline that release is made at the tag check in cycle 5 and shows in
cycle 7.

The first beat of a kind 0 fetch whose node is not present takes an empty
fill slot when the bank has one (Interface, "Misses"), and otherwise an idle
one, which is valid and neither held nor kept for a duplicate. Which of
several empty or idle slots it takes is not specified and may change. No
word at the boundary carries a slot number, and ``fill_free`` counts empty
and idle slots alike. The choice shows only in which node leaves the bank,
so a step that is not woken, to a fill-slot node that no query holds, may
come back as a miss.

The top sends the first beat of a kind 0 fetch to bank j only when that bank
has a free fill slot, counting ``fill_free[j]`` less the first beats sent to
bank j in the last ten cycles. A first beat shows in its lane's
``fill_free``, as the tracker registers it, five cycles after it is sent, so
the window has a margin of five cycles. A fetch whose node is already
present takes no slot, but is counted all the same.
