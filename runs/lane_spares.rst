Spare cells in the lane
=======================

The base revision's wafers are held before metal, so a later ECO must be done in the metal and via layers
alone. The lane therefore carries islands of spare cells that such an ECO can wire up. Each island holds
one cell of each kind below, all tied low by the island's own tie cell, and every cell is named
``spare_<island>_<kind>`` so that reports and ECO scripts find them by that prefix.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - note
   * - ``inv``, ``buf``
     - ``INVx4_ASAP7_75t_L``, ``BUFx4_ASAP7_75t_L``
     - a driver or repeater for a long ECO wire
   * - ``nand2``, ``nor2``, ``and2``, ``or2``
     - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2`` (LVT)
     -
   * - ``aoi21``, ``oai21``, ``aoi22``, ``oai22``
     - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1`` (LVT)
     -
   * - ``ao22``
     - ``AO22x1_ASAP7_75t_L``
     - with the inverter it serves as a 2:1 mux, since the kit has none
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_R``
     - D tied low, on the chains like every other scan flop, clock on the register tree
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_R``
     - drives every spare input of its island

An island stands in two rows of 3.08 um, 1.69 um2 in all. The code is ``flow/common/spares.tcl``, which the
tile's flow can call as it is, and the lane calls it from its placement stage (``flow/lane/place.tcl``).

Where the islands go
--------------------

The islands are made after global placement and before the chains are stitched, so that their flops join
the chains. Their spots come from the placed logic by query. We lay a 40 um grid over the logic and put an
island at the centroid of every square with at least 20 cells, on the nearest free spot, unless an island
already stands within 20 um of it. A spot is free if
it lies on rows clear of the macros and their halos, the hold strips, the port flop and pointer buffer
regions, the routing obstructions between stacked memories, and the taps. Every logic cell left more than
24 um from an island then gets one near the densest group of such cells, and islands are added at the
farthest cells until the spares reach 1% of the logic cells with 25% of growth still to come. The last
6 um of the 30 um reach and the growth allowance cover what later stages move and add. From the point where
the islands are made to the routed lane of release 1.1 the logic grew by 12%.

The compare array (cells ``u_bank.u_compare_array*``), where the lower-bound ECO sits, gets its islands
first. One goes to the free spot nearest its centroid. That centroid lies over pointer memory 4, so the
island stands in the east strip beside it, 9.8 um from the centroid. The array's cells are then split in two
by their positions, and each half whose centroid is more than 20 um from an island gets one too. At
placement 116 of the array's cells stood in the compare channel and the rest in the east strip, so the
second island stands in the channel.

Two things had to be found out on the way. Cells that the global placer leaves over a macro are legalized
beside it later, so they count for the share but not for the reach. And a tie cell that feeds macro pins
is split by repair into one tie a pin, which legalization then carries to the pin. The first placement did
not know this, and at detailed placement 64 ties beside the high-key regfile's pins stood 35.8 um from the
nearest island. Such a tie now counts at each of its macro pins, and island i04 stands 12 um from them.

.. list-table:: islands of the routed lane (centre of their cells, um)
   :header-rows: 1

   * - island
     - x
     - y
     - reason
   * - i00
     - 136.91
     - 40.78
     - compare array, nearest its centroid (east strip)
   * - i01
     - 51.64
     - 48.88
     - compare array, its 116 cells in the compare channel
   * - i02 to i17
     - see below
     -
     - grid squares of 47 to 4,650 cells
   * - i18 to i23
     - see below
     -
     - 224, 34, 31, 24, 20 and 1 cells out of reach
   * - i24 to i26
     - see below
     -
     - count

.. list-table:: every island
   :header-rows: 1

   * - island
     - x, y
     - island
     - x, y
     - island
     - x, y
   * - i00
     - 136.91, 40.78
     - i09
     - 120.87, 161.47
     - i18
     - 45.11, 73.45
   * - i01
     - 51.64, 48.88
     - i10
     - 150.30, 62.65
     - i19
     - 136.91, 3.52
   * - i02
     - 43.60, 19.72
     - i11
     - 148.20, 99.91
     - i20
     - 136.91, 80.20
   * - i03
     - 45.06, 140.95
     - i12
     - 148.20, 140.14
     - i21
     - 133.18, 120.70
   * - i04
     - 21.62, 164.17
     - i13
     - 154.19, 164.98
     - i22
     - 86.96, 119.62
   * - i05
     - 60.39, 98.02
     - i14
     - 165.75, 20.53
     - i23
     - 95.76, 170.38
   * - i06
     - 63.90, 164.17
     - i15
     - 165.21, 59.95
     - i24
     - 101.49, 105.31
   * - i07
     - 110.99, 109.36
     - i16
     - 161.26, 99.10
     - i25
     - 58.88, 118.54
   * - i08
     - 112.07, 136.90
     - i17
     - 161.05, 140.68
     - i26
     - 161.48, 119.62

Keeping them as they are
------------------------

The islands are made on free sites and fixed there at once, so the first legalization places the rest of
the logic around them and no later stage moves them. The gates, the ties and the tie nets are kept out of
every repair from the start. The flops are not, because the tree builder must reconnect their clock pins.
They take the ungated clock before the tree, the builder puts each on its nearest leaf, and they are kept
out of repairs right after the tree is built. Three of the stages' own steps needed a look:

* The electrical repair would have buffered the 27 tie nets, each with 29 loads, in every stage that runs
  it, and left them because they are kept out of repairs (``tools/logs/lane_spares.txt``).
