Lane clock tree and routing
===========================

This round took the lane of the timing-fix record (24,771 cells after synthesis, same RTL) from global
route through the clock tree, hold repair and detailed route. The detailed route does not close, so the
lane has no clean GDS, no extracted timing and no hand-off views yet. Timing is at SS with 5% OCV and the
lane's own constraints in functional mode, with setup repaired at SS and hold at SS and FF in one session.

Clock tree
----------

The tree is built from ``clk`` on the east edge with RVT ``BUFx4``, ``BUFx8`` and ``BUFx12f`` and a slew aim
of 55 ps at SS. The twelve memory clock pins are taken off the clock net before the tree is built, so that
the builder does not give them a tree of their own. Each then gets a copy of the leaf buffer nearest to
it, fed from the same net as that leaf, so the memory is clocked with the flops around it.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - insertion delay at the flops, SS (builder's report)
     - 311.8 to 335.9 ps
   * - skew at the flops, SS
     - 24.1 ps
   * - worst slew at a register clock pin, SS
     - 41.0 ps
   * - worst slew at a clock pin, TT
     - 31.3 ps
   * - clock wire
     - 10,416 um

``report_clock_skew`` reads 290 ps of setup skew, but its pair is a flop and the clock pin of the compare
array's slot gate, which sits near the root. It is not the skew between registers.

Port clock gates
----------------

Five clock gates take their enable straight from a port (``fill_in_valid`` twice, ``bank_valid``,
``disp_valid``, ``reply_valid``). The port budget counts from the mean clock arrival at the registers, but
the gate is clocked near the root, about 170 ps earlier, so the first tree left::

    Startpoint: fill_in_valid (input port clocked by clk)
    Endpoint: u_fill_out_gate.u_icg (rising clock gating-check end-point clocked by clk)
                          341.4  341.4   clock network delay (propagated)
                          800.0 1141.4 ^ input external delay
                          168.3 1168.3   clock network delay (propagated)
                          -64.1 1074.2   library setup time
                                -116.6   slack (VIOLATED)

The clock tree stage now copies each such gate, one copy for every group of about 24 registers, so that
each copy drives its registers directly (66 copies). The gates' clock then arrives about 130 ps before the
registers instead of 170 ps, and the worst miss fell to -100.0 ps. An ICG has 64 ps of setup at SS, so a
gate at a port cannot meet an 800 ps input budget unless its registers are clocked after the mean.

We also tried load enables in place of the five gates (the RTL was put back afterwards). Timing at the
gates went away, but the 1,558 enable gates in front of the port flops filled the pin regions, and global
route overflowed (6,713 after repair, against 10) with a worst slack of -336.5 ps.

Hold
----

Every input needs about 70 ps of hold delay at SS. Its minimum input delay is 0 from the mean arrival,
and the OCV derates alone put 33 ps between the early reference and the late capture clock on a 320 ps
tree. Hold repair frees the ``HB*xp67`` delay cells for this. A first run that also gave the memory
inputs 50 ps of extra hold uncertainty inserted about 7,000 hold cells. With M1 also open to the router,
that layout left 180,207 violations. The memories' own Liberty already asks for 50 ps of hold, so the extra margin was
dropped.

.. list-table::
   :header-rows: 1

   * - stage
     - worst setup slack
     - total setup slack
     - worst hold slack
     - hold cells added
   * - global route, before the tree (ideal clocks)
     - -122.5 ps
     - -4.47 ns
     - -9.7 ps
     -
   * - clock tree, setup and hold repaired (placement estimate)
     - -100.0 ps
     - -29.5 ns
     - +0.6 ps
     - 3,955
   * - global route after the tree, before repair
     - -441.9 ps
     - -250.2 ns
     - -48.0 ps
     -
   * - global route after the tree, after repair
     - -198.8 ps
     - -66.9 ns
     - +1.1 ps
     - 2,550

After the tree the worst endpoints at SS were the clock gate copies (-84 ps), and the fill registers'
inputs (``fill_data_q``, 295 endpoints, -68 ps, and ``fill_out_data``, 198, -66 ps). A port flop's input
has about 110 ps for setup and needs about 70 ps for hold, and the hold cells took most of the difference.

Routing
-------

Global route reports that 29% of the die asks for more than detailed routing can fill, up to 146% near
(132, 94) um at the top of the pointer memories. The same report before the tree read 28%, up to 141% at
the same place, so the crowding comes from the floorplan and placement, and the tree and hold cells only
add to it. The detailed route on M2 to M5 ran eight rounds and stopped with 69,749 violations left, since
the count fell too little from its peak (48,491 to 67,358 in 14 passes). The router's lines are kept with
the tool notes.

Most markers are shorts and end-of-line spacing on M2 to M4. Counted in 20 um squares of the router's
report (20,000 markers drawn evenly), they lie in the band above the memories and in the east strip:

.. list-table::
   :header-rows: 1

   * - y (um)
     - x 60 to 80
     - 80 to 100
     - 100 to 120
     - 120 to 140
     - 140 to 160
     - 160 to 170
   * - 140 to 160
     - 164
     - 2,146
     - 1,354
     - 816
     - 324
     - 15
   * - 120 to 140
     - 1,984
     - 7,873
     - 4,751
     - 7,451
     - 4,315
     - 281
   * - 100 to 120
     - 1,900
     - 4,864
     - 2,862
     - 8,316
     - 6,964
     - 1,436
   * - 80 to 100
     - 390
     - 76
     - 23
     - 4,332
     - 4,997
     - 1,889

All east-west traffic crosses the band on M2 and M4, because the memories block M1 to M4 and M5 runs
north to south. The fill bus alone takes 565 of the band's 1,560 M4 tracks over most of the width. A
global placement at a target density of 0.45 instead of 0.6 spread the cells into the band and made it
worse (overflow 1,892 after repair, 221% near the regfiles).

Sign-off
--------

One whole sign-off run was made on this layout, with the GDS streamed from the unclosed route. It failed
on routing, drc, lvs, slack, electrical, structure, mutants and the missing record, and passed the clock
tree (skew 74 ps, port skew 32 ps, clock slew 32.4 ps) and the IR drop (0.57%). The record of the first
sign-off run gives the details. Two flow faults that it found are mended since: the route stage read the
constraints before it had parasitics, so inputs lost their hold cells, and no input had a port buffer.

After sign-off
--------------

With every input buffered and the constraints read again after the parasitics, the lane was run once
more from detailed placement. The input buffers take part of the hold delay, so the clock tree stage
added 1,434 hold cells instead of 3,955, but they crowd the pin regions further. The run was stopped in
the first pass of the detailed route.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - with input buffers
   * - worst and total setup slack after detailed placement
     - +12.8 ps, 0
     - +24.2 ps, 0
   * - global route overflow after repair (before the tree)
     - 10
     - 583
   * - worst and total setup slack after the tree
     - -100.0 ps, -29.5 ns
     - -119.8 ps, -86.9 ns
   * - worst setup slack on global routes after the tree and repair
     - -198.8 ps
     - -335.6 ps
   * - router violations after the first pass
     - 48,491
     - 107,606

The inputs of the fill registers now fail setup by up to 100 ps (1,002 endpoints). Their registers sit
behind the copies of the fill gates, whose branches the tree builder clocked about 57 ps earlier than the
mean, and hold repair turned many input buffers into delay cells::

    331.5  331.5   clock network delay (propagated)
    800.0 1131.5 ^ input external delay
     96.5 1231.7 ^ input6383/Y (HB1xp67_ASAP7_75t_R)
    274.6 1274.6   clock network delay (propagated)
    -62.5 1182.1   library setup time
          -49.8   slack (VIOLATED)

Not done
--------

The lane does not route on M2 to M5 with this floorplan and placement, so no extracted timing, SPEF,
netlist or Liberty of the routed lane exists, and the tile still reads the views of the placed lane. The
band above the memories needs more room or less east-west traffic before the route can close, and the
input buffers that sign-off asks for make the east strip worse. The clock gates at the ports miss setup by
up to 116 ps after the tree, and an input has about 110 ps for setup against about 70 ps that it needs
for hold. The flow's own IR estimate was not run after the tree (sign-off read 0.57%).

Next
----

The largest single user of the band is the fill bus, which each lane receives on its inner edge and drives
out of its outer edge for the next lane. Feeding every lane's fill bus from the top instead would take
565 M4 tracks out of every lane's band, and the outer lanes' copy would cross the inner lanes on M6, where
about 850 of 2,600 tracks are used today. Every bank would then see a fill beat after the same number of
cycles, which also removes the outer banks' extra cycle from the fill schedule. This changes the plan
(floorplan, lane boundary and fill scheduling), so it goes through the plan's review before any RTL or
layout change.

That change was reviewed before any work on it ("Review of the direct fill bus"). The review found that the
outer lanes' 565 fill wires do not fit on M6 over the inner lanes at the height of the lanes' fill pins
(363 free tracks there), and that a two-pass build would need the tracker to hold back beats for the outer
banks too. Both must be settled in the plan before the change is made.
