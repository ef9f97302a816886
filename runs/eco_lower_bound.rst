Lower-bound ECO
===============

The ECO revision sets the low key's carry-in of the 15 comparators from ``node_leaf | lower_bound_q``
in place of ``node_leaf`` alone. We made the change as one scripted stage on the routed base lane
(``make lane-eco``, ``flow/eco/lane.tcl``), which reads ``build/lane/final.odb`` and writes
``build/lane_eco/final.odb``, DEF and netlist. The tile's ECO revision is the base tile unchanged, with
the ECO lane's views and GDS (``make tile-eco-gds``). Both ECO configurations were first run through
sign-off without the function checks, before the ECO design files and bench reached this branch, and
both then had a whole run.

The patch
---------

In the base lane the leaf flag leaves node memory 5 (``rd_out[196]``) for the leaf register and for an
inverter pair that repair put in (``rebuffer3829``, INVx4 SLVT, and ``rebuffer7177``, INVx6 LVT). The
second inverter drives ``net6744``, which reaches all 15 comparators, two of them through buffers. The
stage finds this chain from the two registers by name, so it can be run again on a new base, and stops on
any other structure.

A first try replaced ``rebuffer7177`` with a NAND2x2 of the inverted flag and the lower-bound register's
QN. It routed clean, but the NAND drove the carry net with 226 ps of slew where the INVx6 gave 77 ps,
and the leaf flag's worst path lost 71 ps (151.3 to 80.6 ps at SS). It was not kept. The stage now puts
an AND2x2 of the inverted flag and QN ahead of ``rebuffer7177``, which keeps driving the fan-out. A
BUFx4 beside the register drives the 170 um of wire from QN to the AND.

.. list-table::
   :header-rows: 1

   * - cell
     - kind
     - placed at (um)
     - inputs
     - output
   * - ``eco_lower_bound_carry``
     - AND2x2 LVT
     - (56.268, 97.470), next to ``rebuffer7177``
     - ``net3829`` (inverted leaf flag), ``eco_lower_bound_n``
     - ``eco_carry_n``, to ``rebuffer7177/A``
   * - ``eco_lower_bound_buffer``
     - BUFx4 LVT
     - (152.604, 22.410), next to the register
     - ``_05522_`` (``lower_bound_q`` QN)
     - ``eco_lower_bound_n``

Fill was taken out for the patch and put back after routing. Every start cell was locked while the two
new cells were legalized (0.4 um of displacement in all), and the stage compares each instance with the
start: 2 added, 0 removed, 0 moved, 0 resized, fill aside. The four touched nets lost their wires, and
incremental global and detailed routing took 42 s. The router went from 111 violations to 0 in 16
iterations and moved some neighbours' wires on the way (119 nets rerouted, by sign-off's count). No
antenna violation was found.

Timing
------

The stage times the lane on its extracted wires at SS, TT and FF in one session, as the base lane's timing
ECO does:

.. list-table::
   :header-rows: 1

   * - stage timing (ps)
     - base lane
     - after the patch
   * - setup at SS
     - 8.0
     - 7.9
   * - hold at SS
     - 8.1
     - 8.1
   * - setup at TT / FF
     - 61.7 / 88.3
     - 61.6 / 88.2
   * - hold at TT / FF
     - 15.9 / 9.4
     - 15.9 / 9.4
   * - worst setup path through the leaf flag, SS
     - 151.3
     - 118.6
   * - worst setup path from ``lower_bound_q``, SS
     -
     - 117.5
   * - worst hold path through the new AND, FF
     -
     - 272.9

Both inputs reach the INVx6 output at about 752 ps at SS. On the leaf flag's path the AND takes 73 ps, with
the 57 um wire from the first inverter, and the INVx6 23 ps, where the wire and the INVx6 took 60 ps before,
so the path lost 33 ps. The timing ECO runs only when a path through the new gate is under the base stage's
margins (8 ps setup, 6 ps hold) or a patched net breaks the slew limit. Neither happened, so no cell changed
flavour. The base lane's twelve slew pins stay as they were.

Sign-off
--------

