Lane slew at the pointer column's corner
========================================

The lane's third whole sign-off run, on the layout of the timing ECO, left one class open::

    OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 9 pins over; worst load_slew4229/A 0.4825 ns (at most 0.32), load_slew4333/A 0.4613 ns (at most 0.32)

All nine pins sit on wires that the detailed router led round the top of the pointer column, where the
upper pointer memory ``u_node_ram_5`` ends at (126.13, 94.18) um. This round found why so many wires turn
there, moved the point where they split, and rebuilt the lane from placement through the ECO stage. The
lane's outline, floorplan and pins did not change.

Cause
-----

We count a net as passing the corner when it has a pin in the east strip below the top of the column and
a pin in the band west of the strip. ``make lane-corner`` (``flow/lane/corner_report.tcl``) lists these nets
with their half-perimeter and routed length, once on the global route and once on the final wires.

In the layout of the third sign-off run, 518 nets passed the corner. Traced through their buffers to the
cells that drive and receive them (with a script that was not kept), they were:

.. list-table::
   :header-rows: 1

   * - signals
     - nets
   * - fill data, from the fill port flops to the memories
     - 213
   * - regfile read data to the ``step_data`` port flops
     - 154
   * - ``bank_data`` port flops to the compare array's key registers
     - 25
   * - compare array registers and their logic
     - about 90
   * - memory read data, memory addresses, ``scan_en``
     - about 35

The corner has room for the count. The table below compares the tracks across four cut lines with the nets
that the final wires of that layout drew across them (``flow/lane/corner_cuts.py``, also run by ``make
lane-corner``).

.. list-table::
   :header-rows: 1

   * - cut
     - tracks
     - nets across
   * - 10 um of band west of the corner (x 125.6, y 94.2 to 104.2), M4 and M2
     - 208 and 222
     - 149 and 184
   * - whole band at x 125.6 (76.5 um), M4 and M2
     - 1,593 and 1,699
     - 940 and 845
   * - 10 um of strip below the corner (y 92.2, x 126.1 to 136.1), M5 and M3
     - 208 less straps, and 278
     - 146 and 223
   * - whole strip at y 92.2 (46.2 um), M5 and M3
     - 963 less straps, and 1,284
     - 649 and 831

So the corner is short of room only where wires crowd into the same few micrometres. The fill bus did that.
Each of the 512 fill bits is one net from its port flop's inverter to three memories, a pointer memory in
the strip and two key memories in the compare channel. ``fill_in_data[0]`` to ``[255]`` (pins at y 86.6 to
128.5 um) feed memories 0, 2 and 4, and ``[256]`` to ``[511]`` (y 128.6 to 170.4 um) feed 1, 3 and 5. The
pointer memory's pin lies straight below the corner, so the shortest tree of every bit runs from the pin
strip to the top of the column and splits there. One branch goes down the strip to the pointer memory, and
the other goes west over the column to the channel. The placer and the repairs put the buffer that drives
all three memories at that split. At global route bit 400, for example, went from its inverter at (136.8,
140.4) to a buffer at (132.8, 95.4), which drove a buffer for memories 1 and 3 at (99.6, 95.1) and one for
memory 5 at (125.6, 95.4). In the ECO stage's own timing the pins over the limit lay on nine nets, and five
of them were such fill branches, for example ``net2466`` from a buffer at (150.0, 87.2) to memories 0, 2 and
4, 428 um long against a half-perimeter of 182 um. The other four (two ``scan_en`` nets, a ``bank_data`` net
and a compare array net) lost the same race for the corner's tracks.

Fix
---

The fill bits now split at their port flops instead of at the corner (``flow/lane/place.tcl``, before
global placement). Every net that drives both a pointer memory and a key memory, the 512 fill bits and six
others, gets two buffers:

- a ``BUFx8`` for the key memories, which is held with the bit's inverter in the port flop's region at the
  pin edge. Its wire leaves westward through the band at the height of the bit's pin.
- a ``BUFx4`` for each pointer memory, which is held in a region just beyond the hold strip in front of that
  memory. The wire from the inverter runs down the strip on its own.

Both kinds of buffer are kept out of the repairs, which would otherwise take them out again. Without that
protection none of the 518 key buffers survived the placement stage (G6), and released after placement,
145 of them went in the next stage's repair (G8). The key buffers are released at the clock tree stage, so
that the repairs can buffer their 250 um wires to the channel. In R5 the later repairs took out 19 of them.
The pointer buffers drive a few micrometres and stay out of the repairs. The port regions count the
inverter and key buffer twice when they are sized, because the hold cells of the split come to the same
place.

