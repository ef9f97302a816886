Lower-bound ECO in metal only
=============================

Wafers of the base revision are held before M1, so from release 1.2 the lower-bound ECO may change only
metal and via layers. The base lane now carries islands of spare cells (``spare_<island>_<kind>``, every
input tied to the island's TIELO), and the ECO stage (``make lane-eco``, ``flow/eco/lane.tcl``) builds
the same logical patch as before from those spares. No instance is added, removed, moved, resized or
changed in flavour, fill included. The cell-adding stage of release 1.1 is in the history only (run
record "Lower-bound ECO").

The stage
---------

The stage finds the carry-in chain from the leaf and lower-bound registers as before, and picks the
patch by the polarity at the chain's last single cell. On this base it is an OR of the true flag and
the inverted ``lower_bound_q`` QN ahead of ``rebuffer7743``. It then takes spares:

* the gate (OR2 or AND2) from the free spare of that kind nearest the chain's last cell,
* the driver (INV for the OR, BUF for the AND) from the free spare nearest the register,
* one BUF repeater for every 130 um of Manhattan distance past the first, each the free buffer that
  keeps the longer of its two wires shortest.

A spare is free while all its inputs hang on a TIELO and its output drives nothing. Each island holds
one cell of each kind (INVx4, BUFx4, OR2x2, AND2x2 and so on), so the stronger drive is chosen by kind
and by island rather than by size. The chosen spares lose their ties, the patch nets are connected, and
the touched nets (the two source nets, the new nets and the three islands' tie nets) lose their wires
and are routed again incrementally. Markers left by the router are repaired as in the base stages.

The stage then compares every instance with the start, fill included, and stops if any was added,
removed, moved or changed in master. On extracted wires it times the paths through the gate's two
inputs at SS, TT and FF and the slew on every touched net. A path under 8 ps of setup or 6 ps of hold,
or a patched net over 300 ps of slew (20 ps under the limit, since sign-off reads long wires a little
slower), stops the stage. Such a miss has to be mended in metal, by another island or another repeater,
because a flavour swap would change the threshold-voltage implants. The spares used are written to
``build/lane_eco/spares_used.txt`` for the spare check.

We developed the stage on a copy of the release 1.1 lane with nine stand-in islands made in a scratch
session, and then ran it on the lane flow's routed lanes with spares (27 islands, 351 spare cells). The
figures below come from the second of them, whose route stage adds hold cells after the trim. On the
first the stage chose the same spares, and every figure below was within 2 ps of these.

Spares used
-----------

.. list-table::
   :header-rows: 1

   * - spare
     - role
     - placed at (um)
     - distance
   * - ``spare_i05_or2`` (OR2x2 LVT)
     - patch gate, ``net4358`` and the lower bound in, ``eco_carry_n`` out to ``rebuffer7743/A``
     - (59.130, 98.010)
     - 4.3 um from ``rebuffer7743``
   * - ``spare_i14_inv`` (INVx4 LVT)
     - driver, ``_05522_`` (QN) in, ``eco_lower_bound_n`` out
     - (165.672, 20.250)
     - 3.6 um from ``lower_bound_q``
   * - ``spare_i20_buf`` (BUFx4 LVT)
     - repeater, ``eco_lower_bound_1`` out to the OR
     - (137.160, 79.920)
     - 88.2 um from the driver, 96.1 um to the OR

The driver and the gate lie 184.3 um apart, so one repeater was needed. A first version took the buffer
nearest the midpoint, which stood 41.4 um off it and left 281.6 ps of slew at the OR's input at SS. With
the balanced choice the same input sees 157.5 ps.

Routing
-------

Eight nets lost their wires. The router's one call left 61 markers after its first pass and none at its
end, in 5.6 s, so the marker repair was not needed. It moved neighbours' wires on
the way (155 nets rerouted by sign-off's count, no clock net among them). No antenna violation was found.

Timing
------

The stage's own timing, on its extraction with all three corners loaded:

.. list-table::
   :header-rows: 1

   * - stage timing (ps)
     - base lane
     - ECO lane
   * - worst setup at SS, TT, FF
     - 8.5, 57.1, 84.5
     - 8.5, 57.1, 84.5
   * - worst hold at SS, TT, FF
     - 13.7, 14.7, 9.0
     - 13.7, 14.7, 9.0
   * - carry-in paths (through the OR's A), setup at SS and FF
     - 138.9, 416.4
     - 111.3, 401.7
   * - carry-in paths, hold at SS and FF
     - 458.7, 325.1
     - 483.0, 337.0
   * - lower-bound paths (through the OR's B), setup at SS and FF
     -
     - 118.6, 513.2
   * - lower-bound paths, hold at SS and FF
     -
     - 484.8, 264.3
   * - worst slew on a patched net at SS
     -
     - 157.8 (``eco_lower_bound_1``)

The OR costs the carry-in 27.6 ps at SS. On the worst paths at SS the lower bound leaves its register at
503 ps and reaches the OR's output at 732 ps, most of it in the two long wires, while the leaf flag
reaches it at 740 ps.

Sign-off's frozen, equivalence and timing checks ran on the ECO lane (``signoff run
signoff/btl_lane_eco.toml --only frozen,equiv,goals,placement,timing --out build/signoff/eco_try``), and
slack and electrical on the base lane for comparison (``build/signoff/base_try``):

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - base lane
     - ECO lane
   * - setup at SS (func)
     - +21.8 ps
     - +19.2 ps
   * - hold at SS, FF (func)
     - +17.0 ps, +8.9 ps
     - +14.5 ps, +8.9 ps
   * - cells added, moved, removed, resized
     -
     - 0, 0, 0, 0 (goal ``eco_cells_changed`` 0, at most 200)
   * - nets rerouted
     -
     - 155

Equiv, frozen (7 of 7, ``base_layers`` among them), placement, parasitics, electrical, slack, corners,
exceptions, clocks, constrained, sdc and goals passed. Goals needs the placement check, which measures the
die area that its other goal reads.

The worst setup and hold at SS are on input ports (``fill_in_data[60]``, ``fill_in_node[12]``) in both
lanes. The port budgets count from the register whose clock arrives nearest the mean. The rerouted
neighbours add about 0.04 fF to the load of the clock trunk's first stages, the mean moves a little, and
the reference becomes ``bank_reply_data[13]`` in place of ``u_bank.select_node[22]``. At SS its late clock
arrival is 2.7 ps later (365.9 against 363.2 ps) and its early arrival 2.6 ps earlier (309.4 against
312.0 ps), so every input path reads about 2.6 ps less setup and less hold. The data paths are unchanged
to the tenth of a picosecond.

Equivalence: ``make eco-synth`` proved the patched RTL's synthesis equal to the patched RTL, and
sign-off's equiv check proved the ECO lane's final netlist equal to that synthesis (6 of 6 items).

With the variables of ``make eco-checks``, the target check held the ECO lane to the base (9 macros in
place, 46,898 VDD and 46,384 VSS wires and vias as in the base) and the ECO tile's DEF to the base tile's
(1,839,915 lines, equal). It read the bench figures of the release 1.1 ECO tile's sign-off run, since the
RTL and bench are those of that run. Scan shift passed on the ECO lane's netlist (four chains).

Metal-only check
----------------

``scripts/check_metal_only.py`` compares the ECO revision's GDS with the base's on every layer below M1
(document "Sign-off scripts", section "Metal-only check"). Both levels pass. The base tile's GDS is the tile flow's
layout on the new lane's views, and the ECO tile's is the same DEF with the ECO lane's GDS merged in.

.. list-table::
   :header-rows: 1

   * - layer
     - name
     - lane shapes (base = ECO)
     - lane XOR
     - tile shapes (base = ECO)
     - tile XOR
   * - 1/0
     - well
     - 108,007
     - empty
     - 618,317
     - empty
   * - 1/251
     - well pin
     - 104,676 texts
     - equal
     - 595,185 texts
     - equal
   * - 2/0
     - fin
     - 1,080,150
     - empty
     - 6,183,660
     - empty
   * - 3/251
     - P_SUB pin
     - 104,676 texts
     - equal
     - 595,185 texts
     - equal
   * - 7/0
     - Gate
     - 1,288,054
     - empty
     - 7,346,909
     - empty
   * - 10/0
     - GCut
     - 420,917
     - empty
     - 2,407,365
     - empty
   * - 11/0
     - Active
     - 229,593
     - empty
     - 1,324,214 and 102 texts
     - empty
   * - 12/0, 13/0
     - Nselect, Pselect
     - 108,015 each
     - empty
     - 618,366 each
     - empty
   * - 16/0
     - LIG
     - 524,313
     - empty
     - 2,989,568
     - empty
   * - 17/0
     - LISD
     - 1,406,102
     - empty
     - 8,085,645
     - empty
   * - 18/0
     - V0
     - 3,462,336
     - empty
     - 19,794,069
     - empty
   * - 88/0
     - SDT
     - 1,429,962
     - empty
     - 8,226,028
     - empty
   * - 97/0, 98/0
     - SLVT, LVT
     - 166, 25,022
     - empty
     - 5,235, 135,239
     - empty
   * - 100/0
     - BOUNDARY
     - 108,007
     - empty
     - 618,317
     - empty
   * - 31/0, 32/0, 235/0
     - placement blockages, regions, die area (from the DEF)
     - 9, 18, 1
     - empty
     - 38, 72, 5
     - empty

M1 to M5 with V1 to V4 (lane) and M1 to M9 with V1 to V8 (tile) are listed by the check and not
compared. The lane took 18 s and the tile 51 s.

The self-test (``make metal-only-self-test``) first passed the ECO lane as built, then failed both of its
faulty copies. With ``load_slew4825`` (BUFx3) one site east::

    MISS Gate.drawing (7/0): XOR not empty, 2 polygons differ within (85.769,94.7645;86.113,95.035)
    MISS Active.drawing (11/0): XOR not empty, 4 polygons differ within (85.798,94.797;86.084,95.013)
    MISS BOUNDARY.drawing (100/0): XOR not empty, 1 polygons differ within (85.752,94.77;85.806,95.04)
    METAL-ONLY FAIL lane (moved_cell): 14 misses

and with one diffusion box of the same instance 0.054 um wider::

    MISS Active.drawing (11/0): XOR not empty, 1 polygons differ within (86.03,94.932;86.084,95.013)
    METAL-ONLY FAIL lane (changed_diffusion): 1 misses

The first listing is cut to three of its 14 misses, which cover every layer of the cell but the
threshold-voltage ones (the cell is RVT). The tile check also failed once for real: a base tile GDS
merged from the tile's release 1.1 DEF against an ECO tile merged from the rebuilt DEF differed on 11
layers, before the base GDS was merged again from the same DEF.

On the cell-adding ECO of release 1.1 the check fails on ten layers at each level (GCut, Active, LIG,
LISD, V0, SDT, SLVT, LVT and the two pin text layers), from the three added cells and the fill that was
placed again.

Spare check
-----------

The lane's spare check fails on any spare input off its tie, which the ECO lane has by design. It now
takes the spares that the ECO rewired (``--used``, from the stage's list). Those must have left their tie,
and every other spare must still be on it. ``make eco-checks`` passes the list and writes the report to
``build/lane_eco/spares.txt``. On the ECO lane the check passes with the list, reports the four rewired
inputs without it, and fails when a tied spare (``spare_i00_nand2``) is added to the list.

Release run
-----------

The release 1.2 run (``make signoff`` of commit 82691ea, run record "Release 1.0", section "Release 1.2")
made the ECO on the release lane, the same layout as above, with the same spares (``spare_i05_or2``,
``spare_i14_inv``, ``spare_i20_buf``) and the same figures: sign-off setup at SS +19.2 ps and hold at FF
+8.9 ps, ``eco_cells_changed`` 0, and the frozen group's seven items, ``base_layers`` and ``placement``
among them, at 0 changes. The ECO tile signed off with setup at SS +16.4 ps and hold at FF +16.4 ps, the
base tile's figures. ``make eco-checks`` in the same run::

    METAL-ONLY PASS lane: every layer below M1 equals the base
    METAL-ONLY PASS tile: every layer below M1 equals the base
    METAL-ONLY PASS lane (as built): every layer below M1 equals the base
    METAL-ONLY FAIL lane (moved_cell): 14 misses
    METAL-ONLY FAIL lane (changed_diffusion): 1 misses
    METAL-ONLY SELF-TEST PASS lane: both planted faults fail the check

Open
----

* Only the OR branch of the stage ran on a real lane. The AND branch (inverted flag at the chain's last
  cell, AND2 and BUF spares) ran once on the stand-in lane with the polarity forced, which makes the logic
  wrong and only shows that the choice, rewiring and routing work there: 3 spares, no cell changed, router
  clean, patched nets under 212 ps of slew.
* The worst setup at SS falls by 2.6 ps at sign-off through the port reference register, as described
  above. At +19.2 ps the ECO lane is 0.8 ps under the lane's aim of +20 ps, which the base meets by 1.8 ps.
  It stays above release 1.1's ECO lane (+9.6 ps) and the lane's figure of release 1.1 (+9.1 ps).
* The instance list of each lane (name, master, location, orientation) is held to the base by sign-off's
  frozen group (``base_layers``, ``placement``), which the project does not repeat. The project's own
  checks compare the GDS below M1 at both levels, and the ECO tile's DEF with the base tile's.
