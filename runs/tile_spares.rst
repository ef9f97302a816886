Spare cells in the top
======================

The top now carries islands of spare cells for metal-only ECOs, of the same mix and naming as the lane's
(run record of the lane's spare cells, and ``flow/common/spares.tcl``). An island holds 13 cells in two rows
of about 3 um: an SDFHx1 flop, a TIELO that ties every spare input, and eleven gates (INVx4, BUFx4, NAND2,
NOR2, AND2, OR2, AOI21, OAI21, AOI22, OAI22, AO22, all LVT). Each cell is named ``spare_<island>_<kind>``.

Placement
---------

The placement stage puts the islands after global placement and the moves into the top region, and before
the top's scan chains are stitched. They are fixed there, and the rest is legalised around them.

* The common procedure places islands on a 40 um grid over the top's logic, then wherever a cell is left
  more than 24 um from one (6 um of the 30 um reach are kept for what later stages move), and then enough
  for 1% of the logic cells with 25% growth. From that point to the routed top of release 1.1 the logic
  grew by about 11%.
* The fetch tracker (``u_tracker.*``) gets an island at the centroid of its cells and one in each half.
  Each crossbar (``u_step_xbar.*``, ``u_reply_xbar.*``) gets one at the centroid of each half of its cells
  along its longer side.
* Repair fills the two channels and the west strip with repeaters later (4,800 cells in release 1.1, none
  there at this point), so each of the three columns gets four islands, at an eighth, three, five and seven
  eighths of the die height. The soft blockages over the lanes are lifted while the islands are placed,
  since the procedure counts them as taken, and put back.

No later stage removes, moves, resizes or changes the flavour of a spare. The gates and ties are kept out
of every repair from the start. The flops are kept out of the hold stage's repair and free again for the
tree builder, and after the tree they join the others. The route stage's hold trim keeps a hold buffer
next to a spare, and its straight crossings and SLVT twins leave spares alone.

The spare flops are on ``clk`` and join the top's chains. Those in the west strip are the builder's sinks.
Those in the channels are taken off before the tree is built, because the builder otherwise made them a
subtree on the lane pin's branch and the lane pin lost the buffers of its own that the clock trim needs
(run record "Tile clock tree aimed from its own layout"). Once the tree is built, each gets a BUFx4 of its
own beside it, fed from the buffer at the end of the span into the channel. Fed from the span itself their
clock pins read 231 ps of slew at TT at sign-off, and with a buffer for two or three flops 167 ps, against
60 ps. They are clocked long before the top's flops, which costs hold cells on the shift path after each
of them.

Check
-----

``make spares-tile`` runs ``scripts/spare_report.py`` on the routed top against the placement stage's DEF,
with the tracker and both crossbars as arrays, and writes ``build/tile/spares.txt``. It fails on an
incomplete island, a spare input off its tie, a logic cell of the top over 30 um from a complete island,
spare cells under 1% of the logic cells, an array without an island within 30 um of its centroid and two
near its cells, or a spare that moved, changed or is not fixed. ``make spares-tile-moved`` moves one spare
inverter a site and shows the check failing::

    MISS: spare_i00_inv moved from (413.532, 48.6) N to (413.586, 48.6) N

The script now takes ``--array`` more than once.

Results
-------

On the spared lane's views (the shipped pass 1 of the tree loop's last run), from ``build/tile/spares.txt``::

    coverage: worst distance 23.1 um, from rebuffer11056 to spare_i18_and2; 0 of 47726 logic cells beyond 30 um
    count: 793 spare cells in 61 islands for 47726 logic cells (1.66%, at least 1%)
    array u_tracker.*: 2235 cells, centroid (413.7, 49.0) um, nearest spare spare_i00_aoi22 at 0.1 um
    array u_step_xbar.*: 6276 cells, centroid (471.7, 37.3) um, nearest spare spare_i32_and2 at 9.7 um
    array u_reply_xbar.*: 488 cells, centroid (468.4, 68.5) um, nearest spare spare_i07_ao22 at 14.2 um
    placement: 793 spare cells in build/tile/place.def, 793 here
    build/tile/final.def: spare cell rules met

