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
