Plan of the B+tree lookup tile
==============================

The tile ``btl_tile`` answers batches of up to 256 point or range queries on
64-bit keys by descending a B+tree that lies in memory behind its AXI read
port. Each node holds 15 separators and 16 child pointers in 1,536 bits. Four
lanes each hold 64 query contexts and one bank of the node cache. A query
walks the tree one node step at a time, and each step reads a whole node out
of one bank and ranks the query's keys against all 15 separators at once.
The top holds the query and result buffers, the two crossbars that carry
steps between lanes and banks, the fetch tracker, the AXI read port and the
fill bus. We build it in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V,
100 C).

What the ports do is specified in the document "Interface of the B+tree
lookup tile", and the lane's boundary and step pipeline in "Lane partition
boundary".

Levels and sizes
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - own cells (estimate)
     - own cells (synthesis, as built)
     - macros
   * - tile
     - ``btl_tile``
     - 1
     - 16,000
     - 27,192
     - 10 x ``fakeregfile_128x64`` (intake 6, result 4)
   * - lane partition
     - ``btl_lane``
     - ``u_lane0`` to ``u_lane3``
     - 20,000
     - 23,464
     - 6 x ``fakeram7_64x256``, 3 x ``fakeregfile_64x64``

The lane is hardened once and placed four times. SRAMs are reached only
through wrappers (``btl_sram_64x256``, ``btl_rf_64x64``,
``btl_rf_128x64``), and so are clock gates (``btl_clock_gate``) and
synchronizers (``btl_sync``, ``btl_reset_sync``). The regfiles' read and write
clocks are both ``clk``.

The lane's size follows from its content. Its macros take:

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - area (um2)
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 6
     - 9,337
   * - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 3
     - 702

For the cells we take an average of 0.19 um2. About a quarter of a lane's
cells are scan flops (``SDFHx1`` is 0.36 um2) and the rest average about
0.13 um2, so 20,000 cells need about 3,800 um2. Macros and cells together
come to about 13,800 um2. At the required 50% utilization (cells and macros
over the core) the core is about 27,700 um2, which is a square of about
166 um.

As built, with ``SEPARATORS_PER_PASS`` at 15, synthesis of the frozen RTL
(``make synth-lane``) gives the lane 23,464 cells, 17% over the estimate,
and 5,522 of them are registers. The
scan swap turns these into ``SDFHx1`` and its stronger twins, which take
2,014 um2. The other 17,942 cells are smaller than we assumed and average
0.10 um2 (1,811 um2), so the cells still need about 3,830 um2. With the
macros that is 13,860 um2, and at 50% a core of 27,730 um2, a square of
166.5 um. Repair, the clock tree and hold buffers then bring the routed
lane to 31,220 cells, and its outline was sized for them at
172.4 x 170.6 um (29,412.9 um2, run record "Direct fill bus").

The tile is as tall as a lane plus about 4.5 um above and below for the top's
routing to its edge pins, which gives 175 um. The 5:1 outline then makes it
875 um wide. Four lanes and two channels of at most 12 um take 688 um, and
after about 3.5 um at each end the top region between the inner lanes is
about 180 um wide. Its own content (16,000 cells and ten regfiles of
8.36 x 33.6 um) is about 5,800 um2, which uses under a fifth of the region.
The rest carries the crossbars' wiring from four lanes.

As built, synthesis of the frozen RTL (``make synth-tile``) gives the top
27,192 cells, 70% over the estimate, and 10,927 of them are registers
(6,240 in the step crossbar alone).
After the scan swap of 10,884 of them the cells take about 5,610 um2, and
with the regfiles about 8,420 um2. The lanes are 172.4 um wide and sit
4.32 um further east for the scan strip, which makes the tile
896.4 x 179.3 um and leaves the top region 174.5 um wide (31,290 um2), so
the content uses about a quarter of it. The layout stages of the first
whole run more than doubled the top's cells, to 63,863, mostly with hold
buffers and repeaters (run record "Tile sign-off: first whole run", section
"Cells of the top by kind"). Since release 1.1 the route stage takes out the
hold buffers that sign-off does not need, and the routed top holds 51,626
cells, 4,659 of them hold cells (run record "Hold buffers in the top").

Units
-----