.. list-table:: Islands by reason
   :header-rows: 1

   * - reason
     - islands
   * - tracker, centroid and halves
     - 3
   * - crossbars, halves
     - 4
   * - grid over the logic
     - 22
   * - cells out of reach
     - 20
   * - channels and west strip
     - 12
   * - total
     - 61

The routed top by kind (``make tile-cell-kinds``). Release 1.1's routed top is the sign-off tile of
commit 738577d (run record "Hold buffers in the top"), whose database this build no longer holds, so only
its totals are given.

.. list-table::
   :header-rows: 1

   * - kind
     - release 1.1, release lane
     - with spares, spared lane
   * - spare cells and their ties
     - 0
     - 793
   * - hold buffers
     - 4,659
     - 3,735
   * - clock tree buffers
     -
     - 612
   * - logic from synthesis
     -
     - 26,129
   * - logic rebuilt by setup repair
     -
     - 1,471
   * - timing repeaters
     -
     - 9,466
   * - slew and length repeaters
     -
     - 7,531
   * - port buffers
     -
     - 1,094
   * - scan enable tree
     -
     - 619
   * - tie cells
     -
     - 757
   * - scan port stages
     -
     - 47
   * - top cells without fill
     - 51,626
     - 52,254

Release run
-----------

The release 1.2 run (``make signoff`` of commit 82691ea, run record "Release 1.0", section "Release 1.2")
built the top with the tree stage's fix for the channels' spare flops: each one's clock buffer goes into
the nearest free gap of a channel row and is fixed there (run record "Tile clock tree aimed from its own
layout", section "Release run"). Sign-off's clocks group then passed, with the worst clock pin slew at TT
49.1 ps (at a flop of the step crossbar) against 60 ps, and the tile's worst slew at SS was 278.5 ps. The
spare check in the same run (``build/tile/spares.txt``)::

    coverage: worst distance 22.9 um, from rebuffer39890 to spare_i07_and2; 0 of 47414 logic cells beyond 30 um
    count: 793 spare cells in 61 islands for 47414 logic cells (1.67%, at least 1%)
    array u_tracker.*: 2235 cells, centroid (413.7, 49.0) um, nearest spare spare_i00_aoi22 at 0.1 um
    array u_step_xbar.*: 6276 cells, centroid (471.7, 37.3) um, nearest spare spare_i32_and2 at 9.7 um
    array u_reply_xbar.*: 488 cells, centroid (468.4, 68.5) um, nearest spare spare_i07_ao22 at 14.2 um
    placement: 793 spare cells in build/tile/place.def, 793 here
    build/tile/final.def: spare cell rules met

The routed top by kind in that build (``flow/tile/cell_kinds.tcl`` on ``build/tile/final.odb``), against
run H above:

.. list-table::
   :header-rows: 1

   * - kind
     - run H
     - release 1.2
   * - spare cells and their ties
     - 793
     - 793
   * - hold buffers
     - 3,735
     - 4,183
   * - clock tree buffers
     - 612
     - 608
   * - logic from synthesis
     - 26,129
     - 25,959
   * - logic rebuilt by setup repair
     - 1,471
     - 1,620
   * - timing repeaters
     - 9,466
     - 8,920
   * - slew and length repeaters
     - 7,531
     - 7,762
   * - port buffers
     - 1,094
     - 1,121
   * - scan enable tree
     - 619
     - 620
   * - tie cells
     - 757
     - 757
   * - scan port stages
     - 47
     - 47
   * - top cells without fill
     - 52,254
     - 52,390

The top has 448 more hold buffers than in run H. The route stage's hold repair after the clock trim, which
run H did not have, inserted 490. At most 6,700 hold cells are allowed in the top.

Not done
--------

The release lane's tile with spares was routed (runs of the tree loop's development) but not counted by
kind, and no tile without spares was built on the spared lane, so the table does not separate what the
spares cost from what the new lane moved.

The clock slew of the channels' spare flops, open after run H, is closed by the fix above (release 1.2).