* The detailed placer carries tie cells to the pins that they feed. The spare ties are fixed and stay.
* The hold repair after the tree put hold cells in front of spare flops' scan inputs (the worst end before
  it was ``spare_i18_flop/SI`` at -17.1 ps). That changes the net, not the flop. The route stage's hold trim
  keeps any hold buffer next to a spare flop (15 of them), since taking it out could reconnect the flop's
  pin. The flavour steps of the trim and of the ECO stage, and its slew fixes, skip ``spare_*`` cells. The
  finishing stage only repairs wires and adds fill.

``scripts/spare_report.py`` checks the routed lane (``make spares-lane``) and writes
``build/lane/spares.txt``. It fails on an incomplete island, a spare input that is off its island's tie, a
logic cell more than 30 um from every complete island, fewer spares than 1% of the logic cells, a compare
array without two islands within reach and one near its centroid, and any spare cell whose master, place,
orientation or status differs from the placement stage's DEF. Hold buffers, taps, fill and decap are not
logic cells here, and distances run between cell centres. ``make spares-lane-moved`` moves
``spare_i00_inv`` one site east in a copy of the routed DEF, and the check fails on it::

    MISS: spare_i00_inv moved from (136.836, 40.5) N to (136.89, 40.5) N

Results
-------

The lane was built through the whole flow with the spares and the route stage's hold trim (run record
"Lane hold trim on sign-off's extraction", section "Third attempt"), and signed off whole. The figures come
from that run and from ``build/lane/spares.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - with spares and the trim
   * - spare cells
     - none
     - 351 in 27 islands, 1.18% of 29,729 logic cells
   * - worst distance from a logic cell to a complete island
     -
     - 24.0 um (``rebuffer1584`` to ``spare_i22_and2``), at most 30
   * - compare array
     -
     - i00 9.8 um from its centroid, i01 in the compare channel
   * - spare cells moved or changed after placement
     -
     - none of 351
   * - setup at SS, hold at FF (sign-off)
     - +9.1 ps, +8.1 ps
     - +21.8 ps, +8.9 ps
   * - hold at SS
     - +16.4 ps
     - +17.0 ps
   * - worst slew at SS
     - 305.1 ps
     - 302.0 ps (``u_fill_gate.u_icg_copy_21/SE``)
   * - port skew at SS
     - 12.9 ps
     - 12.7 ps
   * - mean clock arrival at the flops, SS and FF (views)
     - 338.7 ps, 181.6 ps
     - 348.4 ps, 189.2 ps
   * - utilization, placed and routed (``scripts/check_floorplan.py``)
     - 48.9%, 50.3%
     - 49.0%, 49.9%
   * - cell area (sign-off)
     - 4,655.1 um2
     - 4,554.3 um2
   * - static IR drop
     - 0.66%
     - 0.56%
   * - power at TT on the workload
     - 69.9 mW
     - 69.8 mW
   * - SLVT share of the cells
     - 3.3%
     - 0.3%
   * - scan chains
     - 1,380 and 1,381 flops
     - 1,387 and 1,388 flops

.. list-table:: cells of the lane by kind (``make lane-cell-kinds``)
   :header-rows: 1

   * - kind
     - placed, release 1.1
     - placed, with spares
     - routed, release 1.1
     - routed, with spares
   * - logic from synthesis
     - 23,366
     - 23,366
     - 22,473
     - 22,723
   * - logic rebuilt by setup repair
     -
     -
     - 1,195
     - 888
   * - timing repeaters
     - 2,309
     - 2,309
     - 3,333
     - 2,830
   * - slew and length repeaters
     - 259
     - 262
     - 251
     - 294
   * - memory input splits
     - 1,042
     - 1,042
     - 1,023
     - 1,036
   * - port buffers
     -
     -
     - 1,068
     - 1,068
   * - scan enable tree
     - 300
     - 308
     - 245
     - 255
   * - clock tree buffers
     -
     -
     - 347
     - 363
   * - clock gate copies
     -
     -
     - 42
     - 42
   * - hold buffers
     -
     -
     - 1,985
     - 481
   * - tie cells
     - 230
     - 230
     - 230
     - 230
   * - spare cells and their ties
     -
     - 351
     -
     - 351
   * - all but fill and taps
     - 27,506
     - 27,868
     - 32,192
     - 30,561

The lane's abstract is the release's byte for byte. The spare flops add 27 to the chains and 9.7 ps at SS
to the mean clock arrival at the flops. The equivalence of the placed netlist with the RTL, the placed
lane's floorplan and scan check and the scan shift through all four chains pass. The sign-off command's
equivalence and gate-level checks pass with the spare flops, and its record check failed only on the cell
area, 2.2% under the recorded figure because of the hold buffers that came out. A run with ``--record``
wrote the lane's figures again, and the next whole run passed every check::

    SIGNOFF PASS btl_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Release run
-----------

The release 1.2 run (``make signoff`` of commit 82691ea, run record "Release 1.0", section "Release 1.2")
rebuilt this lane from an empty build folder. Its spare report (``build/lane/spares.txt``) and its routed
cells by kind are the same as above, and its sign-off figures are those of the run record "Lane hold trim
on sign-off's extraction", section "Third attempt". In the same run the tile was built on its views, and the
lower-bound ECO was made on its spares in metal alone (run records "Tile clock tree aimed from its own
layout" and "Lower-bound ECO in metal only").
