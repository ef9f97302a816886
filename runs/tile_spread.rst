Tile congestion at the tracker
==============================

With the scan port stages in place, global route left 76 tracks of overflow (27 in the first round). Most
of the new part lay on M2 to M4 in the south-west of the top region::

    M4              945095        402851           42.63%             2 /  0 / 22

The tightest area, at (385.3, 26.2) to (387.6, 28.5) um, asked for 108% of what detailed routing can fill.

The cells under that spot are the tracker's entry compare logic (164 ``u_tracker.entry_node`` registers
and about 1,400 gates in a 25 x 20 um window). Global placement had estimated the top 1% of the region at
1.256 times its routing target without spreading it, since the whole top region is far below the target
density of 0.6.

We now pad every cell by one site on each side during the timing-driven global placement and take the
padding off before legalization. The stages stand flush with the taps, so the padding check of the
legalizer would fail on them.

.. list-table::
   :header-rows: 1

   * - run
     - overflow
     - M2
     - M4
     - M6
     - setup at global route
   * - no padding
     - 76 tracks
     - 9
     - 22
     - 24
     - +53 ps
   * - padding in global placement
     - 30 tracks
     - 3
     - 0
     - 27
     - +55 ps
   * - same, second lane abstract
     - 67 tracks
     - 10
     - 7
     - 50
     - +63 ps
   * - same, latest lane abstract
     - 9 tracks
     - 0
     - 0
     - 9
     - +57 ps

The lane was placed again during these runs. With its second abstract, which grew from 167.18 x 166.32 um
to 167.62 x 168.48 um, 1,043 nets crossed u_lane1 on M6 and filled a band in its south, in front of
u_lane0's reply pins. With the latest abstract, of the same size, 909 nets cross u_lane1 and 874 cross
u_lane2 (2,632 M6 tracks over each), and the 9 tracks left are on M6. The overflow therefore follows the
lanes' pin plan more than the top's placement. Every overflowing edge still has free tracks, since the
global router keeps a quarter of each layer in reserve. Detailed routing has not been run, so whether
these edges route is not known yet.
