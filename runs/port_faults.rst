Three faults at the tile's ports: miss merging, refused misses, requests across rst_n
====================================================================================

Cause
-----

* A lane has one miss request in flight at a time, about seven cycles each, so 64 contexts that missed on
  one node need some 500 cycles to reach the tracker. A request that arrived after the fetch's last beat
  found no open entry and read the node again.
* A refused miss went back among the lane's other misses with no record of its age, and a freed entry went
  to whichever lane was looked up first. Phase decided which miss got it.
* The register port's request level is reset on ``cfg_clk``, so it stayed high after ``rst_n`` until the
  next ``cfg_clk`` edge, and the ``clk`` side, whose acknowledge reset low, served the held request again.

Change (commit 8cf27ca)
-----------------------

* Tracker, both grades: an entry marks its node present from its last beat until a real first beat goes
  to the same bank. A later miss on it claims an entry for a fill of the present copy, three beats without
  data from a stage of their own, which the bank drops as a duplicate while it adds the hold count. A first
  try put these beats into the read beat stage. It failed ``backpressure`` with a wrong result, because a
  copy was claimed in the cycle in which a real first beat went to the same bank and replaced the node, and
  it lengthened the AXI input paths, the worst of the 1.0 GHz tile. The copy stage leaves both paths as
  they were.
* Context store: a queue of missed contexts in reply order. Only its head is offered for a miss request,
  and a refused head is asked again. Tracker: lanes refused for want of an entry wait, and each freed entry
  is kept for the next waiting lane in turn.
* Register port: the ``clk`` side's acknowledge resets high, so it serves a request only after it has seen
  the request level low.

Bench, before and after
-----------------------

Seed 1, from the bench's new phases (tb/README.rst). "Before" is the RTL of commit 0e287fb.

.. list-table::
   :header-rows: 1

   * - check
     - before, 1.0 / 1.1 GHz
     - after, 1.0 / 1.1 GHz
   * - 256 queries on one leaf whose beats are held: reads of the leaf
     - 12 / 10
     - 1 / 1
   * - 400 queries on one leaf, 200-cycle reads: reads of the leaf
     - 3 / 3
     - 1 / 1
   * - 700 misses with 300-cycle reads: longest wait (limit 20,000)
     - 13,559 / 13,386
     - 5,105 / 5,058
   * - the same: most queries taken later and answered first (limit 512)
     - 617 / 564 (fail)
     - 211 / 24
   * - PRELOAD held across ``rst_n``, ROOT and PRELOAD dropped, ``cfg_clk`` stopped
     - 4, 4, 4 of 4 and 7 of 8 fail / 4, 4, 4 of 4 and 4 of 8 fail
     - all pass

All twelve runs pass on the old RTL. On the new RTL 11 of 12 passed at first, at both grades, at the tile
and the lane level. ``errors`` failed: its probe of an error on a second read of a present node made that
read by delay alone, which the new rule serves with a copy, so its case did not run. The probe now holds
the beats of a fresh fetch into the same bank and lets them go right after the probed node's last beat,
and the delay sweep places the second query's lookup after that first beat (second reads at delays 27 to
38 of 0 to 39). All twelve runs then pass at both grades and at lane level.

Layout
------

The 1.0 GHz lane is sized from its content, and the new RTL made it 174.1 x 172.8 um. The tile grew to
907.2 x 181.4 um, its regfiles and macro grids moved, and its first detailed route left 40 V6 cut spacing
markers on VSS at the M7 stripes over the regfiles. The lane outline of release 1.2 is now kept at both
grades (commit e48d25e). In that outline the 1.0 GHz lane's detailed route diverged from its first pass
(62,729 markers, then 145,351 and 254,002; the router gave up at 77,216), while the 1.1 GHz lane of the
same RTL and outline started at 10,757 and routed. Why was not found.

The 1.1 GHz tile stopped in the route stage's hold trim on a domain error (an edge with infinite arrivals
at both pins of a hold buffer), mended in commit d947356. It then routed through three tree passes, and
pass 3 ships. The 1.1 GHz ECO lane's patch reads 327.1 ps of slew on ``eco_lower_bound_1`` against its
300 ps margin, and the ECO stage stops.

Why the 1.0 GHz lane did not route
----------------------------------

In the 1.0 GHz lane's route stage, global route read a worst setup slack of -400.7 ps and congestion of up
to 289% near (59.3, 46.7) um, at the pin edge of the second memory column, where the groute stage before
the clock tree had read no overflow. The detailed router's markers stood in two columns, at x = 32 to 34
um and 58 to 59 um: the pin edges of the first two memory columns, on either side of the compare channel,
nearly all of them M5 shorts between the key memories' write data nets.