.. list-table:: top units
   :header-rows: 1

   * - unit
     - job
   * - ``btl_intake``
     - takes one query a cycle into the intake buffer (256 x 144 bits in six
       regfiles) and dispatches one a cycle, round-robin, to a lane with a
       free context once a result place is reserved for it (a query bypasses
       an empty buffer)
   * - ``btl_step_xbar``
     - queues steps per source lane and bank under credits and grants each
       bank one step a cycle, round-robin, at most one per source lane
   * - ``btl_reply_xbar``
     - returns each bank reply to its lane on the schedule fixed by the grant
   * - ``btl_tracker``
     - holds 16 node fetches, merges duplicate misses in one cycle, issues
       the AXI reads and drives the fill bus
   * - ``btl_result``
     - takes one finished result a cycle from the lanes into the result
       buffer (256 x 128 bits in four regfiles) and drives the result port
   * - ``btl_csr``
     - configuration and status registers, idle detection and preload
       control
   * - ``btl_cfg_port``
     - request and acknowledge handshake on ``cfg_clk`` and its crossing
       into ``clk``

.. list-table:: lane units
   :header-rows: 1

   * - unit
     - job
   * - ``btl_context_store``
     - 64 contexts in three regfiles (low key, high key, state) plus
       per-context flops for ready, waiting, target bank, tracker entry, tag
       and opcode
   * - ``btl_picker``
     - picks one ready context a cycle whose next action can proceed,
       round-robin
   * - ``btl_bank``
     - the lane's node-cache bank in six SRAMs, with the fill tag table,
       holds and per-entry fill state
   * - ``btl_compare_array``
     - ranks the low and high key against the separators and selects the
       child, or forms the leaf's mask, value and cursor
   * - ``btl_retire``
     - turns a leaf reply or a fetch error into a result word and frees the
       context

Node cache
----------

Each bank has 64 node slots of 1,536 bits across its six SRAMs. Macro k holds
node bits 256k+255 to 256k. Macros 0 to 3 therefore hold the separators (and
slots 0 and 1) and macros 4 and 5 hold the other slots and the header. A fill
beat writes two macros.

.. list-table::
   :header-rows: 1

   * - slots
     - content
   * - 0
     - the root, copied into every bank
   * - 1 to 47
     - pinned nodes 1 to ``PINNED``, node n in bank n mod 4 at slot
       1 + (n-1) div 4
   * - 48 to 63
     - fill slots of bank n mod 4 for all other nodes, found by tag

Node 0 is an ordinary fill-slot node of bank 0 when it is not the root. It is
never pinned, and a cursor never points to it. Because each bank holds the
root, a root step can go to any bank. We use that to spread root steps. A
batch whose keys all land in one leaf then does not also load that leaf's
bank with its root steps.

Step pipeline and throughput
----------------------------

A step takes 11 cycles from the pick to the context update without
contention. The cycle-by-cycle table is in "Lane partition boundary", section
"Step pipeline". Each of its four crossings between a lane and the top takes
one cycle, and the bank pipeline has a fixed latency and never stalls. The
request crossbar grants at most one step of each source lane a cycle, so a
lane receives at most one reply a cycle and the reply crossbar needs no
queue. A leaf reply is never refused. Its result waits in the lane under
result credits, and the picker stops issuing while that space could run out.

The workload goal is 256 point lookups on a cache-resident two-level tree in
at most 300 cycles from the first query's handshake to the last result's. The
intake takes one query a cycle and the last one in cycle 256. That query
then needs about 5 cycles to reach a context, two steps of 11 cycles and
about 5 cycles to leave, which makes about 288 cycles. Bank collisions must
therefore cost under about 12 cycles over the whole batch. The batch makes
512 steps, which the four banks can take in 128 cycles. The banks are about
half busy, and the collisions stay small when the root steps are spread.

Separators per pass
-------------------

``SEPARATORS_PER_PASS`` in ``btl_pkg`` sets how many separators the compare
array ranks in one bank pass. It is 15 as planned. Below 15 a node takes two
passes, the bank accepts a step only every other cycle and the step takes one
cycle more. Settings from 9 to 14 run at the same rate as 8 with more
comparators, so only 15 and 8 are worth building. At 8 the 512 steps of the
workload need all 256 bank cycles of the intake window, which leaves nothing
for collisions.

The setting is chosen after the first synthesis of the lane at both values.
We take the one that brings the lane nearest 20,000 cells among those that
still meet the 300-cycle goal. At 8 the goal is not expected to hold, and 15
stays unless the measured workload says otherwise.

Misses, fetches and fills
-------------------------

