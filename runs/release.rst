Release 1.0
===========

Release 1.0 is the ``make signoff`` run of commit 0b0b474, from a clean checkout with an empty build
folder and an empty ``HOME``. The run was started at commit 67c6568. Once the lane's sign-off run had
ended and the tile had been built, the route stage's own report showed no slew pin over the limit, so the
two pending rows for the tile's slew were removed (commit 0b0b474) and the checkout was moved to that
commit before the tile's sign-off run began. That commit changes only ``signoff/pending``, which no stage
reads, so nothing was rebuilt. Every layout of the run is the stage-by-stage build's: the lane's final DEF
has the checksum of the lane built in the working build (``9df25f20...``).

Verdicts
--------

::

    SIGNOFF PASS btl_lane: 28 passed
    SIGNOFF FAIL btl_tile (not signed off): 28 passed; failed: clocks
    SIGNOFF PASS btl_lane_eco: 29 passed
    SIGNOFF FAIL btl_tile_eco (not signed off): 29 passed; failed: clocks

The tile's one failing item::

    FAIL  clocks       port_skew/func/SS/clk: 0.078542 ns (at most 0.05), scan_in_q[18]$_DFF_P_/CLK at 0.5151,
                       mean 0.5937; 40 of 1072 port registers over

The pending row for it had been taken out after the port skew run of the clock branch (run record "Tile
port skew"), where it passed at every corner, so the run reads FAIL rather than OPEN. The row is back in
``signoff/pending`` for both revisions.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - lane
     - tile
     - ECO lane
     - ECO tile
   * - setup slack, func at SS (ps)
     - +9.1
     - +12.1
     - +9.6
     - +12.1
   * - hold slack, worst corner (ps)
     - +8.1 (FF)
     - +9.1 (FF)
     - +8.1 (FF)
     - +9.1 (FF)
   * - worst slew at SS (ps)
     - 305
     - 288
     - 305
     - 288
   * - port skew on clk, worst corner (ps)
     - 13
     - 78.5 (SS)
     - 13
     - 78.5 (SS)
   * - IR drop, worst net
     - 0.66%
     - 1.29%
     - 0.66%
     - 1.29%
   * - power on the workload at TT (mW)
     - 69.9
     - 359.4
     - 69.9
     - 359.4
   * - placed cells
     - 32,192
     - 60,116
     - 32,195
     - 60,116
   * - cells added and moved by the ECO
     -
     -
     - 3 added, 0 moved (108 nets rerouted)
     - 0

Project checks
--------------

Both revisions ran the same checks on their final netlists, and read the same, since the ECO lane's
paths are the base lane's but for the patch:

.. list-table::
   :header-rows: 1

   * - check
     - base revision
     - ECO revision
   * - scan shift, every chain
     - pass (lane 4 chains, tile 21)
     - pass
   * - four-state, control outputs after reset
     - pass
     - pass
   * - flat timing, func: setup at SS, hold at FF
     - -2.8 ps (TNS -3.2 ps), +8.1 ps
     - -2.8 ps, +8.1 ps
   * - flat timing, shift: setup at SS, hold at FF
     - +230.3 ps, +8.7 ps
     - +230.3 ps, +8.7 ps
   * - flat timing, u_lane0 into the step crossbar at SS
     - +114.8 ps
     - +114.7 ps
   * - target check
     - pass
     - pass, with 9 lane and 14 tile macros unmoved, the supply wiring equal to the base's and the tile's
       DEF equal to the base's (1,931,317 lines)

The flat miss is one input port path::

    u_tracker.entry_error[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1489.29 1492.10   -2.81 (VIOLATED)
    u_tracker.r_entry_q[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1507.88 1508.23   -0.35 (VIOLATED)

It starts at ``axi_rid[3]``, whose input delay the tile's constraints count from the register nearest the
mean clock arrival. Flat, that mean is taken over the lanes' registers as well, and the reference register
lies in ``u_lane2`` at 653.6 ps at SS, where the tile's own run counts from its port registers' mean
(593.7 ps in the sign-off's port skew item). The path therefore gets about 60 ps less than the tile's
budget gives it, and the tile's own run meets it. The flat check's port reference has not been changed,
since that would change a check after it failed; the miss stands in ``signoff/pending``.

Hand-off views
--------------

``make handoff`` was run in the release checkout after the sign-off runs had started, with the layout
stages' outputs marked up to date (``make -o``) so that it could not touch the running sign-off. It wrote
both revisions' views (about 1.0 GB each) with their checksums in ``manifest.txt``. The tile's views timed
at +17.3 ps of setup at SS and +9.5 ps of hold at FF in their own sessions, the same in both revisions.

What was not run
----------------

``signoff run --release`` was not run, since an item is open. Flat timing at TT was not run.

Release 1.0.1
=============

Release 1.0.1 is commit ccaf8ef, signed off by the ``make signoff`` run in the run record "Tile closure"
(section "Sign-off run"): SIGNOFF PASS at both levels in both revisions, with the project's own checks
passing. It differs from release 1.0 in the tile's clock tree stage and route stage only (port skew and flat
timing), and the RTL is the same.

Release 1.1
===========

Release 1.1 is the ``make signoff`` run of commit 738577d, from a clean checkout with an empty build folder
and an empty ``HOME``, on 8 threads. The lane is the same layout as in release 1.0.1: its final DEF equals
the one of the stage-by-stage build of commit ccaf8ef byte for byte. The tile's final DEF equals the one
that the stage-by-stage build of commit f71508d made (trial F1c in the run records "Hold buffers in the
top" and "Tile slew across the inner lanes"), whose slack, electrical and clocks groups had been run at
sign-off before the release run started.

Verdicts
--------

::

    SIGNOFF PASS btl_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS btl_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS btl_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS btl_tile_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The project's checks in the same run::

    SCAN SHIFT PASS btl_lane: every chain shifts its pattern
    SCAN SHIFT PASS btl_tile: every chain shifts its pattern
    FOUR STATE PASS final.v: every control output known after reset
    FLAT TIMING PASS: setup at SS and hold at FF met in both modes
    TARGETS PASS: every target met

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1
     - release 1.1
   * - tile setup at SS, hold at SS, hold at FF
     - +10.0, +18.4, +9.5 ps
     - +14.2, +28.0, +15.9 ps
   * - tile port skew on ``clk`` at SS, TT, FF
     - 40.2, 26.6, 24.9 ps
     - 42.6, 25.7, 24.1 ps
   * - tile worst slew at SS
     - 312.9 ps
     - 293.1 ps
   * - tile placed cells, hold cells in the top
     - 60,932, 13,433
     - 51,626, 4,659
   * - tile wire length
     - 1,474,739 um
     - 1,526,896 um
   * - tile static IR drop, VDD and VSS
     - 1.29%, 1.13%
     - 1.24%, 1.13%
   * - tile power on the workload at TT
     - 359.4 mW
     - 359.1 mW
   * - flat timing, func setup at SS and hold at FF; shift setup and hold
     - +18.1, +8.1; +202.8, +8.7 ps
     - +21.5, +8.1; +251.1, +8.7 ps
   * - lane setup at SS, hold at FF, worst slew
     - +9.1, +8.1 ps, 305 ps
     - the same lane
   * - ECO lane setup at SS, hold at FF
     - +9.6, +8.1 ps
     - +9.6, +8.1 ps

``make handoff`` then built both revisions' packages in the same checkout and timed each alone in both
modes at SS and FF (exit 0). CI (``.ci/run`` with an empty ``HOME``) passed at commit 738577d in about 19
minutes. Two targets of release 1.1 stay open in ``signoff/pending``: the tree stage's clock estimate
and the lane's input setup (README, "Status").

Release 1.2
===========

Release 1.2 is the ``make signoff`` run of commit 82691ea, from a clean checkout with an empty build folder
and an empty ``HOME``, on 8 threads. It started at 14:11 and ended at 15:50 (UTC, 2026-12-22). Every stage
ran in that build: nothing was copied in or reused from another build. The lane's sign-off figures are
those of the run record "Lane hold trim on sign-off's extraction" (section "Third attempt"). Commit 82691ea
differs from commit 98d840f, the last change to the flow, only in run records and in the map of the top's
spare islands (its make target and script), which no stage of ``make signoff`` runs.

Verdicts
--------

::

    SIGNOFF PASS btl_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS btl_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS btl_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS btl_tile_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The project's checks in the same run, on the base revision (``make checks``)::

    SCAN SHIFT PASS btl_lane: every chain shifts its pattern
    SCAN SHIFT PASS btl_tile: every chain shifts its pattern
    FOUR STATE PASS: control outputs known for 200 cycles after reset
    FOUR STATE PASS final.v: every control output known after reset
    FLAT TIMING PASS: setup at SS and hold at FF met in both modes
    TARGETS PASS: every target met
    build/lane/final.def: spare cell rules met
    build/tile/final.def: spare cell rules met

and ``make eco-checks``, which gave the same lines again on the ECO revision, and::

    METAL-ONLY PASS lane: every layer below M1 equals the base
    METAL-ONLY PASS tile: every layer below M1 equals the base
    METAL-ONLY PASS lane (as built): every layer below M1 equals the base
    METAL-ONLY FAIL lane (moved_cell): 14 misses
    METAL-ONLY FAIL lane (changed_diffusion): 1 misses
    METAL-ONLY SELF-TEST PASS lane: both planted faults fail the check

``make signoff`` ended with exit status 0.

The metal-only check's self-test plants two faults in a copy of the ECO lane's GDS (one cell moved by one
site, one gate shape changed) and passes only if the check fails on each.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - lane setup at SS, hold at SS, hold at FF
     - +9.1, +16.4, +8.1 ps
     - +21.8, +17.0, +8.9 ps
   * - lane worst slew at SS, port skew at SS
     - 305 ps, 12.9 ps
     - 302 ps, 12.7 ps
   * - lane placed cells, hold cells, utilization
     - 32,192, 1,985, 50.3%
     - 30,561, 481, 49.9%
   * - lane static IR drop (VDD), power at TT
     - 0.66%, 69.9 mW
     - 0.56%, 69.8 mW
   * - tile setup at SS, hold at SS, hold at FF
     - +14.2, +28.0, +15.9 ps
     - +16.4, +26.2, +16.4 ps
   * - tile port skew on ``clk`` at SS, TT, FF
     - 42.6, 25.7, 24.1 ps
     - 29.9, 18.9, 31.1 ps
   * - tile worst slew at SS
     - 293.1 ps
     - 278.5 ps
   * - tile placed cells, hold cells in the top
     - 51,626, 4,659
     - 52,390, 4,183
   * - tile wire length
     - 1,526,896 um
     - 1,465,831 um
   * - tile static IR drop, VDD and VSS
     - 1.24%, 1.13%
     - 1.28%, 1.13%
   * - tile power on the workload at TT
     - 359.1 mW
     - 359.1 mW
   * - flat timing, func setup at SS and hold at FF; shift setup and hold
     - +21.5, +8.1; +251.1, +8.7 ps
     - +18.9, +8.9; +237.9, +10.5 ps
   * - ECO lane setup at SS, hold at FF
     - +9.6, +8.1 ps
     - +19.2, +8.9 ps
   * - ECO tile setup at SS, hold at FF
     - +14.2, +15.9 ps
     - +16.4, +16.4 ps
   * - ECO: cells added or moved, spare cells used
     - 3 added, 0 moved
     - 0 added, 0 moved, 3 spares used

The lane's setup at SS is the input ``fill_in_data[60]`` into ``fill_data_q[60]``, and its hold at FF the
scan input of ``fill_data_q[338]``. The tile's setup at SS is the input ``axi_rvalid`` into
``u_tracker.r_entry_q[3]``, and its hold at FF a scan input in the tracker (``priority_mask[3]`` into
``preload_index[1]/SI``). The tile's tree loop shipped its first pass (run record "Tile clock tree aimed from
its own layout", section "Release run").

``make handoff`` then built both revisions' packages in the same checkout, from 15:52 to 16:02, and timed
each alone in both modes at SS and FF (``HANDOFF CHECK PASS``, exit 0). Its figures against sign-off are in
the integration notes, section "Package timing": setup at SS and hold at FF lie within 2 ps of sign-off's
but for the lane's functional setup at SS (+19.1 against +21.8 ps) and the ECO lane's shift setup at SS
(+2.6 ps), where package and sign-off take different reference registers.

Open after release 1.2: ``tile_clock_estimate`` in ``signoff/pending`` (the tree misses its aim at FF by up
to 29.2 ps at two lane pins and 25.8 ps at the scan port stages).


Release 1.1 rebuilt
-------------------

Release 1.1 stays buildable from its commit. In a clean checkout of commit 738577d with an empty build
folder, on 2026-12-22, ``make lane-gds lane-views`` rebuilt the lane, whose final DEF has the checksum of
the lane of releases 1.0 to 1.1 (``9df25f20...``), and ``make tile-gds``, called after it, the tile. Sign-off's
slack, electrical and clocks groups (``signoff run --only``) on that tile read what the release 1.1 run
read: setup at SS +14.2 ps (``query_data[73]`` into a regfile), hold at FF +15.9 ps, worst slew at SS
293.1 ps and port skew at SS 42.6 ps, all three groups passing. The other groups were not run.

A first try called ``make lane-gds lane-views tile-gds`` in one command. The tile then took the placed
lane's views, since the tile flow decides when make reads the makefiles whether the routed lane's views
exist (``flow/tile/tile.mk``, "Lane views with the lane's clock tree") and never makes them itself. That
tile missed setup at SS by 165.5 ps (``scan_in_q[11]`` into ``u_lane2/scan_in[3]``), hold by 9.4 ps and
the slew limit at one pin. ``make signoff`` calls the lane's targets and the tile's in separate make calls,
and so does every release run. The flow of release 1.2 keeps that rule, so a tile target must follow the
lane's views in a make call of its own.

Release 1.3
===========

Release 1.3 adds the 1.1 GHz grade. It is the build of commit ea10062 from a clean checkout, with an empty
build folder and an empty ``HOME``, on 8 threads, started at 21:43 (UTC, 2026-12-22) as ``make -j2
signoff``, which ran ``signoff-grade`` for the two grades side by side. Every stage ran in that build.

The run did not go through unbroken. With the two tiles' sign-off and the project's checks at once the
machine ran out of memory (47 GB), and the kernel stopped the sign-off of ``btl_tile_g11`` (``Out of
memory: Killed process 8153 (python3)``). The grade's target check then failed for want of that report::

    TARGETS FAIL: missing input build/g11/signoff/btl_tile_g11/report.json

A second start of that sign-off beside the other grade's checks was stopped the same way. The two grades'
make runs were then held (``SIGSTOP``) between steps, the sign-off of ``btl_tile_g11`` ran alone on the
same build and commit with ``--record``, and then the target check, the 1.0 GHz grade's ECO tile and the
1.1 GHz grade's ECO tile, one at a time. The Makefile now runs the grades one after the other (commit
3705391, which changes nothing else). A whole ``make signoff`` of that form from a clean checkout has
not been run.

Verdicts
--------

::

    SIGNOFF PASS btl_lane: 28 passed
    SIGNOFF PASS btl_tile: 29 passed
    SIGNOFF PASS btl_lane_eco: 29 passed
    SIGNOFF PASS btl_tile_eco: 30 passed
    SIGNOFF PASS btl_lane_g11: 28 passed
    SIGNOFF PASS btl_tile_g11: 29 passed (run again alone)
    SIGNOFF PASS btl_lane_g11_eco: 29 passed
    SIGNOFF PASS btl_tile_g11_eco: 30 passed (run again alone)

The project's checks (``make checks``) passed in both grades, with the 1.1 GHz grade's target check from
the second run of its tile's sign-off::

    METAL-ONLY PASS lane: every layer below M1 equals the base
    METAL-ONLY PASS tile: every layer below M1 equals the base
    METAL-ONLY PASS lane (as built): every layer below M1 equals the base
    METAL-ONLY FAIL lane (moved_cell): 14 misses
    METAL-ONLY FAIL lane (changed_diffusion): 1 misses
    METAL-ONLY SELF-TEST PASS lane: both planted faults fail the check

Figures
-------

The 1.0 GHz grade's DEFs equal release 1.2's (lane ``59d69e42...``, tile ``b55c014a...``, ECO lane
``a965e0fa...``), and so do its figures (section "Release 1.2"). The 1.1 GHz grade's:

.. list-table::
   :header-rows: 1

   * - figure
     - ``btl_lane_g11``
     - ``btl_tile_g11``
   * - setup at SS (aim at least +10 ps)
     - +7.3 ps (``disp_query[128]``), missed
     - +13.9 ps (``axi_rdata[76]`` into ``u_tracker.skid_data[76]``)
   * - hold at FF (at least +8 ps)
     - +10.2 ps (+8.4 ps at SS)
     - +13.2 ps
   * - ECO revision, setup at SS and hold at FF
     - +10.3 ps, +10.2 ps
     - +13.9 ps, +13.2 ps
   * - port skew on ``clk`` at SS, TT, FF (at most 45 ps)
     - 10.3, 7.9, 7.9 ps
     - 25.4, 18.1, 16.3 ps
   * - worst slew at SS (limit 320 ps)
     - 315.8 ps
     - 269.1 ps (at least 20 ps under the limit: met)
   * - static IR drop, VDD and VSS (lane 1.0%, tile 1.5%)
     - 0.62%, 0.60%
     - 1.49%, 1.25%
   * - power on the workload at TT
     - 76.7 mW
     - 395.5 mW
   * - hold cells (``hold*``; in the top at most 6,700)
     - 564
     - 5,480
   * - SLVT share (the target check, at most 25%)
     - 2,330 of 30,775, 7.6%
     - 575 of 58,973, 1.0%
   * - spare cells, reach
     - 351 in 27 islands, 1.18% of 29,860, 25.0 um
     - 793 in 61 islands, 1.50% of 52,700, 22.7 um
   * - flat timing, functional setup at SS and hold at FF
     - 
     - +14.3 ps, +10.2 ps (shift +153.6 ps, +10.4 ps)
   * - workload and node step
     - 
     - 290 cycles, 11 cycles

Cells by kind and flavour
-------------------------

Placed cells of the final DEFs, fill, taps and decaps left out, counted by master name (``awk`` over the
DEF's components: ``SDF``, ``DFF`` and ``ICG`` as flops and gates, ``HB`` as delay cells, ``BUF``,
``INV``, ``TIE``, the rest as logic).

.. list-table::
   :header-rows: 1

   * - level, grade
     - flops and gates
     - logic
     - buffers
     - inverters
     - delay cells
     - ties
     - RVT
     - LVT
     - SLVT
   * - lane, 1.0 GHz
     - 5,608
     - 13,769
     - 3,681
     - 5,851
     - 1,395
     - 257
     - 20,742
     - 9,741
     - 78
   * - lane, 1.1 GHz
     - 5,608
     - 13,962
     - 3,919
     - 6,110
     - 919
     - 257
     - 20,478
     - 7,967
     - 2,330
   * - top, 1.0 GHz
     - 11,042
     - 11,136
     - 19,270
     - 6,093
     - 4,026
     - 823
     - 40,221
     - 12,064
     - 105
   * - top, 1.1 GHz
     - 12,489
     - 12,283
     - 20,602
     - 7,430
     - 5,349
     - 820
     - 39,318
     - 19,080
     - 575

Hand-off
--------

``make handoff`` and ``make handoff GRADE=11`` built both revisions' packages of each grade from this
build, the latter at commit dad06f6, which gives each grade's package its own constraints and teaches the
constraint writer the grade's scan-stage exceptions. Both ended with::

    HANDOFF CHECK PASS: both levels timed from their packages alone in both modes at SS and FF

The grade's tile package reads setup +14.26 ps at SS and hold +13.22 ps at FF in functional mode, within
0.4 ps of sign-off.

``make`` ended with exit status 2 (``make signoff-grade GRADE=11 failed: btl_tile checks btl_tile_eco``),
the three steps that the lack of memory stopped; each passed when run again as described above.
``runs/signoff.csv`` holds the rows that ``--record`` wrote in this build, those of ``btl_tile_g11`` and
``btl_tile_g11_eco`` from their second runs.

Release 1.4
===========

Release 1.4 is the RTL of commit 8cf27ca, with the three port faults mended (run record "Three faults at
the tile's ports"), laid out at both grades in both revisions by the flow of commit 6cc0dab. It was built in
one build folder on 8 threads on 2026-12-23, stage by stage with the make targets of ``make
signoff-grade``. The flow changes of commits 96c4f21, 0e6e58f, 89b2320, 033a207 and 6cc0dab were made during that build,
and every stage that they touch was run again after them: make's content stamps redid the lanes from
placement and the tiles from their route stages or their timing ECO stage. The 1.1 GHz tile was signed off
before commits 033a207 and 6cc0dab, whose flow gives the same DEF for it (sha256 ``aa50ceeb...``). The sign-off runs, each with ``--record``, and the project's checks
ran in the order of ``make signoff-grade``, 1.1 GHz first, as separate commands, one whole sign-off at a
time, while the other grade's levels were built. It is not one uninterrupted ``make signoff`` from a clean
checkout.

Verdicts
--------

::

    SIGNOFF PASS btl_lane: 28 passed
    SIGNOFF PASS btl_tile: 29 passed
    SIGNOFF PASS btl_lane_eco: 29 passed
    SIGNOFF PASS btl_tile_eco: 30 passed
    SIGNOFF PASS btl_lane_g11: 28 passed
    SIGNOFF PASS btl_tile_g11: 29 passed
    SIGNOFF PASS btl_lane_g11_eco: 29 passed
    SIGNOFF PASS btl_tile_g11_eco: 30 passed

The first whole sign-off of ``btl_tile`` failed its ``clocks`` check alone (56 register clock pins over
60 ps of slew at TT), which the timing ECO stage's clock step mended (run record "Three faults at the
tile's ports", section "The 1.0 GHz tile"); the verdict above is that of the run on the mended tile. The
project's checks (``make checks`` and ``make eco-checks``) passed at both grades: scan shift, scan stages,
four-state, flat timing (functional setup at SS and hold at FF +11.3 ps and +10.1 ps at 1.0 GHz, +5.6 ps
and +5.8 ps at 1.1 GHz), the target check, the spare cell checks and the metal-only check with its
self-test. The figures are in the README's table and in ``runs/signoff.csv``.

Release 1.5
===========

Release 1.5 is the RTL of commit 11a7c7e, whose tracker keeps its present marks in a table of their own
(run record "A node read again after its tracker entry was claimed"), with the bench of commit 1ace826. It
was built in the build folder of release 1.4 on 8 threads on 2026-12-24, by the make targets of ``make
signoff-grade``. The lanes' sources did not change, so make's content stamps kept the lanes and ECO lanes
of release 1.4, and the tiles of both grades and their ECO tiles were built again from synthesis. The
1.1 GHz tile failed sign-off's static drop check, and was built again from its clock tree stage with the
flow of commit 26e1a06, which places the regfiles' clock buffers on a VDD strap at that grade. The sign-off
runs, each with ``--record``, ran one whole sign-off at a time as separate commands, with the project's
checks beside them. It is not one uninterrupted ``make signoff`` from a clean checkout.

Verdicts
--------

::

    SIGNOFF PASS btl_lane: 28 passed
    SIGNOFF PASS btl_tile: 29 passed
    SIGNOFF PASS btl_lane_eco: 29 passed
    SIGNOFF PASS btl_tile_eco: 30 passed
    SIGNOFF PASS btl_lane_g11: 28 passed
    SIGNOFF PASS btl_tile_g11: 29 passed
    SIGNOFF PASS btl_lane_g11_eco: 29 passed
    SIGNOFF PASS btl_tile_g11_eco: 30 passed

The runs went in this order, with the bench named: ``btl_lane``, ``btl_tile`` and ``btl_lane_eco`` of
1.0 GHz (commit 11a7c7e); ``btl_tile_eco``, stopped when the bench changed; then, all on the bench of commit
1ace826, ``btl_lane_g11``, the first ``btl_tile_g11``, ``btl_lane_g11_eco`` (whose patched bench copy was
still that of commit 11a7c7e), ``btl_tile_eco``, ``btl_lane`` again, ``btl_tile_g11`` on the new layout,
``btl_tile_g11_eco`` and ``btl_lane_g11_eco`` again. A second ``btl_tile_eco`` that a script started beside
the first ``btl_lane_g11_eco`` was stopped after four minutes. The verdicts above are the last run of each
level, so ``btl_tile`` and ``btl_lane_eco`` of 1.0 GHz ran the bench before its rule check at the AXI port.
With the final bench, their lock, design, bench, coverage, mutant and gate-level checks passed in runs of
those checks alone. The first ``btl_tile_g11`` failed its ``ir`` check alone (run record "A node read
again after its tracker entry was claimed", section "Static drop of the 1.1 GHz tile").

The project's checks (``make checks`` and ``make eco-checks``) passed at both grades: scan shift, scan
stages, four-state, flat timing (functional setup at SS and hold at FF +28.9 ps and +10.1 ps at 1.0 GHz,
+16.9 ps and +5.8 ps at 1.1 GHz), the target check, the spare cell checks and the metal-only check with its
self-test. ``make handoff`` built and timed both revisions' packages at both grades (integration notes,
"Package timing"). The figures are in the README's table and in ``runs/signoff.csv``.

Release 1.5 with the intake buffer phase
----------------------------------------

The bench of commits d7af317 and 2992df0 adds the intake buffer phase to the ``backpressure`` run (run
record "The intake buffer, written by no run of the bench"). The RTL and the flow are release 1.5's. A clean
clone of commit 7ef12ec, with an empty build folder, built both grades side by side on 8 threads on
2026-12-25 by the make targets of ``make signoff-grade``, from synthesis to GDS with the ECO revisions.
The 1.0 GHz tile's DEF equals release 1.5's (SHA-256 641d314d...), and every sign-off figure of the lanes
and tiles equals release 1.5's. The clone then took the bench commits, which change no input of a layout
stage, and each level was signed off at commit 2992df0::

    SIGNOFF PASS btl_lane: 28 passed
    SIGNOFF PASS btl_tile: 29 passed
    SIGNOFF PASS btl_lane_eco: 29 passed
    SIGNOFF PASS btl_tile_eco: 30 passed
    SIGNOFF PASS btl_lane_g11: 28 passed
    SIGNOFF PASS btl_tile_g11: 29 passed
    SIGNOFF PASS btl_lane_g11_eco: 29 passed
    SIGNOFF PASS btl_tile_g11_eco: 30 passed

The 1.0 GHz lane's run was started by ``make signoff``, which was stopped during the tile's run that
followed. The other runs went one at a time in the order of ``make signoff-grade``, the 1.1 GHz grade
first, with the project's checks beside them. ``make checks`` and ``make eco-checks`` passed at both
grades. The mutant draws
caught 26 of 30 and 18 of 20 at the lanes and 27 of 30 and 19 of 20 at the tiles, the same survivors as
before. The tiles' coverage is 99.61% of lines and 98.76% of branches at 1.0 GHz, 99.63% and 98.83% at
1.1 GHz.
