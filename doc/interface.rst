Interface of the B+tree lookup tile
===================================

The tile ``btl_tile`` answers batches of point and range queries on 64-bit
keys by descending a B+tree that lies in memory behind its AXI read port.
This document gives everything that can be seen at the tile's ports: the
signals, the data formats, the registers and the order of events wherever
two requests can meet on one address or resource.

Ports
-----

All signals except the register port and ``cfg_rst_n`` belong to ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - main clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - reset of the ``clk`` domain, active low, asynchronous assertion; also
       the AXI interface's ARESETn
   * - ``cfg_clk``
     - in
     - 1
     - register port clock, 200 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - reset of the register port handshake, active low, asynchronous
       assertion
   * - ``query_valid``
     - in
     - 1
     - a query is offered; the host may change or withdraw a query that has
       not been taken
   * - ``query_ready``
     - out
     - 1
     - the tile takes the query in this cycle if ``query_valid`` is 1
   * - ``query_data``
     - in
     - 144
     - query word
   * - ``result_valid``
     - out
     - 1
     - a result is offered; once ``result_valid`` is 1, it stays 1 and
       ``result_data`` stays steady until the result is taken
   * - ``result_ready``
     - in
     - 1
     - the host takes the result in this cycle if ``result_valid`` is 1
   * - ``result_data``
     - out
     - 128
     - result word
   * - ``axi_arvalid``, ``axi_arready``
     - out, in
     - 1, 1
     - AXI4 read address handshake
   * - ``axi_arid``
     - out
     - 4
     - tracker entry of the fetch
   * - ``axi_araddr``
     - out
     - 40
     - byte address of the node, ``tree_base + node_id * 256``
   * - ``axi_arlen``
     - out
     - 8
     - always 2 (three beats)
   * - ``axi_arsize``
     - out
     - 3
     - always 6 (64 bytes a beat)
   * - ``axi_arburst``
     - out
     - 2
     - always 1 (INCR)
   * - ``axi_rvalid``, ``axi_rready``
     - in, out
     - 1, 1
     - AXI4 read data handshake
   * - ``axi_rid``
     - in
     - 4
     - entry the beat belongs to
   * - ``axi_rdata``
     - in
     - 512
     - one third of a node
   * - ``axi_rresp``
     - in
     - 2
     - OKAY (0) or EXOKAY (1) are good; SLVERR (2) and DECERR (3) are errors
   * - ``axi_rlast``
     - in
     - 1
     - not read; the tile counts three beats for each ID itself
   * - ``cfg_req``
     - in
     - 1
     - register access request, ``cfg_clk``
   * - ``cfg_we``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 16
     - byte address, bits 1:0 ignored
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - access done, ``cfg_clk``
   * - ``cfg_rdata``
     - out
     - 32
     - read data, valid while ``cfg_ack`` is 1 after a read
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 21
     - scan chain inputs
   * - ``scan_out``
     - out
     - 21
     - scan chain outputs

Scan chains 0 to 15 lie in the lanes (chain ``4 * lane + k`` is chain k of
``u_lane<lane>``), chains 16 to 19 in the top's ``clk`` logic and chain 20
in the ``cfg_clk`` logic.

Query and result words
----------------------

.. list-table:: query word (``query_data``)
   :header-rows: 1

   * - bits
     - field
   * - 63:0
     - low key
   * - 127:64
     - high key (range queries only)
   * - 135:128
     - tag, returned unchanged in the result
   * - 136
     - opcode bit 0: 1 for a range query, 0 for a point query
   * - 137
     - opcode bit 1: lower-bound descent (ignored by the base revision)
   * - 143:138
     - opcode bits 7:2, reserved, ignored

For a point query the tile uses the low key as the high key as well, so the
high key field is ignored.

.. list-table:: result word (``result_data``)
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - tag of the query
   * - 8
     - found: the match mask is not zero
   * - 9
     - range continues: a range query whose leaf's last key is at most the
       high key, in a leaf whose next-leaf cursor is not 0
   * - 10
     - fetch error: a read of a node on the query's path ended with SLVERR or
       DECERR, or the tree was not valid when the query was dispatched
   * - 15:11
     - 0
   * - 30:16
     - match mask, bit k for key k of the leaf
   * - 31
     - 0
   * - 63:32
     - value of the lowest key in the match mask, 0 if the mask is empty
   * - 95:64
     - next-leaf cursor of the leaf (slot 15)
   * - 127:96
     - node id of the leaf