A step to a fill-slot node that misses its bank's tags comes back as a miss
reply. About seven cycles later the lane sends the node id to the tracker.
The tracker's lookup-and-allocate finishes in one cycle. It merges into an
entry that is fetching the same node and whose last beat has not gone, or
claims a free entry, or refuses when all 16 are busy. The lane asks about its
misses in the order they came back and asks a refused one again before any
later one. While lanes wait, each freed entry is kept for the next waiting
lane in turn. The context parks on the entry. Each entry is one AXI burst of three 512-bit
beats with ARID equal to the entry. The tracker issues at most one read per
node at a time, except during a preload whose root lies in 1 to ``PINNED``,
which reads the root twice.

Beats go down the fill bus tagged with entry and beat number. Because read
data of different IDs may interleave, the bank keeps fill state per entry
(slot, beat count, drop flag and error flag). A slot is excluded from
replacement from its fill's first beat to the end of that fill. The victim's
tag is invalid from the first beat, and a held slot is never a victim.

The third beat carries the entry's merge count (``hold``). Once it is on the
fill bus the tracker broadcasts a wake, timed so that all lanes have written
the beat before a woken step can reach its bank, and each context parked on
the entry repeats its step. The filled slot is held against replacement
until as many woken steps have hit it. Holds are counted per slot, since an
entry is reused after its wake.

A lane has one miss request in flight at a time, so misses on a node can
still reach the tracker after its fill has ended. The tracker marks the
node present from its last beat until a real first beat goes to the same
bank, since that fill may replace it. An entry is claimed again within a few
cycles under miss traffic, so the marks are kept apart from the entries, in a
table with one place for each bank and entry that holds node bits 31:2. A
node fetch that ends without error writes the place of its bank and entry
one cycle after its last beat. A real first beat into a bank clears all of
that bank's places, and a preload's flush clears all 64. Pinned and root
reads write no mark. Before an entry closes into the same bank again, its
read's own first beat has cleared its place there, so no valid mark is ever
overwritten, and 64 places hold every node that the rule keeps present. A
lookup in the cycle of a real first beat into the node's bank finds no mark.
A lookup in the cycle of the node's last beat, or in the cycle after, finds
the node present through the entry that fetched it, which no longer takes
merges. A miss on a present node claims an
entry for a fill of the present copy: it issues no read, and its three beats
come from a stage of their own in cycles that the read beat stage leaves
free, carry no data, and are dropped by the bank, which adds the hold count of
the last beat to the slot. A copy whose first beat has not gone when a real
first beat goes to its bank becomes a read. A copy takes merges like a read
until its last beat goes. It writes no mark, since its node keeps the one it
had, unless a read into the bank has cleared the marks after the copy's first
beat. The bank checks its tags at the
first beat of each fill. If the node is present, the fill is a duplicate and
its beats are dropped. Its merge count is added to the
present slot's hold only after an all-OKAY last beat. An error on a duplicate
leaves the present slot as it was, and its queries retire with fetch error. No
two valid tags of a bank are ever equal.

An SLVERR or DECERR on any beat of a normal fetch leaves the slot invalid and
free, and the entry wakes with an error so that its queries retire with fetch
error. A fill whose bank has no free slot waits and stalls the R channel. It
takes no bank cycle while it waits, so the steps that release the holds keep
running. A fill beat that has its slot takes its bank's SRAM cycle ahead of
steps.

The top's fill register drives the fill bus of all four lanes, and every bank
writes a beat two cycles after the register is loaded. That is the same delay
as from a step's grant to its SRAM access, so the step crossbar keeps bank j
free only in the cycle in which the tracker loads a beat for bank j (every
bank for a root beat). A two-pass step reads its bank once more a cycle
later. In a two-pass build the tracker therefore loads no beat for a bank in
the cycle after a grant to that bank, and no root beat in the cycle after a
grant to any bank. The cycle numbers are in "Lane partition boundary", section "Fill
scheduling".

The preload reads the root and nodes 1 to ``PINNED`` through the same
entries, with the root written into slot 0 of all banks. It first flushes
all fill slots and clears the tree-valid flag, and sets the flag at the end
only if all reads ended without error (OKAY or EXOKAY). A preload counts as busy, and configuration
writes during it are refused. Every accepted write to the tree base, root or
pinned count clears the tree-valid flag, to avoid using a stale copy of a
tree. A query dispatched while the flag is clear goes to its lane with
``disp_fault`` and retires with fetch error.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - func mode
     - shift mode
     - domain
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - everything but the register port handshake
   * - ``cfg_clk``
     - 5.0 ns, asynchronous to ``clk``
     - 10 ns
     - register port handshake