Each fill bit reaches the two key memories of a row through one buffer beside its port flop (the
placement stage's ``key_memories`` buffers), whose wire runs about 250 um down to the compare channel and
splits there. The clock tree stage frees those buffers for its repairs. In the 1.0 GHz lane its setup
repair sized 5,077 cells down first (the violating ends rose from 23 to 371) and then buffered them: 734
of the 1,036 key memory pins got a buffer of their own beside the port flop, and with it a wire of their
own down the channel. The 1.1 GHz lane's repair had done so for 94 pins. After the change below, the
clock tree stage leaves 1 such pin at 1.0 GHz and none at 1.1 GHz. The channel is sized for one wire a
bit.

The clock tree stage now lets the repairs size the key memories' buffers but keeps their nets whole
(commit 96c4f21). The 1.0 GHz lane then routed in the release outline: 16,492 markers at the first pass,
none left after the finish stage, with setup +8.5 ps at SS and hold +10.1 ps at FF on the flow's
extraction.

The ECO lane at 1.1 GHz
-----------------------

On the 1.1 GHz lane of this layout, the ECO stage put its OR gate ahead of the carry-in chain's last
buffer, 19.7 um from it, and drove the lower bound from ``lower_bound_q``, which stood beside its source at
the pin strip, 156 um and two memory columns from the carry-in. The repeater over the memories (a BUFx4
spare) read 314 ps at the gate against the stage's 300 ps, and the carry-in paths -19.9 ps of setup at
SS, from +47.8 ps before the patch. Two trials on the same base did not mend it:

* with repeaters every 70 um instead of 130 um, the second stage still had to cross the memories from the
  nearest island (94 um) and read 358 ps, and the lower-bound path -59.7 ps;
* with the gate in place of the chain's last cell, so that the gate drove the 10 carry-in loads, the chain
  ended in an ``INVx5`` on the next base, whose NAND2x1 stand-in read 331 ps on those loads and -32.3 ps of
  setup.

Neither was kept. The register is unread in the base revision and is kept there for this ECO, so the
lane's placement stage now puts it at the centre of the 15 carry-in loads that the leaf flag reaches
(commit 0e6e58f). On the 1.1 GHz lane the ECO stage then uses two spares (``spare_i01_and2`` and
``spare_i26_buf``) and no repeater, over a 26 um wire: carry-in setup +55.8 ps and lower-bound setup
+264.7 ps at SS, hold at least +117.6 ps, worst patched slew 41 ps. On the 1.0 GHz lane it uses
``spare_i19_and2`` and ``spare_i01_buf`` over 32 um: carry-in setup +80.4 ps at SS.

The 1.1 GHz tile
----------------

Built on the lanes above, the tile's tree loop shipped pass 1 (pass 2, with the measured offsets, missed
its aims by more). Sign-off's ``electrical`` check passed: the 24 pins over the slew limit of the earlier
tile of this RTL did not come back in this build, and why they came then was not studied. Its ``slack``
check failed at one end, ``axi_rdata[121]`` into ``u_tracker.beat_data[121]``, by -9.3 ps at SS (-10.4 ps
on the flow's copy of sign-off's extraction). That input carries two delay cells for hold at FF, and the
route stage's SLVT step leaves a cell alone where less than 25 ps of hold remain (24.3 ps there).

A timing ECO stage now follows the tree loop (commit 89b2320). On sign-off's extraction of the shipped
pass it steps cells one threshold voltage faster on setup ends under 9.1 ps (10 ps at 1 ns) where 15 ps of
hold remain, and slower on hold ends under 8 ps, with the lane ECO's procedures. No cell moves and no wire
changes. On the 1.1 GHz tile it changed 136 cells, most of them the ``beat_data`` capture flops, RVT to
LVT, in five rounds. The flow then read +9.1 ps of setup at SS and +9.7 ps of hold at FF, and sign-off's
``slack`` and ``electrical`` checks passed with +6.1 ps and +9.7 ps.

The 1.0 GHz tile
----------------

The 1.0 GHz tile's tree loop also shipped pass 1, and the timing ECO stage took it from +0.3 ps to +10.1
ps of setup at SS in one round. Its whole sign-off then failed the ``clocks`` check alone: 56 register
clock pins of ``u_step_xbar`` read up to 64.1 ps of slew at TT against 60 ps, behind three ``BUFx8`` leaf
buffers of 34 to 36 loads. The ECO stage now also loads TT and steps the driver of each clock leaf with a
register clock pin over 55 ps at TT one threshold voltage faster, before its setup and hold steps (commits
033a207 and 6cc0dab). The first form of that step also counted the clock gates' inputs, which sign-off's
check does not; on the 1.1 GHz tile it then stepped six leaves over clock gates and took 500 setup ends
under the margin, so it was narrowed to flops. In that form it leaves the signed-off 1.1 GHz tile as it
was (the same DEF), and on the 1.0 GHz tile it steps 20 leaf drivers, one of them twice. No register clock
pin is then over 55 ps at TT on sign-off's extraction, and the flow reads +10.0 ps of setup at SS and
+15.1 ps of hold at FF.