A result with the fetch error bit set carries only the tag and the status;
bits 127:16 are 0 and the found and range continues bits are 0.

Node format
-----------

A node is 192 bytes at byte address ``tree_base + node_id * 256``. Node ids
are 32 bits. Node bit i is bit ``i mod 8`` of byte ``i div 8``, and beat b of
the AXI burst carries node bits ``512b + 511`` to ``512b``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 64k+63 : 64k
     - separator k, for k = 0 to 14, in ascending order
   * - 960+32s+31 : 960+32s
     - slot s, for s = 0 to 15
   * - 1475:1472
     - key count, 1 to 15
   * - 1476
     - leaf flag
   * - 1535:1477
     - reserved, ignored

An inner node with key count n has children in slots 0 to n. Separator k is
the smallest key under child k+1, so every key under child j lies between
separators j-1 and j, both included. Separators 0 to n-1 must be in ascending
order. Two neighbours are equal only when one key fills a whole child, which
can happen in a tree with repeated keys. The child taken from a node whose
separators fall is undefined. Keys in a leaf are in ascending order too, and
a repeated key takes adjacent slots. A leaf holds the value of key k in slot k
and the next-leaf cursor in slot 15, where 0 means none. A node id reached
through a cursor is never 0.

Lookup semantics
----------------

Each compare of separator s against a key is the carry out of
``s + ~key + c``, which is ``s > key`` for c = 0 and ``s >= key`` for c = 1.

- At an inner node the low key's carry-in is 0. The child taken is slot
  j, where j is the number of separators among keys 0 to n-1 that are at most
  the low key. An equal key therefore descends right.
- At a leaf the low key's carry-in is 1 and the high key's is 0. Mask bit k
  is set when k < n and ``low <= s_k <= high``.
- In the base revision opcode bit 1 changes nothing. In the ECO revision it
  makes the inner-node carry-in 1, so j is the number of separators below
  the low key and an equal key descends left (lower-bound descent, section
  "Repeated keys").
- Only the low key steers the descent. A range query returns the single leaf
  in which its low key lands, and the host follows the cursor for the rest.

A descent starts at the root (register ``ROOT``). The root is held in every
bank, nodes 1 to ``PINNED`` are pinned in the node cache, and every other
node, node 0 included when it is not the root, is fetched on demand into a
fill slot of bank ``node_id mod 4``.

Normal operation
----------------

The host configures ``TREE_BASE``, ``ROOT`` and ``PINNED``, then writes
``CONTROL.PRELOAD``. The tile reads the root and the pinned nodes and sets
``STATUS.TREE_VALID`` once all of them arrived without error. Queries can
then stream in at one a cycle. Up to 256 queries are held in the intake
buffer, and up to 256 are in progress. Each query returns exactly one result.
Results leave in completion order, not in query order; the tag identifies
them.

The tile takes a query whenever ``query_ready`` is 1, so a full batch of 256
queries is taken in 256 consecutive cycles when the host offers them so.
256 point lookups on a tree of two levels that is held in the node cache
(root and pinned leaves) finish within 300 cycles from the first query's
handshake to the last result's handshake, with ``result_ready`` held at 1.

One node step, a context's lookup of one node, takes 11 cycles without
contention. A lookup of a tree of two levels therefore takes 11 cycles longer
than one of a tree of one level (a root that is a leaf).

Misses
------

A node above the pinned range is looked for in the fill slots of its bank.
Each bank has 16 fill slots, and a fetch takes an empty one whenever its bank
has one. Up to 16 nodes of a bank that are fetched one after another without
error therefore all stay cached. On a miss the query is parked on an entry of
the fetch tracker. The tracker holds 16 fetches and merges every miss on a
node that is already being fetched, up to the cycle in which the fetch's last
beat goes to the bank. Each fetch is one AXI burst of three beats with ARID
equal to the entry.

A lane asks the tracker about one miss at a time, in the order in which the
misses came back from the banks. A miss that finds all 16 entries busy is
asked again before any later miss of its lane. While lanes wait for an entry,
each freed entry is kept for the next waiting lane in turn, so a lane waits
for at most four freed entries for each of its misses. A refused miss
therefore gets an entry once at most four entries have been freed for it and
for each miss ahead of it in its lane, 256 at most, however long the stream
of misses lasts.