In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz. Scan chains
stay within one clock domain. The sign-off set has no capture mode. The
register port crosses between the domains through ``btl_sync`` in both
directions (request level into ``clk``, acknowledge level back), with the
address and data held steady by the handshake while they cross.

Resets
------

Each reset can be applied alone in mid-traffic, and each port is closed while
the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - synchronizer
     - clears
   * - ``rst_n``
     - ``btl_reset_sync`` on ``clk``, and a second one on ``cfg_clk``
     - the whole ``clk`` domain, lanes included
   * - ``cfg_rst_n``
     - ``btl_reset_sync`` on ``cfg_clk``
     - the register port's handshake logic only

Both resets are asserted asynchronously and released through the
synchronizer. Logic flops take a synchronous reset from the synchronizer's
output, because no ASAP7 scan flop has an asynchronous reset. Each lane gets
the ``clk`` reset as a registered input (``lane_reset``), so a lane has one
clock and no asynchronous input.

``query_ready``, ``result_valid``, ``axi_arvalid`` and ``axi_rready`` are
ANDed with the ``clk`` synchronizer's output, which falls with ``rst_n``
before any clock edge. ``cfg_ack`` lives on ``cfg_clk`` and must not be
released by a ``clk`` reset. It is gated by the second synchronizer, which
is clocked by ``cfg_clk`` and fed by ``rst_n``, and it also falls at once. It
opens only after the ``clk`` side's out-of-reset status has been brought into
``cfg_clk`` through ``btl_sync``. A ``cfg_rst_n`` alone abandons an access in
flight, and the ``clk`` side never waits for its handshake to finish.

Floorplan
---------

.. list-table:: west to east
   :header-rows: 1

   * - region
     - width (um)
     - orientation
   * - ``u_lane0``
     - 166
     - R0
   * - channel
     - at most 12
     -
   * - ``u_lane1``
     - 166
     - R0
   * - top region
     - about 180
     -
   * - ``u_lane2``
     - 166
     - MY
   * - channel
     - at most 12
     -
   * - ``u_lane3``
     - 166
     - MY

The mirrored copies put the signal pins of all lanes on its edge toward the top
region. The channels hold only top routing and repeaters.

Inside a lane no signal can cross a macro. A macro blocks M1 to M4, and M5
runs north to south, so east-west wires need a macro-free band. The six
``fakeram7_64x256`` (all pins on one edge, on M4) therefore stand in three
columns of two along the lane's south side, about 100 um tall. That leaves a
band of about 65 um across the lane (about 1,350 M4 tracks) for the
east-west traffic, the context store, the picker and the boundary flops. The
four key macros face each other across a comparator channel between the
first two columns, and the two pointer macros face the pin strip. Only keys,
ranks and fill data then run along the band. The leaf flag and key count lie
in macro 5, two columns away from the comparator channel. They should
therefore select between precomputed compares rather than feed the carry
chain.

Each fill bit feeds one memory in each column: a pointer memory in the strip
and two key memories in the channel. As one net, the shortest tree of every
bit splits at the top of the pointer column, and all 512 bits then turn
there. The lane therefore splits each bit at its port flop. One buffer beside
the flop drives the key memories through the band at the height of the bit's
pin, and one in front of the pointer memory drives that memory from the
strip.

The lane's signal pins are on M4 at its inner edge, 1,550 of them on about
3,460 tracks, spread evenly along the whole edge. From the south they carry
misses, wakes, configuration and scan, then steps, bank words and replies,
and along the band the 565 fill pins interleaved with the dispatch and
result pins. An even spread leaves each pin about 2.2 M4 tracks at the
lane's edge and 1.7 M6 tracks in the tile above the inner lane.

The top's fill register drives ``fill_in_*`` of all four lanes. The signals
of ``u_lane0`` and ``u_lane3``, their 565 fill wires included, cross the
inner lane on the tile's M6. That is about 1,550 wires on about 2,600 M6
tracks over a lane, less those under the M6 straps (0.288 um wide every
10.8 um). Packed into 46 um of the edge, the fill wires alone would have
needed 565 of about 714 tracks at their height, which is why every pin gets
the same share of the edge.

In the top region the ten regfiles lie along the north edge next to the
query and result pins. The crossbars lie in the middle, and the tracker and
AXI logic along the south edge next to the AXI pins. Lanes route on M1 to M5,
the tile's signals on M1 to M7, and power uses M8 and M9.

