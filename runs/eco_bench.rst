ECO revision: bench and mutants
===============================

The ECO revision's bench is the frozen bench with ``eco/lower_bound_tb.patch`` applied to a copy
(``make eco-tb``), run on the patched RTL (``make eco-rtl``). All its runs carry ``+eco``, and on this
revision the step run goes on with lower-bound descent on the trees with repeated keys of
``tests/cases/repeated*`` (see "Verification plan", section "ECO revision"). The runs of both RTL copies
were made at commit ddbde18, the mutant runs at commit 08cf089 and the bench runs at commit c58cab9, and
all three hold the same bench and RTL. The RTL patch is that of commit dd680b3.

Bench
-----

``signoff run signoff/btl_lane_eco.toml --only lock,design,bench -j 2 --out build/signoff/lane_eco_bench``
and the tile's likewise (``build/signoff/tile_eco_bench``). The lane's lines::

    PASS  bench        15 of 15 items passed, 126 s
    figures: bench_batch_cycles=288 bench_step_cycles=11 bench_lower_bound_step_cycles=11 bench_lower_bound_batch_cycles=288 bench_hotleaf_cycles=286

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - lane
     - tile
   * - runs passed
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - ``batch_cycles``
     - 300
     - 288
     - 288
   * - ``step_cycles``
     - 11
     - 11
     - 11
   * - ``lower_bound_batch_cycles`` (every query with bit 1 set)
     - 300
     - 288
     - 288
   * - ``lower_bound_step_cycles``
     - 11
     - 11
     - 11
   * - ``hotleaf_cycles``
     - 300
     - 286
     - 286
   * - simulation time of the twelve runs
     - 40 s
     - 4.9 s
     - 5.4 s

The step run's lower-bound part at the lane level, where the four lane monitors also check every bank
reply by the ECO's rule::

    INFO case repeated_example: 98 queries
    INFO case repeated: 256 queries
    INFO lower bound: 75 case queries whose revisions differ
    INFO lower bound: 5 fetch errors excused by injected read errors
    INFO test=step cycles 4791 queries 1183 results 1183 ARs 249 beats 747 error beats 3

Both revisions' RTL under the ECO bench
---------------------------------------

``make eco-bench-cross`` runs the twelve ECO runs at the tile level in the simulator, on the patched RTL
and on the base RTL. The base RTL is the patched one with the lower-bound flop's term stuck at 0 in the
inner-node carry-in. A second copy of the patched RTL with that term stuck at 1 (every inner node compares
with greater-or-equal) was run the same way by hand. Failures are the bench's ``BENCH FAIL`` lines
(100 stops a run).

.. list-table::
   :header-rows: 1

   * - run
     - patched RTL
     - base RTL (term stuck at 0)
     - term stuck at 1
   * - workload
     - pass
     - pass
     - fail (12)
   * - step
     - pass
     - fail (100)
     - fail (100)
   * - range
     - pass
     - fail (26)
     - fail (100)
   * - miss
     - pass
     - fail (3)
     - fail (100)
   * - backpressure
     - pass
     - fail (18)
     - fail (47)
   * - reset_clk
     - pass
     - fail (2)
     - fail (10)
   * - reset_cfg
     - pass
     - fail (4)
     - fail (9)
   * - config
     - pass
     - fail (7)
     - fail (14)
   * - errors
     - pass
     - fail (3)
     - fail (56)
   * - interleave
     - pass
     - fail (5)
     - fail (13)
   * - hotleaf
     - pass
     - pass
     - fail (100)
   * - random, seed 1
     - pass
     - fail (39)
     - fail (100)

Workload and hotleaf never set bit 1, so the base RTL passes them, as the target requires. Every other run
sets bit 1 on keys equal to a separator and fails on the base RTL, which is the ECO's own function lost.
The lower-bound part alone (``+test=lower_bound``, at commit 794c90e) passes on the base RTL without
``+eco``, so the case files' base words hold there too, and fails on it with ``+eco``.

Mutants
-------

The sign-off command draws its mutants over every module of a design, so the ECO lane's configuration put
only one of its 50 in the comparator array. ``signoff run signoff/btl_lane_eco.toml --only
lock,design,bench,mutants -j 3 --out build/signoff/lane_eco_mutants`` gave::

    PASS  mutants      2 of 2 items passed, 477 s
    all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
    control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Its one mutant in the array (bit 3 of a constant in ``k < 32'(node_count)``) and one in the array's key
clock gate were caught. The five survivors lie in modules that the ECO leaves alone: ``fill_entry_q[3]``
inverted in ``btl_lane``, ``credit_left[2]`` stuck at 0 in ``btl_picker``, a constant bit of the bank's
hold count, and two in ``btl_context_store`` (``dispatch_valid`` stuck at 1 for the lower-bound field,
``free_context == c`` stuck at 1). The same draw on the base lane (``signoff run signoff/btl_lane.toml
--only mutants -j 4 --out build/signoff/lane_base_mutants``) also caught 27 of 30 and 18 of 20, with the
same four survivors in the picker, the bank and the context store. It differs from the ECO's draw in three
mutants only: the array's own mutant, which sits on a changed line (caught in both), ``fill_entry_q[3]``,
which was proved equivalent on the base and stayed undecided on the ECO, and ``fill_valid`` stuck at 1 in
the bank's flush, a survivor on the base that was set aside on the ECO.

To draw every mutant from the changed module, ``eco/compare_mutants.toml`` takes
``designs/btl_compare_array_eco.json``, whose top is ``btl_compare_array`` alone (clock gate and find-first
kept as written), tested through the lane's ECO bench as ``btl_tile_tb.dut.u_lane<n>.u_bank.u_compare_array``.
``signoff run eco/compare_mutants.toml --only design,bench,mutants -j 4 --out build/signoff/compare_mutants``
and two more draws with ``--seed 2`` and ``--seed 3``:

.. list-table::
   :header-rows: 1

   * - draw
     - all
     - control
   * - default
     - 30 of 30 (1 more proved equivalent)
     - 20 of 20
   * - seed 2
     - 30 of 30
     - 20 of 20
   * - seed 3
     - 30 of 30
     - 20 of 20

The changed expressions were drawn several times: ``low_carry_in & low_equal[i]`` stuck at 0 and at 1,
``low_carry_in`` inverted, ``node_leaf`` stuck at 1 in ``node_leaf | lower_bound_q``, and ``low_greater``
and ``low_equal`` bits inside the new carry term. Every one was caught, most by the workload run. No draw
hit ``lower_bound_q`` itself, which is why the two stuck copies above were run by hand. One mutant
(``node_count[1]`` stuck at 0 in one of the ``k < 32'(node_count)`` compares) was replaced after the
command proved that it changes no output. We did not work out why. No survivor was left, so no test was
added.

Coverage
--------

``signoff run signoff/btl_lane_eco.toml --only coverage -j 4 --out build/signoff/lane_eco_coverage`` and the
tile's likewise (``build/signoff/tile_eco_coverage``), at commit b35116f:

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
   * - lane
     - 99.6% (465 of 467)
     - 98.1% (155 of 158)
   * - tile
     - 99.6% (940 of 944)
     - 98.6% (362 of 367)

Every line and branch of ``btl_compare_array`` is reached. The points left out lie in the context store
and the register port, which the ECO does not change.

Not checked
-----------

- The ECO bench was not run on netlists, which comes with the ECO's whole sign-off run.
- The survivors of the whole lane's draw were not given better tests here. They are the base revision's
  survivors, in modules that the ECO does not touch.