A miss on a node whose fetch has ended is served without a read, as long as
no other fetch into the node's bank has sent its first beat since the node's
last beat. The tracker then takes an entry for a fill of the present copy:
three beats without data go down the fill bus, the bank finds the node present
and drops them, and the hold count of the last beat keeps the node for the
queries parked on that entry. A miss therefore never starts a second read of
a node that is being fetched or has just been written. A miss reads the node
again only when another fetch into the same bank has sent its first beat,
which may replace the node, between the node's last beat and the first beat
of the miss's fill of the present copy.

- Read data beats of different IDs may interleave in any order. Each fetch
  keeps its own fill slot and beat count.
- When the third beat of a fetch is written, every query parked on it repeats
  its step and finds the node.
- A fetched node is kept until every query that waited for it has used it.
- If any beat of a fetch ends with SLVERR or DECERR, the node is not cached,
  and every query parked on that fetch returns a result with the fetch error
  bit. A later miss on the node fetches it again.
- A second read of a node that is still present has its beats dropped, and
  its queries use the present copy. If such a read fails, its queries return
  the fetch error and the present copy stays cached.
- If all fill slots of a bank are held by nodes that waiting queries still
  need, a fetch into that bank waits for a slot, and ``axi_rready`` falls
  until it gets one. The queries that hold slots keep running, so the wait
  ends.
- On a tree of two levels (a root over its leaves), with at most 40 queries
  in flight and ``result_ready`` at 1, a query that misses once retires within
  its fetch's AR-to-last-beat latency plus 360 cycles of its dispatch, even
  while hits on one leaf of the same bank take a step in nearly every cycle.
  The allowance covers four picks (root step, miss step, miss request and
  repeated step), each behind up to 39 other contexts, three steps of 11
  cycles with up to eight steps ahead of each at the bank, and about 40
  cycles for the miss request, the address stage, the fill and the wake. It
  does not hold for deeper trees, which add a pick and a step for each level,
  nor for more queries in flight, because the picker passes over a context
  whose bank has no request credit, so that one pick can take several rounds
  while the banks are busy.

The tile issues at most one AR per node at a time, except during a preload
whose root lies in 1 to ``PINNED`` (see Registers).

Repeated keys
-------------

A non-unique index stores a key as often as it occurs, in adjacent slots and,
for a long run of copies, across several leaves. The separator above a leaf
boundary inside such a run equals the repeated key, so it marks the leaf in
which the run goes on and not the one in which it starts. Greater-than descent
(the base revision, or bit 1 clear) counts the separators at most the low key.
It passes every separator equal to the key and ends in the last leaf that
starts at or below it, which holds only the last copies.

Lower-bound descent counts only the separators below the low key. Say it
takes child j. Separator j-1 is below the low key, and every key under
children 0 to j-1 is at most separator j-1, so no key left of child j reaches
the low key. The first key at or above the low key (its lower bound) is
therefore under child j, or it is separator j, the first key of the child to
the right. The same holds at every level, so the leaf reached either holds the
lower bound, or holds no key at or above the low key while its cursor names
the leaf that starts with the lower bound. Where the low key is stored, its
lower bound is its first copy, and the lowest bit of the match mask marks it.
The second case arises when the first copy of a key opens a leaf, as it does
for every key stored only once that is a separator. A lower-bound range query
covers both cases, because its range-continues bit is set whenever the leaf's
last key is at most the high key. The host then follows the cursor as for any
other range.

The base revision ignores bit 1, so a query with bit 1 set returns the same
word as with bit 1 clear. In the ECO revision a query with bit 1 clear also
returns the base revision's word.

Example
~~~~~~~

The tree below has three levels. Key 30 has copies in leaves 3 and 4 and is
separator 0 of node 1. Key 50 has copies in leaves 5, 6 and 7 and is the
separator of both the root and node 2. Key 45 is stored once and is
separator 1 of node 1. The value of each key is the leaf id times 0x100 plus
the slot (0x501 is slot 1 of leaf 5).

.. list-table:: tree
   :header-rows: 1

   * - node
     - kind
     - separators or keys
     - slots 0 to n, or cursor
   * - 0 (root)
     - inner
     - 50
     - 1, 2
   * - 1
     - inner
     - 30, 45
     - 3, 4, 5
   * - 2
     - inner
     - 50
     - 6, 7
   * - 3
     - leaf
     - 10, 20, 30
     - cursor 4
   * - 4
     - leaf
     - 30, 30, 40
     - cursor 5
   * - 5
     - leaf
     - 45, 50, 50
     - cursor 6
   * - 6
     - leaf
     - 50, 50, 50
     - cursor 7
   * - 7
     - leaf
     - 50, 60, 70
     - cursor 0