``signoff run`` of each ECO configuration first ran with every check but design, bench, coverage, mutants
and gatesim. It used a copy of each configuration in the build folder whose design file points at the
patched RTL in ``build/eco/rtl`` (``build/lane_eco/trial``, ``build/tile_eco/trial``), and wrote to
``build/signoff/btl_lane_eco.layout`` and ``build/signoff/btl_tile_eco.layout``. Once main's ECO design
files and bench were merged (commit 83431a1), both levels had a whole run under the committed
configurations (``signoff run signoff/btl_lane_eco.toml --out build/signoff/btl_lane_eco``, then the same
for ``btl_tile_eco``). Their layout and timing figures equal those of the first runs.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - base lane (whole run)
     - ECO lane (whole run)
   * - setup slack, func at SS (ns)
     - 0.0081
     - 0.0117
   * - hold slack, worst corner (ns)
     - 0.0073 at SS, 0.0092 at FF
     - 0.0129 at SS, 0.0092 at FF
   * - placed cells
     - 31,220
     - 31,222
   * - wire length (um)
     - 577,934
     - 578,132
   * - power (mW)
     - 69.79
     - 69.79
   * - IR drop
     - 0.56%
     - 0.56%
   * - bench batch / step cycles
     - 288 / 11
     - 288 / 11 (lower-bound runs 288 / 11)
   * - cells added, removed, resized, moved
     -
     - 2, 0, 0, 0
   * - nets rerouted
     -
     - 119

The whole run passed 28 checks, among them bench, coverage, mutants, gatesim (24 of 24 on the ECO
netlists with the ECO bench), equiv, rtl, frozen, slack, drc, lvs and goals (``eco_cells_changed`` = 2,
at most 200). Electrical failed on the base lane's own slew misses, the same nine pins at SS (worst
``load_slew4229/A`` at 483 ps), which the base lane's pending entry describes. Record stopped because
runs/signoff.csv has no row for ``btl_lane_eco`` yet. The rtl check proved all but one of 19,058 compare
points and left ``fill_free[1]`` to random cycles.

The tile's whole run, on the ECO lane's views and GDS, read:

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - base tile (whole run)
     - ECO tile
   * - setup slack, func at SS (ns)
     - +0.0140
     - -0.0413
   * - hold slack, worst corner (ns)
     - 0.0080
     - 0.0084
   * - port skew at SS (ps)
     - 74.5
     - 74.6
   * - IR drop
     - 1.30%
     - 1.30%
   * - power (mW)
     - 80.1
     - 359.4

It passed 27 checks, among them bench, coverage, mutants, gatesim, equiv, rtl, frozen, electrical, drc, lvs,
ir and goals (``eco_cells_changed`` = 0, bench batch 288 and step 11 cycles). Clocks failed on the base
tile's own port skew, with the same 43 port registers over at SS. Levels failed because the ECO lane's whole
run is not a pass, and record waits for a row in runs/signoff.csv. The power figure counts each lane at the
69.79 mW of the ECO lane's own run, where the base tile's run took the lanes at what their Liberty views
state, so the two figures are not comparable.

Slack failed at SS in func mode by 41.3 ps, on 78 endpoints (TNS -0.78 ns), from ``u_lane0/step_valid``
into ``u_step_xbar.g_register[2].data_q[156]``. These are the paths that flat timing already misses on the
base revision by 39.4 ps. The ECO lane's views were written by the lane view stage as it now stands, which
times the view on the extracted wires read back from the SPEF. The base lane's views in this build folder
predate that fix: their clock-to-output of ``step_valid`` at SS starts at 274.8 ps, against 376.3 ps in the
ECO lane's view and 376.3 ps in a view of the base lane written again with the current stage
(``build/lane_eco/trial/base_views``). The base tile's slack check on those rewritten base views (``signoff
run signoff/btl_tile.toml -D lane_views=build/lane_eco/trial/base_views --only slack``, out
``build/signoff/btl_tile.base_views``) read -41.3 ps setup and 8.4 ps hold, the ECO tile's figures to 0.02
ps. The miss belongs to the base revision, and the ECO neither causes nor mends it.

The first tile run kept the base tile's DEF as its frozen start, which sign-off refused as the final
layout itself (the DEF in ``build/tile_eco`` is an exact copy). The configuration now starts from the base
tile's final netlist and keeps ports, netlist and clock tree, which passed with no change in the whole
run.

On the rebuilt base lane
------------------------

The base lane was then routed again with its fill bits split at the port flops (run record "Lane corner"),
and the stage stopped on it::

    Error: lane.tcl, 109 node_leaf (net7054) reaches the comparators through 0 single cells, not ending in an
    inverter of the true flag

In the new base the leaf register has a buffer of its own (``rebuffer7402``), so its D net is no longer the
memory's pin, and the comparators' chain is three inverters (``rebuffer14223`` to ``rebuffer14225``) ahead of
a split into two inverters that drive the 15 comparators. The stage now finds the flag's source back from
the leaf register through buffers and inverters, follows the chain forward past the register's branch, and
puts the gate ahead of the chain's last single cell by the polarity it finds there: an AND with the QN where
the flag is inverted, an OR with the register's true output where it is not. Here that is an OR2x2 ahead of
``rebuffer14225``, with an INVx8 beside the register.

One driver beside the register left 470 ps (INVx3) and 390 ps (INVx8) of slew at the OR over 235 um of wire,
so a BUFx4 repeater halfway drives the second half. With it, 3 cells were added and none moved, removed or
resized, and no patched net is over the slew limit:

.. list-table::
   :header-rows: 1

   * - cell
     - kind
     - placed at (um)
   * - ``eco_lower_bound_carry``
     - OR2x2 LVT, ahead of ``rebuffer14225``
     - (55.890, 83.160)
   * - ``eco_lower_bound_buffer``
     - INVx8 LVT, beside the register
     - (163.458, 22.410)
   * - ``eco_lower_bound_repeater``
     - BUFx4 LVT
     - (127.332, 52.920)

The stage's timing after the patch was the base's (setup +8.0 ps and hold +16.1 ps at SS, hold +8.8 ps at
FF), with +171.1 ps of setup and +253.9 ps of hold on the paths through the new gate, so the timing ECO was
not needed. These figures come from the stage in the ``make signoff`` run of the release (the same stage
run in the working build gave them first).

What was frozen
---------------

The lane's ``[frozen]`` table starts from the base lane's final DEF and keeps ports, clock tree,
placement, pins, pin order and outline. Sign-off's frozen check passed all six with no change. What it
can't express, the macros' places and orientations and the supply nets' wires and vias, the project's
target check compares with the base DEF (``--frozen-lane-def``, ``--frozen-tile-def``). On the ECO lane
it read 9 macros unmoved, and 46,898 VDD and 46,384 VSS wires and vias as in the base. It was seen to fail
on a copy of the base lane's DEF with memory 5 one site (54 nm) to the east (``make
check-targets-moved-macro``, part of ``checks-self-test``)::

    MISS frozen lane macro u_bank.u_node_ram_5.u_macro: FIXED 92880 47376 FN in the base, FIXED 92934 47376 FN now

The tile's table starts from the base tile's final netlist and keeps ports, netlist and clock tree. The
rest of the tile's own layout is held by the target check (``--unchanged-tile-def``), which compares the
ECO tile's DEF with the base tile's line for line (1,947,012 lines, equal), and by the macro and supply
comparison above (14 macros, 110,911 VDD and 112,244 VSS wires and vias). The ECO lane's abstract is byte
for byte the base lane's (the views rule compares them), so the tile's placement and wires still fit it.

Equivalence
-----------

The patched RTL synthesized to 23,584 cells by sign-off's count (23,464 in the base), and the equivalence
checker proved that netlist equal to the patched RTL. Sign-off's equiv check then proved the ECO lane's
final netlist equal to that netlist. A trial of the project's own check of the final netlist against the
patched RTL gave no answer after 13 minutes (no relation found between the registers), so it is not part of
the flow.

Project checks
--------------

On the ECO revision (ECO lane, base tile) scan shift passed at both levels (4 lane chains, 21 tile chains)
and the four-state check passed. Flat timing on the first runs' netlists and parasitics (``FLAT_*`` pointed
at the ``.layout`` folders) met hold at FF in both modes (+9.2 ps in func, +9.7 ps in shift) and setup in
shift (+266.5 ps), and missed setup at SS in func by 39.5 ps (TNS -1.13 ns) on the paths from ``u_lane0``
into the step and reply crossbars, as on the base revision (39.4 ps). On the whole runs' folders it read the
same 39.5 ps at SS. The target check passed on the whole tile run's bench figures (batch 288, step 11,
hotleaf 286 cycles), with the frozen comparisons above and every other target met. Scan shift, four-state
and the target check ran with the variables of ``make eco-checks``, one target at a time
(``build/checks/eco``).

Release run
-----------

In the release run of ``make signoff`` (commit 0b0b474, run record "Release 1.0") both ECO configurations
were run whole on the rebuilt base::

    SIGNOFF PASS btl_lane_eco: 29 passed
    SIGNOFF FAIL btl_tile_eco (not signed off): 29 passed; failed: clocks

.. list-table::
   :header-rows: 1

   * - figure
     - ECO lane
     - ECO tile
   * - setup slack at SS, hold slack at FF
     - +9.6 ps, +8.1 ps
     - +12.1 ps, +9.1 ps
   * - cells added, moved, removed, resized
     - 3, 0, 0, 0 (goal ``eco_cells_changed`` 3, at most 200)
     - 0 added; ports, netlist and clock tree unchanged
   * - nets rerouted
     - 108
     -
   * - equivalence
     - final netlist equal to the patched RTL's synthesis (5,522 registers); rtl check left one register to
       64 random runs of 20,000 cycles, with no difference
     - as the base tile
   * - bench with bit 1 set
     - batch 288 cycles, step 11 cycles
     - batch 288 cycles, step 11 cycles
   * - mutants
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20

The ECO tile fails only on the base tile's port skew at the scan port stages (78.5 ps at SS), which stands
in ``signoff/pending`` for both revisions. The ECO causes no miss of its own at either level.
