A node read again after its tracker entry was claimed
=====================================================

Cause
-----

The tracker kept the mark that a node is present in the entry that had fetched it, and cleared it when
that entry was claimed again. Entries are claimed lowest free first, and while lanes wait for an entry
every free entry holds a mark, so the entry that had just written a node was claimed within a few cycles
by a miss on any other bank's node. A lane asks about one miss at a time, so a lane with many misses on one
node asks about the last of them hundreds of cycles after they happened. Such a late miss found no mark
and read the node a second time, although no other fetch into its bank had sent a first beat. Traced at
1.0 GHz on release 1.4: node 483 (bank 3) ended its read in cycle 1608 in entry 0, the misses on it in
cycles 1614, 1616 and 1621 found it present but were refused because freed entries were kept for a
waiting lane, entry 0 then went to a miss on another bank's node, and the miss in cycle 1623 started a
second read (AR 1625).

Change (commit 11a7c7e)
-----------------------

Both grades' tracker keeps the marks in a table of their own, one place for each bank and entry (64
places of node bits 31:2, plan section "Misses, fetches and fills"). A node fetch that ends without error
writes the place of its bank and entry one cycle after its last beat, from the fill register, and a real
first beat into a bank clears all of that bank's places. Before an entry closes into the same bank again,
its read's own first beat has cleared its place there, so no valid mark is overwritten, and an assertion
(``mark_place_free``) holds this in every run. A copy writes its node only when a read into the bank has
cleared the marks since its first beat.

A review of the changed plan found five gaps in its text (design review, DR-28 to DR-32), none in the
RTL. The plan and the interface specification, section "Misses", were completed to match.

Bench, before and after
-----------------------

The ``miss`` run ends with six trials of the failing case: 16 pinned inner nodes over 256 leaves, 192
point queries offered one a cycle after a new preload, every second one on one leaf and the others on
distinct leaves of the other three banks, with reads answered a fixed 40 to 200 cycles after the AR.
Seed 1, leaf reads per trial. "Before" is the RTL of release 1.4 (commit 8cf27ca).

.. list-table::
   :header-rows: 1

   * - leaf, bank, read latency
     - before, 1.0 / 1.1 GHz
     - after, 1.0 / 1.1 GHz
     - longest wait on the leaf after, 1.0 / 1.1 GHz (cycles)
   * - 189, bank 1, 60 cycles
     - 2 / 2
     - 1 / 1
     - 271 / 247
   * - 190, bank 2, 60 cycles
     - 2 / 2
     - 1 / 1
     - 229 / 224
   * - 191, bank 3, 200 cycles
     - 2 / 2
     - 1 / 1
     - 577 / 573
   * - 192, bank 0, 200 cycles
     - 2 / 2
     - 1 / 1
     - 558 / 561
   * - 193, bank 1, 40 cycles
     - 1 / 1
     - 1 / 1
     - 269 / 278
   * - 194, bank 2, 100 cycles
     - 2 / 2
     - 1 / 1
     - 262 / 290

Seeds 1 to 6 on the old RTL fail 4 to 6 of the six trials at both grades. On the new RTL all twelve runs
pass at seeds 1 and 2 at both grades, with the workload at 288 and 290 cycles, the hot leaf at 286 and
288, and the node step at 11.

The late misses now wait longer than they did for the second read: up to about 570 cycles with 200-cycle
reads, against 383 before. A copy ends a few cycles after it is claimed, so a lane's later misses on
the node each need another copy and another freed entry, in turn with the waiting lanes, where before the
second read took them all as merges for 200 cycles. The interface bounds this wait only for at most 40
queries in flight on a two-level tree, and this case has up to 192 on three levels. No run bounds it.

A mutant in one place of the table
----------------------------------

The first sign-off of the 1.0 GHz tile on the new RTL passed, but one of its mutants survived: the clear of
a single place of the table stuck at 1 (``mark_valid`` of one bank and entry cleared in every cycle). Its
``miss`` run gave the same AR cycles as the unmutated design, because the six trials above leave their
marks in a few low entries. The same fault over the whole table fails the trials at once.

The bench now holds every read to the rule at the AXI port, in every run (commit 1ace826). For each node it
keeps the cycle of the last beat of its last fetch and whether that fetch ended without error, and for each
bank the cycle of the latest first beat on R. An AR of a node whose last fetch ended clean, with no first
beat into its bank since that last beat, is an error. Beats reach the fill bus in R order and a miss's
lookup comes before its AR, so the check cannot fire on a correct tracker, though it may pass a late
fault. The history is dropped at ``rst_n`` and at every preload, and the root and pinned nodes are not
checked. The ``miss`` run also gets four rounds, before the six trials, that park misses on 16 fresh
leaves with their last beats held, stall the lanes behind 15 refused misses, queue 8 queries on each leaf
and then let the last beats go one leaf every 8 cycles, so that late misses reach every entry of every
bank. This adds about 3,270 cycles to ``miss``.