Timing budgets
--------------

Each signal between a lane and the top passes a flop at the lane's pin, and
the crossbars register once in the top. A crossing through a crossbar is
then one cycle with at most about 300 um of wire (from ``u_lane0``'s inner
edge across ``u_lane1`` and the channel to the middle of the top region) plus
one crossbar stage. The lane's constraints give each port 80% of the period
outside the lane, which leaves the lane 200 ps for clock-to-output or setup
near its pin. Hold at the lane's inputs is shared in the same way. Every
input is driven by a register in the top, which the top's tree clocks with
the lane's registers. The lane holds any input that changes 50 ps or more
after the mean clock arrival, and the top makes up what its register's
clock-to-output (71 ps at SS and 33 ps at FF for ``SDFHx1``) and its wire
leave short of that, in practice only at FF and only on short crossings.
With 0 ps, every one of the 1,550 inputs needed about 70 ps of delay cells
inside the lane, and with 25 ps about 1,200 inputs still did. Those 3,600
cells stood beside the pins and crowded the pin strip.

Four valid inputs (``disp_valid``, ``bank_valid``, ``reply_valid`` and
``fill_in_valid``) enable a clock gate at the pin instead of a flop. An ICG
needs about 64 ps of setup at SS, and its clock arrives about 120 ps before
the mean of the registers behind it, so 200 ps inside the lane cannot cover
it. These four inputs get 650 ps outside and 350 ps inside. Their drivers
in the top are registers, the crossbars' within 300 um and the fill
register within 470 um, which need about 435 ps at most.

On M6 the kit's wire model gives about 12 ohm and 0.18 fF per um. With a
``BUFx4`` repeater every 100 um, each segment costs about 80 ps at SS, so
300 um take about 250 ps. Out of the 800 ps outside the lane, the uncertainty
(30 ps) and the 5% derate (40 ps) leave the top about 480 ps for the
crossbar's grant, mux and register setup.

The fill bus has no crossbar stage but the longest wire. The top's fill
register is placed at tile x 379 to 484 um and y 14 to 115 um, and its worst
wire runs about 337 um across to the fill pins of ``u_lane3`` and 130 um up,
about 470 um in all. With repeaters that takes about 375 ps. Together with
about 60 ps of clock-to-output, the path uses about 435 ps of the 730 ps left
outside the lane after uncertainty and derate, and ``fill_in_valid`` uses
about 435 ps of its 580 ps.

Each stage inside a lane or the top must fit 1.0 ns less the uncertainty at
SS. The tightest is the bank's SRAM read and compare cycle, at about 700 ps.
That is an estimate, because the SRAM macros have only a typical timing view.
The ``clk`` to ``cfg_clk`` crossings carry a ``set_max_delay`` of 1.0 ns with
``-ignore_clock_latency``. Any other exception inside ``clk`` needs a
written proof or an assertion. Synthesis maps to LVT and RVT. SLVT comes
only from timing repair, and at most 25% of cells may use it. The 64-entry
picker needs LVT on its path to fit one cycle.

Clock plan
----------

The lane's clock pin is on its inner edge. The lane builds its own tree in its
own run, and the SRAM clock pins hang on the register tree rather than on a
separate branch. The top's tree treats each lane's clock pin as a sink with
the lane's measured insertion delay and balances the top's flops and
regfiles to the lanes' flops. The lane's Liberty view alone cannot show
whether that balance holds. A flat timing run, with each lane's netlist and
parasitics under the top, is therefore the judge of the crossings.

Clock gates sit only behind ``btl_clock_gate`` (``ICGx1_ASAP7_75t_R``), whose
SE pin is on ``scan_en`` so that gated flops shift.

Parasitic estimates
~~~~~~~~~~~~~~~~~~~

We fitted wire values to sign-off's extraction of the routed tile with ``flow/rc/rc_fit.py``, which
writes them to ``flow/rc/wire_rc.tcl``. Each net's total resistance is fitted by least squares as its
routed length on each layer (from the DEF) times that layer's resistance per um, plus its vias times each
via layer's resistance. Its total capacitance (ground and coupling) is fitted over the lengths alone, so the
vias' share lands on the layers. This gives 30, 31, 18, 19, 11.9 and 12.5 ohm/um on M2 to M7 and 17.7,
12.2 and 8.6 ohm on V1-V3, V4-V5 and V6. M1 carries no routed wire and keeps the platform's value. The
placement estimate's values are the ratio of the extracted totals to its own Steiner length of each net,
fitted over clock and signal nets apart (28.6 and 18.1 ohm/um). Clock trunks are priced by their routing
layers, so the estimate reads them closer to sign-off with the clock layers set to M6-M7, where the router
puts the spans over the lanes.

