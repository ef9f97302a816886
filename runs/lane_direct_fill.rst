Direct fill bus
===============

The lane's detailed route did not close with the old floorplan (run record "Lane clock tree and routing"):
the band above the memories carried the fill bus twice, into the lane on its inner edge and out again to the
outer lane. This round removed ``fill_out`` and fed every lane's fill bus from the top (DR-19), and then took
the lane from synthesis to a routed layout again. Each change below was judged at global route or at the end
of the detailed route, with the reports read in between. Timing is at SS in functional mode.

Lane runs
---------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow after repair (before the tree)
     - worst setup slack on global routes after the tree and repair
     - router violations left
   * - 1
     - no ``fill_out``, fill pins interleaved with the north pins along the band
     - 259
     - (not routed)
     -
   * - 2
     - every pin given the same share of the whole edge
     - 24
     - (not routed)
     -
   * - 3
     - core sized for the routed lane (172.4 x 170.6 um), 650 ps outside for the clock gate enables
     - 0
     - -29.8 ps
     - 3,891
   * - 4
     - inputs held by the lane from 25 ps after the mean clock arrival
     - 0
     - (log not kept)
     - 3,638
   * - 5
     - from 50 ps
     - 0
     - -9.4 ps
     - 2,020
   * - 6
     - east strip widened for the pointer memories' outputs (46.6 um, channel 26.0 um)
     - 0
     - -265.6 ps
     - 27
   * - 7
     - 0.54 um between memory columns two and three, 0.576 um between stacked memories
     - 0
     - -67.3 ps
     - 1
   * - 8
     - the gaps closed to routing below M5, except 1 um in front of the pin edges
     - 0
     - -7.8 ps
     - 0

Run 1 overflowed at the lane's edge beside the band, where 842 pins stood 1.8 M4 tracks apart, and a tile
global route on its abstract overflowed by 7,503 tracks over the top of the inner lanes. Spreading all 1,550
pins along the whole edge (2.3 tracks apart) cured both.

After the clock tree the fill clock gates missed setup by 80 ps. A gate at a port is clocked about 120 ps
before the mean of its registers and needs 64 ps of setup, so the four valid inputs that enable a gate got
650 ps outside the lane instead of 800 ps (DR-24). The tree then left -0.2 ps.

Run 3 added about 4,700 hold cells, nearly all on input paths, because every input's minimum delay was 0
and the derates alone put 33 ps between the mean arrival and a late capture clock. The plan now shares input
hold with the top (Plan, "Timing budgets"). At 50 ps the lane added 1,870 hold cells, most of them on scan
inputs and the memories' write data, and setup on global routes came to -9.4 ps.

Run 5 left 2,020 violations, 940 of them in one 10 um square at the top of the pointer column, where the
pointer memories' 512 outputs and 512 write data inputs turn from the east strip into the band. The strip had
been sized by inputs alone. Counting the pointer memories' outputs as well widened it from 38 to 46.6 um, and
the global-route use of its vertical tracks fell from 0.82 to 0.75 while the compare channel's rose from 0.54
to 0.78. Of the 27 violations left, 24 were spacing between abutting memories, and one memory's clock pin,
at the end of its pin edge next to the memory above, could only be reached by a detour that cost its clock
359 ps on global routes. Gaps between the memories removed both.

Tile global route
-----------------

The tile was placed and globally routed on the abstract of each lane run, with the stand-in timing views of
the placed lane. On run 2's abstract it overflowed by 1,896 tracks, all in the 4.3 um strips above and below
the inner lanes, which the router took for east-west wires of the outer lanes. With M2 to M5 closed in those
strips and M6 over the lanes keeping 10% in reserve instead of 25%, the overflow was 0, with 1,569 nets
crossing ``u_lane1`` on M6 (2,666 tracks). The worst setup slack there was -98.0 ps, on the step crossbar's
allocation from its queue pointers, with ideal clocks.

Closing the route
-----------------

Runs 7 and a repeat of it left one knot each, at the ends of the gap between the stacked pointer memories.
Global route had used that 0.576 um gap as a tunnel from the east strip to the compare channel, for buffer
nets such as ``net7861``, which drives the write data of memories 0 and 2 from a buffer at x 130.8 um. A
second call of the router on the same wires, and a reroute of the nets at each marker, did not open it;
with every net within 2 um unrouted it grew to 668 markers. Closing the gaps to routing up to the macro
edges broke the spacing to the upper memory's first pin (10 markers), and leaving 1 um open in front of the
pin edges gave run 8, whose detailed route ended with no violation.

On extracted wires run 8 read -13.5 ps of setup at SS (output ports ``bank_reply_data`` and ``step_data``),
-13.3 ps of hold at SS (fill inputs) and +9.4 ps of hold at FF. An ECO round on the routed database was
tried twice: a free repair of setup and hold added 907 hold buffers for 17 ends, and a targeted one (sizes
and threshold voltages for setup, 34 slew buffers, one hold buffer, 172 nets routed again) left 76 to 254
same-net markers at the top of the pointer column. Neither was kept, and the routed lane was signed off as
it stood (run record "Lane sign-off", second run).