.. list-table::
   :header-rows: 1

   * - fault, seed 1, 1.0 GHz, all twelve runs
     - runs that fail
   * - clear of one place stuck at 1, each of the 64 places
     - ``miss`` in every place, and ``range``, ``backpressure``, ``random`` or ``reset_cfg`` in some
   * - the same before the four rounds, first 42 places tried
     - none in 13 places
   * - write of one place stuck at 0, four places
     - ``miss`` in each, ``range`` and ``backpressure`` in some
   * - tracker of release 1.4
     - ``range``, ``miss``, ``reset_cfg``, ``interleave``, ``backpressure`` and ``random``

On the new RTL all twelve runs pass at seeds 1 and 2 at both grades, and at seed 1 at the lane level. The
check looks only for extra reads: a copy cannot be seen at the port, and a copy of a node that the bank no
longer holds is left to the scoreboard. Its reach into every place rests on the lanes stalling behind
refused misses, which the interface does not promise. Six of the eight sign-off runs of release 1.5 ran
this bench; the other two ran it in runs of the bench's checks alone (run record "Release 1.0", section
"Release 1.5").

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - top after synthesis
     - release 1.4
     - this change
   * - 1.0 GHz: cells, registers
     - 28,267
     - 37,127, 12,974
   * - 1.1 GHz: cells, registers
     - 32,217
     - 40,241, 14,416

The table adds 1,984 registers and the compares of 64 places against the looked-up node. The lanes'
netlists are the same as before, so the lanes and the ECO lanes were not laid out again.

Static drop of the 1.1 GHz tile
-------------------------------

The new 1.1 GHz tile failed sign-off's ``ir`` check alone: 1.663% of drop on VDD against the tile's 1.5%,
at ``u_intake.g_half[0].g_column[1].u_rf.u_macro_rclk_buffer`` (413.4, 173.1) um. That cell and its
``wclk`` twin are the ``BUFx12f`` copies of a leaf buffer that the clock tree stage hangs on a regfile's
clock pins, placed at the pins. They stood at the west end of the row segment between two regfiles, whose
M1 and M2 rails meet the first M5 VDD strap of the tile's grid 2.5 um further east. The regfile's own pins
read 1.38% in the same run, and the 1.0 GHz tile reads 1.28% at the same cell. The extra cells of the
table do not stand near it: the top's power rose by 4 mW to 402.9 mW.

Moved onto the nearest M5 VDD strap of their row in a copy of the routed DEF, the twenty copies read
1.18% at worst in sign-off's ``power`` and ``ir`` checks alone, and the worst drop moved to the regfile's
pins at 1.37%. The tile's clock tree stage now centres each copy on that strap when ``RF_CLOCK_ON_STRAP``
is set, which the 1.1 GHz grade sets, for about 2 um more clock wire. The 1.0 GHz grade leaves the copies
at their pins, as in its signed-off layout.

Layout and sign-off
-------------------

The tiles were laid out again from synthesis. At 1.0 GHz the tree loop shipped pass 1 and the timing ECO
stage changed nothing. At 1.1 GHz, with the regfiles' clock buffers on their straps, it shipped pass 3, and
the ECO stage changed nothing there either. A rebuild of the 1.0 GHz tile with the clock tree stage of
commit 26e1a06 gave the same DEF (sha256 ``641d314d...``).

.. list-table::
   :header-rows: 1

   * - tile, sign-off
     - release 1.4, 1.0 / 1.1 GHz
     - release 1.5, 1.0 / 1.1 GHz
   * - cells after synthesis
     - 28,267 / 32,217
     - 37,113 / 40,227
   * - cells routed
     - 54,774 / 61,162
     - 62,359 / 71,447
   * - setup at SS (ps)
     - +11.5 / +6.1
     - +30.0 / +10.3
   * - hold at FF (ps)
     - +15.0 / +9.7
     - +16.9 / +13.3
   * - static drop on VDD
     - 1.28% / 1.49%
     - 1.28% / 1.38%
   * - power on the workload at TT
     - 363.1 / 399.0 mW
     - 366.2 / 402.9 mW
   * - port skew on ``clk`` at SS, TT, FF (ps)
     - 39.1, 28.9, 26.2 / 21.7, 22.6, 25.0
     - 29.0, 19.7, 35.4 / 25.7, 33.3, 39.4

The 1.1 GHz port skew at FF, 39.4 ps, keeps 6.1 ps to its 45 ps limit, and is the figure of this build
that lies closest to a limit.

