Tile sign-off: first whole run
==============================

The first whole sign-off run of ``btl_tile`` used the routed tile of "Tile from placement to GDS" and, for
the lanes, the stand-in timing views that carry the lane's clock tree and the GDS of the lane's unclosed
route. The configuration was a copy of the tile's with those two paths, kept under ``build/``. The run was
killed by the kernel for memory after 790 s (40 GB resident), while its DRC and IR steps were running, so
it printed no verdict. The tile with its four lanes flattened holds about 200,000 cells.

Checks that finished:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures and findings
   * - size, placement, design, grid, macros, bench, coverage, equiv, rtl, parasitics, corners, power, routing
     - pass
     - power counts each lane with the 70.57 mW of its own run
   * - slack
     - pass
     - 42 items in both modes at SS, TT and FF, with the lanes timed by their views
   * - structure
     - fail
     - 21 constant AXI outputs and 4 unread inputs not listed
   * - crossings
     - fail
     - 1,933 crossings not listed
   * - electrical
     - fail
     - ``rst_n`` had no port buffer
   * - gatesim
     - fail
     - every run stopped on a lane assertion at the first clock edge, before the lane's reset arrived

What followed:

* The constant outputs, unread inputs, the register port's synchronizers and held data, and the resets were
  listed with their reasons. A run of structure and crossings alone then passed (7 and 8 items).
* ``rst_n`` got its own buffer in the placement stage. The rerouted tile has 0 DRC markers, +26.2 ps of
  setup slack at SS, +26.0 ps of hold at SS and +7.7 ps at FF.
* The RTL assertions now wait for a reset (three edges of it in the lanes). A run of bench and gatesim then
  passed (24 of 24 gate-level runs).

DRC, LVS, IR, clocks, sdc, constrained, exceptions, levels, goals and record were not reached. The levels
check cannot pass until the lane's own run does.

Second attempt
--------------

The checks that the first run did not reach were run again alone, with four jobs (``-j 4 --only
clocks,sdc,constrained,exceptions,ir,levels,goals,drc,lvs``), on the tile of commit 7a45e21. The kernel
killed the sign-off command's own process again, at 44 GB resident, before any of them printed a result.
The command cannot take this tile on a machine of 48 GB as it stands, which the pending list records as a
fault of the tool. The project's own figures for those checks remain the flow's: 0 DRC markers from the
router, IR drop 1.10% by the flow's estimate, clock skew in "Tile from placement to GDS".

Whole run on the routed lane
----------------------------

