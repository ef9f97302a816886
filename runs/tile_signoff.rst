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