Two faults of the flow showed up on the new placement and were mended too.

- The clock tree stage hangs each memory clock pin on a copy of the nearest leaf buffer. Nearest was
  measured straight, through the memories. With the new placement that picked a leaf in the east strip for
  memories 0 and 2, whose clock wire then ran round the pointer column: ``u_node_ram_2`` was clocked at
  595.7 ps against about 302 ps at the registers, and setup at SS read -88.1 ps. The distance now goes over
  the memories (and the closed gaps of their stacks) where no L-shaped path is free, which picks a leaf in
  the band again.
- The ECO stage failed on a setup path to an output port (``step_data[85]``), whose end has no instance, and
  on the buffers that are kept out of repairs. It now skips both.

Runs at global route
--------------------

Each change was judged on the global route of a lane placed afresh: the nets through the corner, their
routed length against their half-perimeter, and timing after the stage's repair. Nets routed over twice
their half-perimeter and 10 um more are counted as detours.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - nets through the corner
     - routed over half-perimeter
     - detours
     - setup / hold at SS
   * - base
     - the layout of the third sign-off run
     - 491
     - 1.33
     - 95
     - -73.5 / +43.5 ps
   * - G1
     - pointer memories turned 180 degrees
     - 499
     - 1.42
     - 130
     - pins off the M4 tracks
   * - G2
     - key memories split off behind the driver in place after placement
     - 451
     - 1.31
     - 82
     - +10.2 / +42.2 ps
   * - G3
     - as G2, the buffers between driver and split taken out first
     - 499
     - 1.37
     - 111
     - -46.2 / +42.0 ps
   * - G4
     - split at the port flop before placement, ``BUFx4`` held with the flop
     - 310
     - 1.12
     - 1
     - +41.7 / +41.3 ps
   * - G5
     - as G4 with ``BUFx8``
     - 306
     - 1.12
     - 3
     - +26.7 / +42.3 ps
   * - G6
     - as G4, the buffers left to the repairs
     - 484
     - 1.38
     - 105
     - +0.5 / +44.5 ps
   * - G7
     - as G5, port regions sized for the split's hold cells
     - 327
     - 1.11
     - 1
     - +41.1 / +41.5 ps
   * - G8
     - as G7, the key buffers released after placement
     - 347
     - 1.16
     - 23
     - +5.9 / +43.7 ps
   * - G9
     - as G7 with the pointer buffers (kept)
     - 310
     - 1.10
     - 0
     - +44.1 / +43.3 ps

G2 and G3 found the drivers that timing-driven placement had already put at the corner, so their splits
stayed there. G4 was the first run in which the fill bits left the corner. In G4 three key buffers broke
the slew limit at global route, which led to ``BUFx8`` in G5.

Detailed routes
---------------

.. list-table::
   :header-rows: 1

   * - run
     - from
     - router result
     - after finishing, setup / hold at SS and FF
     - after the ECO stage
   * - R1
     - G5
     - 883 violations after the route, 2,008 after the finishing repair, at x 165 to 167 um
     - not timed
     -
   * - R2
     - G7
     - 0
     - -88.1 / +11.2 ps, +68.5 / -14.0 ps, 301 lines over the slew and load limits
     - the stage failed on a buffer kept out of repairs
   * - R3
     - R2 with the clock leaf fix and the key buffers released at the clock tree stage
     - 0
     - -11.0 / +6.9 ps, +83.5 / +6.4 ps
     - +8.0 / +7.3 ps at SS, 9 pins over the slew limit (worst 412.8 ps) and 8 over the load limit
   * - R4
     - R3 with a further electrical and hold repair after the route stage's hold repair
     - 0
     - -16.2 / +5.7 ps, +80.3 / +7.3 ps
     - +8.2 / +16.3 ps at SS, 20 pins over the slew limit and 14 over the load limit
   * - R5
     - G9 with the clock leaf fix
     - 0
     - -2.7 / +19.5 ps, +84.1 / +7.4 ps, 2 pins over the slew limit
     - +8.0 / +16.1 ps at SS, no pin over a limit