After the direct fill bus the tile was built again on the views of the routed lane (commit d08e2b2 for the
lane, a98b01c's flow without its route changes for the tile) and signed off whole. This time the command
finished, in 1,321 s, with its DRC and LVS of the tile with the four lanes merged, so the two 'tool:' rows
were removed. Verdict: FAIL on ir, slack, clocks, electrical and levels::

    FAIL  ir           fail drop/VDD: 2.8066 % (at most 1.5), 19.6 mV at u_result.g_half[1].g_column[0].u_rf.u_macro
                       fail drop/VSS: 2.5841 % (at most 1.5), 18.1 mV at u_intake.g_half[0].g_column[2].u_rf.u_macro
    FAIL  slack        fail setup/func/SS: -0.004468 ns, scan_in[9] to scan_in_q[9]$_DFF_P_/D; 13 of 26826 endpoints miss
    FAIL  clocks       fail port_skew/func/FF/clk: 0.056246 ns (at most 0.05), scan_in_q[13]$_DFF_P_/CLK; 32 of 1072 port registers over
    FAIL  electrical   fail slew/func/SS: 97 pins over; worst rebuffer2852/A 0.4175 ns, u_lane0/fill_in_data[380] 0.391 ns
                       fail port_buffers: rst_n
    PASS  drc, lvs, routing, bench, coverage, mutants (27 of 30, 18 of 20), gatesim, equiv, crossings, power (79.6 mW)

The average drop was 1.45 mV, so the grid as a whole is sound: the drop gathers at the regfile row under
the north edge, where the regfiles take the M1 to M4 rows away and draw their current through two M5
straps each. The slew misses are the fill wires to the outer lanes, whose last span crosses an inner lane
without a repeater, and the rst_n buffer had been taken out by setup repair. Levels was judged without the
lane: the lane's [[macro]] entry gave no GDS, which it now does.

Whole run with the route stage's margins
----------------------------------------

The route stage now repairs slew with 20% and setup with 10 ps in hand on global routes, and puts the rst_n
port buffer back after the last repair (commit 705c18c). The tile was routed again on the same lane views
(0 router violations; SS setup +30.8 ps, FF hold +6.0 ps on the flow's extraction) and signed off whole.
Verdict FAIL on ir and electrical, which the pending list then carried, and open on levels and record;
26 checks passed, among them slack, clocks, DRC and LVS::

    FAIL  electrical   fail slew/func/SS: 80 pins over; worst rebuffer19617/A 0.3677 ns (at most 0.32)
    FAIL  ir           fail drop/VDD: 2.8144 % (at most 1.5), 19.7 mV at u_result.g_half[1].g_column[0].u_rf.u_macro
    OPEN  levels       fail btl_lane: build/signoff/btl_lane/report.json says FAIL

.. list-table::
   :header-rows: 1

   * - figure
     - before the margins
     - with them
   * - setup and hold slack (SS, FF)
     - -4.5 ps, +9.5 ps
     - +37.3 ps, +8.6 ps
   * - pins over the slew limit at SS
     - 97, worst 418 ps
     - 80, worst 368 ps
   * - port skew at FF, clock skew, clock slew
     - 56 ps, 70 ps, 46 ps
     - 48.5 ps, 57 ps, 32 ps
   * - rst_n port buffer
     - missing
     - present
   * - IR drop VDD, VSS
     - 2.81%, 2.58%
     - 2.81%, 2.59%
   * - power with the four lanes, cells at all levels
     -
     - 358.9 mW, 121,001

Run again with the pending list brought up to date and ``--record``, the verdict was::

    SIGNOFF OPEN btl_tile (not signed off): 26 passed; open: ir, electrical, levels

One attempt at the IR drop gave each regfile M6 straps of its own at a 2.7 um pitch, joined down to its
M5 straps. Those straps took the M6 tracks that the top's wires use across the regfile row, and the route
left 24 violations and missed setup on the fill bus to ``u_lane3`` by 58 ps, so the change was dropped.

Whole runs on the new power grid
--------------------------------

The lane was taken through a timing ECO (run record "Lane timing ECO"), and the tile was built again on its
views with three changes: a power grid with wide M5 pairs and M7 straps over each regfile, an M6 pair
across every lane's middle and wider M8 and M9 (commit 77843eb), the ``scan_en`` case lifted while route
repair fixes slew (commit e4e2cfd), and a limit on the clock buffers that the tree stage bypasses on the way
to a lane (commit ba3c16a). Without that limit, four bypasses left ``u_lane3/clk`` at 331 ps of slew at SS.

``make signoff`` from a clean checkout of commit 29f1f45 (before the grid and the bypass limit) rebuilt both
levels; the lane came out identical to the stage-by-stage build (same DEF checksum). Its verdicts::

    SIGNOFF OPEN btl_lane (not signed off): 27 passed; open: electrical
    SIGNOFF FAIL btl_tile (not signed off): 25 passed; failed: clocks, record; open: ir, electrical, levels

In the same run scan shift and the four-state check passed, flat timing missed setup, and the target
check failed because ``make signoff`` did not build the clock reports it reads (it does now). On the final
netlists of the layouts below, scan shift through every chain of both levels, the four-state check and the
target check pass.

The tile of commit ba3c16a, run whole with ``--record``, read::

    PASS  slack        42 of 42 items passed
    PASS  ir           drop/VDD: 1.2979 % (at most 1.5), 9.09 mV; drop/VSS: 1.135 % (at most 1.5), 7.95 mV
    PASS  electrical   0 pins over at every corner; worst rebuffer19695/A 0.2888 ns (at most 0.32)
    FAIL  clocks       port_skew/func/SS/clk: 0.074492 ns (at most 0.05), u_result.stored_count[5]$_DFF_P_/CLK
                       at 0.6136, mean 0.5391; 43 of 1072 port registers over

.. list-table::
   :header-rows: 1

   * - figure
     - tile of commit 705c18c
     - tile of commit ba3c16a
   * - setup and hold slack (SS, FF)
     - +37.3 ps, +8.6 ps
     - +14.0 ps, +8.0 ps
   * - IR drop VDD, VSS
     - 2.81%, 2.59%
     - 1.30%, 1.14%
   * - pins over the slew limit at SS
     - 80, worst 368 ps
     - 0, worst 289 ps
   * - port skew on clk at SS
     - within 50 ps (48.5 ps at FF)
     - 74.5 ps
   * - power with the four lanes
     - 358.9 mW
     - 359.3 mW

A later run of the same tile, made against a copy of the lane's report from another build folder, did not
count the lanes: the levels check found no lane run that had judged this GDS, and the lanes drew no power
in it (80.1 mW in all). Its figures were set aside.

The port registers over the limit are the chains' port stages in the strip at the west end, the clock sinks
furthest from the root, clocked 60 to 75 ps after the port registers' mean. They hang on four leaf buffers
that drive nothing else. Two changes in the tree stage were tried and not kept. Taking those buffers out
would have left the stages' clock slew at 56 to 76 ps in the stage's estimate, over its aim of 55 ps at SS.
Moving each leaf one level up, past its parent buffer, left 197 to 219 ps of slew at the leaf's input,
because the net above runs far along the strip. The stages need a branch of the tree balanced for them,
and port skew stays open.

Flat timing on these layouts (lane of commit d35bf5a, tile of commit ba3c16a) met hold at FF in both modes
(+9.2 ps in ``func``, +9.6 ps in ``shift``) and setup in ``shift`` (+266.5 ps), and missed setup at SS in
``func`` by 39.4 ps (TNS -1.38 ns), on the paths from ``u_lane0`` into the step and reply crossbars. The tile's run on the lane's views reads +14.0 ps for the same paths. Flat, the
lanes' registers are clocked up to 64 ps after the top's latest (594.4 to 772.9 ps against 565.4 to 708.5
ps at SS). On a worst flat path of the ``make signoff`` tile, the lane's root clock buffer with the top's
wire in front of it took 110 ps, against about 25 ps in the lane's own run. Why the lane's timing view does
not carry that difference into the tile's run has not been analysed, and the gap is open.

``make signoff`` from a clean checkout of commit bbd6e17 rebuilt both levels with the same layouts, bit for
bit (the DEF checksums match the stage-by-stage builds), and its whole runs read::

    SIGNOFF OPEN btl_lane (not signed off): 27 passed; open: electrical
    SIGNOFF OPEN btl_tile (not signed off): 28 passed; open: clocks, levels

In the tile's run every recorded figure matched ``runs/signoff.csv``, the lanes were counted with their
69.8 mW each (359.3 mW in all), and the IR drop read 1.30% (VDD) and 1.14% (VSS).

It then ran the project's checks on those netlists. Scan shift through every chain of both levels, the
four-state check and the target check passed, and flat timing failed (setup -39.4 ps at SS in ``func``),
so ``make signoff`` ended with an error, as it should while a check misses.

Slew on the wires across u_lane2
--------------------------------

Once the lane's views carried their wires and the tree was balanced to the lanes' flops (run records "Tile
flat timing" and "Tile port skew"), the tile's whole run at commit 1ab846c failed electrical again: 63 pins
over the 320 ps slew limit at SS (41 at TT, 32 at FF), and ``query_valid`` without a port buffer::

    FAIL  electrical   slew/func/SS: 63 pins over; worst rebuffer1465/A 0.4483 ns (at most 0.32),
                       load_slew52039/A 0.4241 ns (at most 0.32)
                       port_buffers: 1 ports meet logic with no buffer or pad between: query_valid

The pins are the far ends of repeater wires that cross ``u_lane2`` from buffer to buffer. Such a wire can
only run on M6 over the lane, and the router leads the worst ones about twice the straight distance. On
the route stage's own extraction:

.. list-table::
   :header-rows: 1

   * - pin
     - driver
     - span in x (um)
     - routed length (um)
   * - ``load_slew52039/A``
     - BUFx10 R
     - 175.9
     - 350.2
   * - ``rebuffer1465/A``
     - BUFx8 R
     - 175.7
     - 362.7
   * - ``rebuffer9637/A``
     - BUFx10 R
     - 177.4
     - 337.7
   * - ``load_slew41643/A``
     - BUFx8 L
     - 178.4
     - 298.4
   * - ``load_slew51189/A``
     - BUFx12 R
     - 181.7
     - 326.6

The drivers are already large, so the wire's own delay sets the slew. Two changes in the route stage were
tried on the tree stage's database of commit 1ab846c and judged on the stage's extraction (the route
stage's electrical report):

.. list-table::
   :header-rows: 1

   * - route stage
     - setup at SS (flow extraction)
     - pins over at SS
   * - as at commit 1ab846c
     - -2.8 ps
     - 63 (sign-off)
   * - a second slew repair between setup and hold repair
     - -7.7 ps
     - 70, worst 440 ps
   * - M6 reserve over the lanes 0.25 in place of 0.10
     - -36.0 ps
     - 174
   * - M6 reserve 0.40
     - stopped after global route (setup -147.6 ps at the repair's start)
     -

Neither was kept. A larger reserve only made global routing take more of the crossings round, and the
second repair could not shorten the wires. The port buffer is put back by the route stage at every input
that setup repair leaves without one (commit 8941d4a), as it already was for ``rst_n``. The slew misses
were put in ``signoff/pending`` for both revisions ahead of the release run. In that run (commit 0b0b474),
on the rebuilt lane, the tile had no pin over the limit (worst 288 ps at ``load_slew37792/A`` at SS) and
every port buffered, and the rows were taken out before the tile's sign-off. Why the same route stage led
the crossings round on the old lane and straight on the new one was not analysed, so the margin is not
understood.

Cells of the top by kind
------------------------

The top is synthesized to 27,192 standard cells (with the ten regfiles and four lanes, 27,206 instances),
and the routed tile of the last whole run holds 63,863. We counted them with ``make tile-cell-kinds``,
which runs ``flow/tile/cell_kinds.tcl`` on the database of each stage (placement, hold repair, clock tree,
routing) in the tile's build. A cell's kind comes from its master and from the name that its stage gave
it (``hold`` for hold repair, ``rebuffer`` for timing-driven placement and setup repair, ``load_slew``,
``max_length`` and ``wire`` for the electrical repair, ``input`` and ``output`` for the port buffers,
``remap`` for logic that setup repair rebuilt, ``clkbuf`` for the tree builder). Buffers of any stage
whose signal comes from ``scan_en`` count as its tree. A name of no known kind stops the script, so no
cell is counted as logic by default (tried once with a buffer of a new name added to a copy of the
routed database, which stopped it with an error). Fill, decap, taps and the blocks are counted apart.

.. list-table:: standard cells of the top after each stage
   :header-rows: 1

   * - kind
     - synthesis
     - placed
     - hold repair (FF)
     - clock tree
     - routed
   * - logic from synthesis, flops and clock gates included
     - 27,192
     - 26,081
     - 26,081
     - 26,062
     - 26,050
   * - logic rebuilt by setup repair
     -
     - 1,404
     - 1,404
     - 1,434
     - 1,452
   * - tie cells
     -
     - 757
     - 757
     - 757
     - 757
   * - port buffers
     -
     - 921
     - 921
     - 921
     - 896
   * - timing repeaters
     -
     - 9,428
     - 9,428
     - 9,428
     - 9,580
   * - slew and length repeaters
     -
     - 2,229
     - 2,229
     - 2,544
     - 6,897
   * - hold buffers
     -
     -
     - 441
     - 9,997
     - 16,657
   * - clock tree buffers
     -
     -
     -
     - 938
     - 938
   * - scan port stages and the ties on their inputs
     - (in logic)
     - 47
     - 47
     - 47
     - 47
   * - scan enable tree
     -
     - 554
     - 554
     - 554
     - 589
   * - all
     - 27,192
     - 41,421
     - 41,862
     - 52,682
     - 63,863

Counted apart in the routed tile: 84,991 decap cells, 35,028 fill cells and 9,808 taps and end caps. The
top has no lockup latches, since each chain stays in one clock domain. The 56,731 cells of the first route
(run record "Tile clock tree and routing") were counted on an older tile, before the route stage's margins.

The growth has three large parts, and the script finds the source and loads of every inserted buffer
through the buffers around it, which shows what each part serves.

Hold buffers (16,657, of which 6,660 came from the route stage's repair on global routes):

.. list-table::
   :header-rows: 1

   * - paths
     - hold buffers
     - what sets the need
   * - scan paths between neighbouring flops of the top's chains
     - 7,794
     - hold at FF between flops on different leaves or behind different clock gates, with almost no wire
       between them (5,882 in the step crossbar, 851 in the result buffer, 623 in the tracker)
   * - AXI read data into the tracker's registers
     - 2,032
     - the input budget's minimum delay of 0 ps from the mean clock arrival, against registers clocked
       later than the mean (``axi_rdata[323]``: mean 276.3 ps, register 313.6 ps at FF)
   * - ``u_lane1`` and ``u_lane2`` outputs into the top
     - 2,106
     - the short crossings from the inner lanes, step data into the step crossbar (1,221) and result data
       into the result buffer (783)
   * - query data into the intake regfiles
     - 1,381
     - the regfiles' hold time of 50 ps, which is the same at every corner
   * - the result buffer's write data and addresses into its regfiles
     - 1,202
     - the same hold time
   * - the rest, inside the top
     - 2,142
     - among them 918 in front of the tracker's registers and 200 on the scan input stages

Repeaters (9,580 from timing-driven placement and setup repair, 6,897 from the electrical repair):

.. list-table::
   :header-rows: 1

   * - wires
     - timing
     - slew and length
   * - fill bus from the fill register to all four lanes
     - 3,332
     - 2,239
   * - other wires between the top and ``u_lane0`` or ``u_lane3``
     - 3,475
     - 3,790
   * - wires between the top and ``u_lane1`` or ``u_lane2``
     - 1,341
     - 182
   * - ports and the top's own logic
     - 1,432
     - 686

The fill bus and the other wires to the outer lanes take 12,836 of the 16,477 repeaters. A wire to an
outer lane crosses the inner lane on M6 and can take repeaters only in the top region and the channel
beside the inner lane. Of the slew and length repeaters, 1,900 stand in the west channel and 1,493 in the
east one. The route stage added 4,353 of them, because it repairs slew with 20% in hand on global routes
(section "Whole run with the route stage's margins"). There the fill bus went from 107 to 2,239 repeaters
of this kind, and the other wires to the outer lanes from 431 to 1,894.

Clock tree buffers are 917 from the tree builder on ``clk`` and ``cfg_clk``, 20 copies of leaf buffers for
the regfile clock pins and one driver at ``u_lane3/clk``. The scan enable tree is the electrical repair's
buffering of ``scan_en`` to 10,942 scan flops and clock gates. Tie cells were copied by the placement
stage so that no tie drives too many pins or too much wire (the synthesized netlist has two).

The figures come from the databases in the build that this record's last runs used, and the script does
no timing. The reasons in the third column were read from the constraints, from the worst hold paths in
the route stage's report, and from the record "Tile clock tree and routing". They were not checked path
by path.

The table above was counted on the tile before the release. On the release run's tile (commit 0b0b474,
``make tile-cell-kinds`` in that run's build, with the scan port stages' clock branch counted among the
clock tree buffers) the top has 60,116 cells without fill:

.. list-table::
   :header-rows: 1

   * - kind
     - placed
     - hold repair
     - clock tree
     - routed
   * - logic from synthesis
     - 25,972
     - 25,972
     - 25,920
     - 25,920
   * - logic rebuilt by setup repair
     - 1,780
     - 1,780
     - 1,853
     - 1,853
   * - tie cells
     - 755
     - 755
     - 755
     - 755
   * - port buffers
     - 921
     - 921
     - 921
     - 902
   * - timing repeaters
     - 9,147
     - 9,147
     - 7,670
     - 8,687
   * - slew and length repeaters
     - 9,768
     - 9,768
     - 6,210
     - 7,670
   * - hold buffers
     - 0
     - 454
     - 8,506
     - 13,031
   * - clock tree buffers
     - 0
     - 0
     - 695
     - 695
   * - scan port stages
     - 47
     - 47
     - 47
     - 47
   * - scan enable tree
     - 555
     - 555
     - 519
     - 556
   * - all
     - 48,945
     - 49,399
     - 53,096
     - 60,116

The hold buffers are fewer than before (13,031 against 16,657), most of them still on scan shift paths
(5,565) and on inputs to the top (3,315). The repeaters serve the same wires as above: the fill bus and the
wires to and from the outer lanes take 12,678 of the 16,357.

On the tile of the sign-off run of commit ccaf8ef (run record "Tile closure") placement and hold repair
are the same as release 1.0's, and the later stages count:

.. list-table::
   :header-rows: 1

   * - kind
     - clock tree
     - routed
   * - logic from synthesis
     - 25,926
     - 25,885
   * - logic rebuilt by setup repair
     - 1,808
     - 1,908
   * - tie cells
     - 755
     - 755
   * - port buffers
     - 921
     - 900
   * - timing repeaters
     - 7,452
     - 8,859
   * - slew and length repeaters
     - 6,573
     - 7,891
   * - hold buffers
     - 8,852
     - 13,433
   * - clock tree buffers
     - 693
     - 693
   * - scan port stages
     - 47
     - 47
   * - scan enable tree
     - 520
     - 561
   * - all
     - 53,547
     - 60,932

The route stage took 37 hold buffers out again in front of the scan input stages. The hold buffers in
front of the scan input stages are now 98, against 200 in the first table.

Picture
-------

.. figure:: ../doc/images/tile_routed.png
   :width: 1000

   The routed tile, with the top's signal wires on M6 (blue) and M7 (pink) over the cells, regfiles and
   lanes, supply nets left out (``make tile-route-image``). The inner lanes are covered by the M6 wires to
   the outer lanes.
