Tile floorplan: regfile row and channels
========================================

These runs took the synthesized tile (27,195 cells, 10,850 registers) through floorplan, placement and
global route with the lanes as abstracts. The lane views came from the lane flow while it was still
changing: the abstract LEF and, for timing, a view written from the placed lane before its clock tree. In
the first three runs the Liberty view of the lane was a stand-in with fixed arcs, which changes timing but
not congestion.

Sizes
-----

All sizes follow from the lane abstract, 167.184 x 166.32 um in these runs.

.. list-table::
   :header-rows: 1

   * - size
     - value
     - how it is set
   * - tile height
     - 174.96 um
     - lane height plus 4.32 um above and below, on the 2.16 um grid of rows and M4 tracks
   * - tile width
     - 874.80 um
     - five times the height
   * - channels
     - 10.80 um
     - five grid steps, under the 12 um allowed
   * - top region
     - 175.82 um
     - what is left after four lanes, two channels and 4.32 um at each end
   * - regfile row
     - y = 137.04 to 170.64 um
     - one regfile height under the north margin
   * - gap between the halves of a buffer column
     - 14.09 um
     - what is left of the row after 10 regfiles, 6.48 um at each end and 2.16 um between pairs

Two rows of regfiles
--------------------

The first floorplan stood the ten regfiles in two rows of five under the north edge, with a strip of
reduced density (50%) in front of the pins of each regfile for hold buffers. Global route left 1,532 tracks of
overflow, most of it on horizontal layers inside the top region between y = 100 and 175 um::

    M2    978711   231652   23.67%   3 / 0 / 147
    M4    989156   460268   46.53%   4 / 0 / 226
    M6   2579301   897680   34.80%   3 / 0 / 1151

The tightest area, at (487.9, 171.0) to (490.2, 173.3) um, asked for 112% of what detailed routing can fill.

The placement picture showed the gaps in front of the regfile pins empty. Global placement treated the
partial blockages as full ones, so every regfile connection had to leave its gap sideways. The lane pins
explain the rest. From south to north the inner edge of each lane carries the reply words, the step and bank
words, the fill bus (y = 98 to 142 um) and the dispatch and result words (y = 142 to 171 um). Two rows of
regfiles covered y = 103 to 171 um, so the fill bus and the dispatch and result wires could cross the top
region only on M6 above the regfiles.

Fix
---

We dropped the density strips, which removed the empty gaps (1,286 tracks of overflow), and then put the
regfiles in a single row under the north edge. The two halves of each 64-bit buffer column face each other
across a shared gap of about 14 um, where their write data fans out and their read data is selected, and
the pairs stand back to back. The fill bus now crosses the top region below the row. We also removed the
rows above and below the lanes, which had drawn repeaters and their M2 and M4 wires into the 4.3 um strips
under u_lane1, and left 6.5 um at each end of the regfile row for the lanes' dispatch and result wires.

.. list-table::
   :header-rows: 1

   * - floorplan
     - overflow (tracks)
     - M2
     - M4
     - M6
   * - two rows, density strips
     - 1,532
     - 147
     - 226
     - 1,151
   * - two rows
     - 1,286
     - 177
     - 254
     - 854
   * - one row of pairs
     - 31
     - 5
     - 0
     - 26
   * - one row, no rows beside the lanes, open row ends
     - 27
     - 0
     - 3
     - 24

In the last run 824 nets cross u_lane1 and 850 cross u_lane2 on M6, over 2,598 M6 tracks per lane. The M6
map shows the crossing wires bunched where the reply and dispatch pins of the outer lanes sit, at up to 90%
of the M6 capacity there. Detailed routing has not been run.