Even so, the tree stage's estimate stays 10 to 32 ps from sign-off at the lane pins and the scan port
stages, because sign-off's extraction lumps the coupling of a long span at one end, which no value per um
can follow (run record "Wire values correlated with sign-off's extraction"). The layout stages therefore keep
the platform's values. Where timing on extracted wires decides a change, as when the route stage takes hold
buffers out, the routed tile is extracted as sign-off extracts it.

The tile's tree is aimed from its own layout. The tree stage aims each lane pin, and the scan port stages,
by an offset that the previous pass measured (none in the first pass). After routing, the route stage times
the tile on sign-off's extraction, sets the threshold voltage of the few buffers that drive each lane pin
and the stages' branch alone so that each meets its aim, and writes how far the estimate was off. The
spans over the lanes couple to whatever the router lays beside them, so the same tree reads up to 22 ps
apart at a lane pin from one pass to the next, and this trim on the routed wires does what no offset can.
A second pass runs with the measured offsets, and a third only if the second came nearer. The pass nearest
its aims ships, and the build stops if none meets its aims at SS (run record "Tile clock tree aimed from its
own layout"). A lane pin is aimed at SS and the stages at the mean of SS and FF. The branches to the outer
lanes and to the stages cross a lane on wire, whose delay shrinks less at FF than the cells' delay in the
lanes' own trees, so one tree cannot meet both corners there. In release 1.2 the outer lane pins stand
19.7 and 29.2 ps late at FF and the stages 25.8 ps, and hold at FF is met with the margin that the route
stage's last hold repair leaves (+16.4 ps at sign-off).

Power plan
----------

The tile's grid runs straps on M8 and M9 from the supply pins, M6 and M7
straps down to the lanes' M5 supply pins, and followpins in the rows. Each
lane has its own grid up to M5, with straps over its SRAMs. The regfiles in
the top draw 7 mW each from thin M4 bars, so each gets wide M5 straps with M7
straps above them that take its current straight up to M8, and each lane gets
an extra M6 pair across its middle, where the drop analysis draws its current.

.. list-table::
   :header-rows: 1

   * - macro
     - power (mW)
   * - ``fakeram7_64x256``
     - 4.0
   * - ``fakeregfile_64x64``
     - 1.5
   * - ``fakeregfile_128x64``
     - 1.5

A lane's macros take 28.5 mW. The static IR-drop limit of 2.5% is split
between the levels, because the lane's drop adds to the tile's. The lane is
allowed 1.0% and the tile 1.5%. The tile's IR run loads each lane's M5
supply pins with that lane's full power (its SRAMs plus its logic and clock
power from its own power run), since the tile's grid carries that current to
the lanes.

Test and scan
-------------

Scan flops are swapped in after the floorplan, and the chains are stitched
by location after the first global placement. Once the tile's tree is built,
the top's chains are stitched again by clock gate and then by clock leaf, so
that neighbours share their clock and shifting needs few hold buffers. Each lane has four chains. The
top has four on ``clk`` and one on ``cfg_clk``. Every chain of the tile starts
and ends on a flop beside its pin in a strip of rows at the west end, because
the lanes and the top region lie up to 700 um from the scan pins, more than a
port's 500 ps in functional mode covers. The lanes therefore sit 4.32 um
further east than the plain outline would put them. The output stages of the
top's own chains are scan flops whose D input keeps the RTL's tie, so
functional mode matches the RTL. The numbering at the ports is
given in "Interface of the B+tree lookup tile", section "Ports". No chain ends
on a synchronizer's first stage. ``scan_en`` is buffered as a tree of its
own. The kit's scan flops have only an inverted output, so a chain may invert
between flops.

ECO readiness
-------------

The ECO adds lower-bound descent in the comparator array. In the base
revision the query's lower-bound bit already travels with each step, through
the crossbar, into the bank's compare-stage register, where nothing reads it.
That register is kept by synthesis and sits on a scan chain. The lane's
placement puts it at the centre of the comparators' carry-in loads, so that the
patch's wires stay short. The ECO ORs the bit into the low key's carry-in at
inner nodes, which changes a few cells per comparator and adds no flop.