R1's port regions were filled to 81% once the clock tree stage had added 516 hold cells at the split, and
the router's markers lay along the regions' inner edge. R2 sized them for that. In R3 the hold repair of
the route stage put ``HB1xp67`` delay cells at the driver of the pointer memories' wires, where each was left
driving about 105 um down the strip (590 ps of slew before the ECO stage). R4 repaired those wires and hold
again, but the second hold repair put new delay cells at the drivers. R5 gives those wires a driver in
front of the memory, so that the delay cells land there. R5 is the layout that the scripts now build.

Result
------

R5 was taken through the ECO stage, the views and the clock report (``make lane-eco lane-gds lane-views
lane-clock-report``), and given a whole sign-off run. The scripts as committed rebuild the same final DEF,
GDS and slow view, byte for byte.

.. list-table::
   :header-rows: 1

   * - figure
     - third sign-off run
     - R5
   * - nets through the corner, global route and final wires
     - 491 and 518
     - 310 and 311
   * - routed length over half-perimeter on the final wires, detours
     - 1.34, 112
     - 1.08, 1
   * - global-route use round the corner, M2, M3, M4, M5
     - 76%, 80%, 79%, 67%
     - 69%, 76%, 74%, 60%
   * - nets across 10 um beside and below the corner, M4 and M5
     - 149 and 146
     - 162 and 153
   * - sign-off setup at SS, TT, FF
     - +8.1, +64.8, +87.0 ps
     - +9.1, +63.1, +88.9 ps
   * - sign-off hold at SS, TT, FF
     - +7.3, +17.0, +9.2 ps
     - +16.4, +13.8, +8.1 ps
   * - pins over the slew limit at SS, TT, FF
     - 9, 4, 3
     - 0, 0, 0
   * - worst slew at SS
     - 482.5 ps (``load_slew4229/A``)
     - 305.1 ps (``hold14593/A``)
   * - clock latency, skew, port skew, clock slew
     - 305, 76, 22, 35.9 ps
     - 327, 39, 13, 33.8 ps
   * - placed cells, cell area
     - 31,220, 4,497.4 um2
     - 32,192, 4,655.1 um2
   * - utilization, SLVT share (ECO stage)
     - 49.7%, 9.6%
     - 50.3%, 3.3%
   * - power, IR drop
     - 69.8 mW, 0.56%
     - 69.9 mW, 0.66%
   * - mutants caught (all, control)
     - 27 of 30, 18 of 20
     - 28 of 30, 18 of 20

The layer use is the global route's, read from the database of the global route stage and from the route
stage's database under the final wires. About as many wires cross the corner as before, but they no longer
turn there, so none of them had to go round. The record of the third run gives no clock latency, skew, cell
count or utilization, so those base figures are the second run's, on the same layout before the ECO
changed threshold voltages. The verdict of the sign-off run was::

    SIGNOFF FAIL btl_lane (not signed off): 27 passed; failed: electrical, record; not applicable: frozen,
    antenna, rebuilt, levels, faults
          fail pending/*: nothing fails under the pending row btl_lane:electrical: remove the row
          fail cell_area_um2: 4655.1, recorded as 4497.4 (within 89.9)

Both failures are records rather than the layout. Every electrical item passes, so the pending row for
``btl_lane:electrical`` has nothing under it. The cell area recorded for the lane in the sign-off table is
that of the earlier layout. Of the 158 um2 more, the 1,023 buffers of the split that are left in the
final layout take about 109 um2 (524 in front of the pointer memories, 499 for the key memories, most of
which the repairs made smaller once released). Hold cells take 22 um2 more, the repairs' slew and timing
buffers 48 um2 less, and the other cells 76 um2 more. Both rows are left for the next recorded run.
Routing, DRC, LVS, equivalence, gate-level simulation (24 of 24) and the clock and slack checks passed.

What is open
------------

- Hold at FF is 8.1 ps in sign-off, 1.1 ps less than before. Flat timing inside the tile read hold 4 to 6
  ps worse than the lane alone, so about 2 ps are left in hand there.
- The lane's Liberty views changed, so the tile has to be built again on them, with its whole sign-off and
  flat timing.
- The views' own session (one corner, without driving cells) reads setup -7.8 ps and hold -0.4 ps at SS. The
  same script on the layout of the third sign-off run reads -13.5 and -9.9 ps. It reads the constraints
  before the parasitics, so its reference register for the port budgets differs from sign-off's. That was
  not looked into further.
- G1's pins off the M4 tracks were not mended, since its corner was worse on every other count.