Take a point query on 50. Greater-than descent finds the root's separator at
most 50 and takes slot 1 (node 2), then node 2's separator at most 50 and
takes slot 1 (leaf 7). Leaf 7 holds only the sixth copy. With bit 1 set the
ECO revision finds no separator of the root below 50 and takes slot 0
(node 1). Both of node 1's separators are below 50, so it takes slot 2
(leaf 5), whose slots 1 and 2 hold the first two copies.

In the table, "base" stands for the base revision with bit 1 set or clear and
for the ECO revision with bit 1 clear, and "lower bound" for the ECO revision
with bit 1 set. The mask is written with key 2 of the leaf on the left. The
found bit is 1 exactly when the mask is not zero.

.. list-table:: results
   :header-rows: 1

   * - query
     - descent
     - path
     - mask
     - value
     - range continues
     - cursor
   * - point 30
     - base
     - 0, 1, 4
     - 011
     - 0x400
     - 0
     - 5
   * - point 30
     - lower bound
     - 0, 1, 3
     - 100
     - 0x302
     - 0
     - 4
   * - point 45
     - base
     - 0, 1, 5
     - 001
     - 0x500
     - 0
     - 6
   * - point 45
     - lower bound
     - 0, 1, 4
     - 000
     - 0
     - 0
     - 5
   * - point 50
     - base
     - 0, 2, 7
     - 001
     - 0x700
     - 0
     - 0
   * - point 50
     - lower bound
     - 0, 1, 5
     - 110
     - 0x501
     - 0
     - 6
   * - range 30 to 30
     - base
     - 0, 1, 4
     - 011
     - 0x400
     - 0
     - 5
   * - range 30 to 30
     - lower bound
     - 0, 1, 3
     - 100
     - 0x302
     - 1
     - 4
   * - range 45 to 45
     - base
     - 0, 1, 5
     - 001
     - 0x500
     - 0
     - 6
   * - range 45 to 45
     - lower bound
     - 0, 1, 4
     - 000
     - 0
     - 1
     - 5
   * - range 50 to 50
     - base
     - 0, 2, 7
     - 001
     - 0x700
     - 0
     - 0
   * - range 50 to 50
     - lower bound
     - 0, 1, 5
     - 110
     - 0x501
     - 1
     - 6
   * - range 50 to 60
     - base
     - 0, 2, 7
     - 011
     - 0x700
     - 0
     - 0
   * - range 50 to 60
     - lower bound
     - 0, 1, 5
     - 110
     - 0x501
     - 1
     - 6

The lower-bound point query on 45 lands in leaf 4, whose keys are all below
45, and comes back not found with cursor 5. The range query on 45 to 45 sets
range continues instead, and leaf 5 starts with 45. Likewise the lower-bound
range queries on 30 and on 50 set range continues, since their copies go on
in the next leaf, while greater-than descent misses the copies in leaves 3, 5
and 6 without a sign.

Registers
---------

The register port is a four-phase request/acknowledge handshake on
``cfg_clk``. The host sets ``cfg_addr``, ``cfg_we`` and ``cfg_wdata`` and
raises ``cfg_req``. It keeps them steady until the tile raises ``cfg_ack``,
then lowers ``cfg_req``. The tile then lowers ``cfg_ack``, and only then may
the next access begin. For a read, ``cfg_rdata`` is valid while ``cfg_ack``
is 1. ``cfg_ack`` rises within 8 ``cfg_clk`` cycles after ``cfg_req``
rises, at the rated clocks, since the access crosses to the ``clk`` domain
and back. ``cfg_clk`` may stop and start again at any time. The ``clk`` side
does not depend on it, and an access in flight completes once ``cfg_clk``
runs.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x00
     - ID
     - read
     - 0x42544C31
   * - 0x04
     - CONTROL
     - write
     - bit 0 PRELOAD: writing 1 starts a preload; reads 0
   * - 0x08
     - STATUS
     - read, write 1 to clear
     - bit 0 IDLE, bit 1 TREE_VALID, bit 2 PRELOAD_BUSY, bit 8 REFUSED
       (sticky), bit 9 PRELOAD_ERROR (sticky); other bits read 0
   * - 0x10
     - TREE_BASE_LO
     - read, write
     - bits 31:8 are address bits 31:8 of the tree base; bits 7:0 read 0
   * - 0x14
     - TREE_BASE_HI
     - read, write
     - bits 7:0 are address bits 39:32 of the tree base; bits 31:8 read 0
       and ignore writes
   * - 0x18
     - ROOT
     - read, write
     - node id of the root
   * - 0x1C
     - PINNED
     - read, write
     - bits 7:0, the number of pinned nodes, 0 to 188; bits 31:8 are
       ignored and read 0, and a value of bits 7:0 above 188 is stored as 188