The ECO is a script on the routed lane database, with the RTL change as a
patch applied to a copy. Macros, clock tree, power grid and pins stay frozen,
and at most 200 cells may be added or moved in each partition. Since release
1.2 the script adds and moves none. It wires spare cells into the patch and
changes only metal and via layers, so both revisions share every layer below
the first metal (section "Spare cells").

Spare cells
-----------

Both levels carry spare cells, so that a change of logic found after the base
layers are made can be finished in metal and via layers alone. Wafers of the
base revision can then be held before metal, and either revision is finished
from the same base layers.

The mix follows the changes that this design is likely to need. The
lower-bound patch needs an AND or an OR gate at the comparators' carry-in and
an inverter or buffer at the lower-bound register, and a wire between them
longer than about 130 um also needs spare buffers as repeaters. A fix in control logic needs NAND, NOR and
AND-OR-invert gates, a 2:1 mux and sometimes a flop. The kit has no mux cell,
so an ``AO22x1`` with the island's inverter serves as one. Each island
therefore holds one of each of these cells:

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - serves
   * - ``inv``
     - ``INVx4_ASAP7_75t_L``
     - polarity, mux select, a short repeater
   * - ``buf``
     - ``BUFx4_ASAP7_75t_L``
     - repeater, driver of a long wire
   * - ``nand2``, ``nor2``
     - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - control terms
   * - ``and2``, ``or2``
     - ``AND2x2_ASAP7_75t_L``, ``OR2x2_ASAP7_75t_L``
     - a term added on a data path without inversion
   * - ``aoi21``, ``oai21``, ``aoi22``, ``oai22``
     - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1`` (``_ASAP7_75t_L``)
     - two-level control terms
   * - ``ao22``
     - ``AO22x1_ASAP7_75t_L``
     - a 2:1 mux with the inverter
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_R``
     - a state bit, on a clock leaf and a scan chain
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_R``
     - holds every spare input of its island low

The gates are LVT like most of the logic they would join, and the flop is the
scan flop that the chains use. Every spare input is tied low through the
island's tie cell, and every output is left open. The spare flop's clock pin
is on the ungated clock before the tree is built, so the tree builder hangs
it on the nearest leaf, and the flop is stitched into the scan chain that
passes its place. Scan shift therefore runs through every spare flop, and a
flop that an ECO takes joins an existing leaf and chain.

Each level holds at least 1% of its placed logic cells as spares (hold
buffers and physical cells aside). The islands are spread over the placed
logic so that no logic cell lies more than 30 um from a complete island, a
distance that one spare gate drives without a repeater. The comparator array
beside the key memories, where the lower-bound patch sits, gets islands of its
own, and so do the crossbars and the fetch tracker in the top.

The spares are made after global placement, legalized with the other cells,
and then fixed. From there on no stage removes, moves, resizes or changes the
flavour of a spare, so the base layers of every revision stay the same. An ECO
then disconnects a spare's inputs from its tie, connects them and its output
to the nets of the patch, and routes only the nets that it touched.

The islands are placed from the placed logic by query: one on every square of a 40 um grid that holds at
least 20 cells, one wherever a cell is still more than 24 um from an island (the other 6 um are left for
what later stages move), and more until the spares reach 1% of the logic cells with a quarter of growth
still to come. In release 1.2 the lane holds 27 islands, 351 spare cells or 1.18% of its 29,729 logic
cells, with every logic cell within 24.0 um of an island. The top holds 61 islands, 793 spare cells or
1.67% of its 47,414 logic cells, within 22.9 um. An island takes 1.69 um2, so the lane's spares add
45.6 um2, 0.16% of its core, and stay within the utilization of the section "Levels and sizes".

RTL freeze
----------

The RTL is frozen at commit 6b55c65, the direct fill bus. Both levels were routed from it and signed off
whole, and the runs that followed asked for no RTL change. From here on an RTL change needs a reason from
a report, a review or a failing test, written in its commit, and the ECO revision is made as a patch on a
copy (section "ECO readiness").

Speed grade 1.1 GHz
-------------------

The 1.1 GHz grade hardens the same tile again for ``clk`` at 0.909 ns, in the same outline with the same
pins, partitions, macro placement and spare-cell scheme. ``make GRADE=11`` builds it in ``build/g11`` from
its own constraints (``constraints/*_g11.sdc``) and sign-off configurations (``signoff/*_g11*.toml``).
The 1.0 GHz grade is built as released, and its layouts keep the release 1.2 checksums.

What the grade costs was measured first, on the routed release 1.2 layouts timed at 0.909 ns (run record
"What the 1.1 GHz grade costs on the release 1.2 layouts"). Every register-to-register class loses the
whole 91 ps, and every class that had less than 91 ps to spare misses. The table gives each class, its
slack at SS in that timing, and what the grade changes for it.

.. list-table::
   :header-rows: 1
   :widths: 20 12 43 25

   * - class
     - release 1.2 at 0.909 ns (ps)
     - change at the grade
     - expected gain
   * - tile input ports
     - -72.1
     - A register at the query pins, a two-place skid buffer on the AXI read channel and a two-place
       register stage at the result port, for the grade alone (``rtl/g11``). No tile input reaches a
       clock gate's enable or more than a shallow mux.
     - the logic behind the pins gets a whole cycle; the pins keep only their wire and hold buffers
   * - bank SRAM read and compare
     - -62.2
     - Synthesis at the grade's period, which maps the compare tree for 909 ps, and repair as at
       1.0 GHz, which frees SLVT only where LVT and RVT leave setup failing.
     - synthesis estimate met
   * - picker, fill inside the lane, retire
     - -58.7, -53.3, -51.1
     - as above
     - synthesis estimate met
   * - crossbars
     - -29.4
     - as above, with the tile's SLVT swap after routing
     - met at global route
   * - tracker lookup and allocate
     - -6.9
     - as above; the read skid also takes ``axi_rid`` off the entry lookup
     - met
   * - lane ports
     - +2.6
     - none: the budgets are shares of the period (727 ps outside, 591 ps for the clock gate enables)
     - held near +7 ps by the budget split (below)
   * - ``clk``/``cfg_clk`` crossings, scan shift
     - +146.9, +6,114
     - ``set_max_delay`` of one period, 909 ps
     - none needed

Synthesis and repair
~~~~~~~~~~~~~~~~~~~~

Synthesis reads the grade's constraints. Naming LVT ahead of RVT gave exactly the same netlist, because
synthesis picks each cell's flavour by its timing, so the Vt order was left as at 1.0 GHz. Repair keeps
SLVT barred until LVT and RVT fail, so that the share stays far under 25%. The setup aims and margins of the
route and ECO stages are set for 1 ns and scale with the period (25, 8, 10 and 15 ps become 22.7, 7.3, 9.1
and 13.6 ps). Hold floors, hold margins and the tree's insertion aims stay in ps.

Lane ports
~~~~~~~~~~

Inside the lane an input port keeps 20% of the period, 182 ps, for the clock uncertainty (30 ps), the
flop's setup (about 39 ps), a hold buffer (about 42 ps at SS) and the clock of its flop, which hangs on a
clock gate copy beside the pins and arrives about 60 ps before the register that the budgets count from.
That leaves about +7 ps. Moving the port flops' clocks later would trade setup for hold one for one, and
the hold buffer costs more at SS than it gives at FF, so useful skew was not used here.

Tile clock tree
~~~~~~~~~~~~~~~

The tree loop runs as at 1.0 GHz. The scan port stages are aimed at the mean of their SS and FF arrival,
since sign-off holds every port register within 5% of the period of the port registers' mean at every
corner, 45 ps at the grade. In release 1.2 they stood 28 ps early at SS and 26 ps late at FF, inside 45 ps
at both.

First layouts
~~~~~~~~~~~~~

The first lane of the grade met its synthesis estimate (23,734 cells, +1 ps) and closed the
register-to-register classes at global route (-24.3 ps before repair, +29.7 ps after). Sign-off read setup
+7.3 ps at SS, limited by the lane ports, and hold +10.2 ps at FF. Taking the register nearest the mean at
SS as the flow's reference for the port budgets, as sign-off does, gave +7.1 ps and +5.5 ps and was not
kept. The first tile, on the first RTL change, read +1.2 ps at SS (``scan_in[1]``, functional mode) and
+5.2 ps of hold at FF (``result_ready`` into the result regfiles), which the second RTL change addressed.
With the scan port stages timed for hold only in functional mode, the third tile read +12.6 ps and
+13.2 ps, but its port registers spread 50.8 ps from their mean at SS. The route stage now gives the
early ones a delay buffer on their clock and the late ones faster leaf buffers, and the release 1.3 tile
reads +13.9 ps and +13.2 ps with a port skew of 25.4 ps at SS (run record "Layouts of the 1.1 GHz
grade").