Reads of other addresses return 0, and writes to them are acknowledged and
have no effect. Writes to ID have no effect and are never refused. All
registers reset to 0 with ``rst_n``.

The tile is idle when no query is in the intake buffer, in a lane, in the
tracker or in the result buffer, and no preload is in progress. ``STATUS.IDLE``
shows this.

- Writes to CONTROL, TREE_BASE_LO, TREE_BASE_HI, ROOT and PINNED are taken
  only while the tile is idle. At any other time they are acknowledged,
  change nothing, and set ``STATUS.REFUSED``.
- An accepted write to TREE_BASE_LO, TREE_BASE_HI, ROOT or PINNED clears
  ``STATUS.TREE_VALID``, so a preload is needed before queries find nodes.
- A preload first invalidates every fill slot and clears ``TREE_VALID``. It
  then reads the root and nodes 1 to ``PINNED``. A root that lies in 1 to
  ``PINNED`` is read twice, once for slot 0 and once for its pinned slot, and
  the two reads may be outstanding together. ``PRELOAD_BUSY`` is 1 until the
  last read has ended. ``TREE_VALID`` is set at the end only if every read
  ended without error (OKAY or EXOKAY); otherwise ``PRELOAD_ERROR`` is set.
- A query that is dispatched while ``TREE_VALID`` is 0 returns with the fetch
  error bit. With ``result_ready`` at 1 its result is taken 9 ``clk`` cycles
  after the query's handshake (11 at 1.1 GHz). The tile keeps taking queries
  during a preload, and a query taken from the fourth ``clk`` cycle after the
  last beat of a clean preload finds the tree.
- A write of 1 to bit 8 or bit 9 of STATUS clears that bit. Such a write is
  always taken. If a refusal happens in the same cycle as the clear, the bit
  stays set.

Resets
------

``rst_n`` resets the whole ``clk`` domain. It drops every query and result
in flight, clears the tracker, the fill slots and every register, and
abandons every AXI read. While ``rst_n`` is 0, and for three ``clk`` cycles
after it rises, ``query_ready``, ``result_valid``, ``axi_arvalid`` and
``axi_rready`` are 0, so ``query_ready`` rises in the fourth ``clk`` cycle
after ``rst_n`` rises. They fall as soon as ``rst_n`` falls, before any clock
edge. Because ``rst_n`` is also ARESETn, the interconnect resets its side of
the read port with it. ``cfg_ack`` falls as soon as ``rst_n`` falls and stays
0 until the ``clk`` side is out of reset and that has been seen on
``cfg_clk``. A request that the host still holds is then carried out afresh,
exactly once, and acknowledged, even when ``cfg_clk`` stopped during the
reset and starts again only afterwards. A request that the host dropped
during the reset is not carried out.

``cfg_rst_n`` resets only the register port's handshake logic. It lowers
``cfg_ack`` at once and abandons an access in flight: a write may or may not
have taken effect, and the ``clk`` side never waits for it. Queries and
results go on undisturbed. The host's request is reset with ``cfg_rst_n``, so
``cfg_req`` is 0 while ``cfg_rst_n`` is 0.

Both resets are taken at any width. Each is asserted through the
asynchronous clear of its synchronizer, which then holds its domain in reset
for three edges of its own clock, so a pulse too short for any clock edge
still resets the whole domain. Only the synchronizer flops' minimum pulse
width for the asynchronous clear applies.

The first access after either reset ends is served normally: a query offered
in the first cycle that ``query_ready`` is 1 is taken, and a register request
raised in the first ``cfg_clk`` cycle after ``cfg_rst_n`` rises is served.
