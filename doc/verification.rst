Verification plan
=================

The tile is checked against a Python reference model written from "Interface
of the B+tree lookup tile". A self-checking testbench drives ``btl_tile``
only through its ports and compares each result word with the model. It is
written from the specification by an engineer other than the RTL's author.
The protocol of misses, fetches and fills is model-checked in Murphi. For
sign-off the installed ``signoff`` command runs on each level, and the
project's own scripts cover what that command does not measure.

Reference model
---------------

``model/btl_model.py`` builds tree images in the node format, applies the
lookup semantics (carry-in rule, point and range queries, and the
lower-bound bit of the ECO revision behind a flag), and forms result words.
It writes the memory images and query lists with their expected results into
``tests/cases/``, each file headed by the command that made it. Its own unit
tests run with ``python3 -m unittest`` from the top of the repository and
include the leaf compare of finding DR-1 in "Design review". They also
build the worked example of "Interface of the B+tree lookup tile", section
"Repeated keys", read its results table from the document and check every row
in both revisions, and check on a larger tree with repeated keys that
lower-bound descent reaches the first copy of every stored key, or the leaf
before it when that copy opens a leaf.

Testbench
---------

``btl_tile_tb`` holds the tile as ``dut`` with a query driver, a result
monitor with a scoreboard, a register port driver on ``cfg_clk``, an AXI
memory model and a watchdog. The scoreboard checks that every query comes back
exactly once with the expected word. A tag names one query at a time, except
in the backpressure run, where several queries share each tag because the
intake buffer is only reached with more than 256 queries in the tile. A result
of a shared tag must then match the word of one of the tag's queries in
flight, and the queries sharing a tag are chosen so that their words differ.
The memory model answers with random latency and out-of-order IDs, interleaves
the beats of different IDs, injects SLVERR and DECERR on chosen beats, and
checks each AR (length, size, burst and address). It also fails a read of a
node whose last fetch ended without error when no other fetch into the node's
bank has sent its first beat since, so every run checks the rule on present
copies in "Interface of the B+tree lookup tile", section "Misses". Random
mixes take their expected results from a small SystemVerilog reference
function that follows the same rules as the Python model. A run ends with
``BENCH PASS`` as its last line, or reports the failure and stops.

.. list-table:: runs
   :header-rows: 1

   * - run
     - what it covers
   * - ``+test=workload``
     - 256 point lookups on a cache-resident two-level tree with
       ``result_ready`` held at 1. Prints ``FIGURE batch_cycles N`` and gives
       the activity for the power run.
   * - ``+test=step``
     - one query on a one-level and on a two-level tree. Prints
       ``FIGURE step_cycles N``, the difference of the two latencies.
   * - ``+test=range``
     - range queries, a high key equal to a stored key, the range-continues
       bit, and the lower-bound bit ignored
   * - ``+test=miss``
     - misses above the pinned range with duplicates, a miss 1 to 7 cycles
       before a fill's last beat, fills next to steps in every neighbouring
       cycle, a moved root with node 0 as an inner child, and misses on a
       leaf whose fetch has just ended, which must be served without a
       second read, with such leaves on every tracker entry in every bank
   * - ``+test=backpressure``
     - results held back by ``result_ready`` while queries keep arriving,
       and the intake buffer filled. With results held back, exactly 512
       queries must be taken (256 in progress and 256 in the intake buffer,
       "Interface of the B+tree lookup tile", section "Normal operation"),
       then 1,300 more go through the buffer under backpressure
   * - ``+test=reset_clk``
     - ``rst_n`` alone in mid-traffic, handshake outputs checked before any
       clock edge, a query in the first cycle after release, and a register
       request held through the reset
   * - ``+test=reset_cfg``
     - ``cfg_rst_n`` alone in mid-access, an access in the first ``cfg_clk``
       cycle after release, and queries undisturbed
   * - ``+test=config``
     - writes and preload while busy or during a preload (refused, REFUSED
       set, results still right), ``TREE_VALID`` cleared by accepted writes,
       and fetch-error results until the next preload
   * - ``+test=errors``
     - SLVERR on the third beat 17 times in one bank and then a miss there,
       an error on a duplicate fetch of a resident node, and an error during
       the root preload
   * - ``+test=interleave``
     - interleaved read beats of two fetches into one bank
   * - ``+test=hotleaf``
     - all 256 keys in one leaf (``FIGURE hotleaf_cycles N``), and a hot-leaf
       stream with misses mixed in, each missed query held to the latency
       bound
   * - ``+test=random``
     - random point and range queries, hits and misses, backpressure and
       memory latency, from a seed

The RTL's assertions are live in all runs.

ECO revision
------------

The ECO revision's testbench is the frozen one with a patch,
``eco/lower_bound_tb.patch``, which ``make eco-tb`` applies to a copy in
``build/eco/tb``, beside the patched RTL that ``make eco-rtl`` writes to
``build/eco/rtl``. Its runs are the twelve base runs, each with ``+eco``, which
makes the scoreboard and the lane monitors expect the ECO revision's words. A
query with bit 1 clear expects the same word in both revisions, so every base
run also shows that the ECO leaves such queries alone. The sign-off command
allows twelve runs, so on the ECO revision the step run goes on with
lower-bound descent after its own checks. That part also runs alone as
``+test=lower_bound`` on either revision.

.. list-table:: lower-bound part of the ECO step run
   :header-rows: 1

   * - phase
     - what it checks
   * - worked example
     - the tree of the worked example in "Interface of the B+tree lookup
       tile", section "Repeated keys", with 98 point and range queries on
       every stored key and its neighbours, bit 1 set and clear
   * - repeated keys
     - a three-level tree of 48 leaves in which one key runs over three
       leaves and is a separator of the root and of an inner node, one key
       fills a whole leaf so that a node holds two equal separators, and
       short runs lie at random. 256 point and range queries on every
       separator and repeated key, with bit 1 set and clear, are all taken
       while ``result_ready`` is 0, so the contexts hold every kind at once.
       Leaves above node 22 are fetched on demand. At least 60 of the queries
       must have different words in the two revisions.
   * - separators
     - after a new preload, every separator of every inner node as a point
       query with bit 1 set and clear and as a range query, then 400 random
       queries with misses, and SLVERR or DECERR on one beat of one fetch in
       ten
   * - goals
     - the node step with bit 1 set (``FIGURE lower_bound_step_cycles``, at
       most 11) and a batch of 256 lower-bound queries on the resident
       two-level tree, half of them on separators
       (``FIGURE lower_bound_batch_cycles``, at most 300)

``make eco-bench-cross`` runs the ECO bench at the tile level on both RTL
copies in the simulator. Every run must pass on the patched RTL. On the base
RTL every run that sets bit 1 must fail, and workload and hotleaf, which never
set it, must pass. This shows that the ECO runs tell the two revisions apart.

The sign-off command draws mutants over every module of a design, so the ECO
lane's own configuration puts few of them in the comparator array. For the
array alone, ``eco/compare_mutants.toml`` names a design whose top is
``btl_compare_array`` at the ECO revision, tested through the lane's ECO
bench, so that every mutant of its draw lies in the changed module. The
results are in "ECO revision: bench and mutants".

CI builds the patched copies afresh and runs the ECO bench at both levels
after the base checks, which adds about three minutes (194 s for both levels
on four cores, measured at commit bd26ddc).

Assertions
----------

.. list-table::
   :header-rows: 1

   * - rule
     - where
   * - no SRAM macro reads and writes in the same cycle
     - ``btl_bank`` and the SRAM wrapper
   * - no two valid tags of a bank are equal
     - ``btl_bank``
   * - no regfile reads and writes one address in one cycle where the read
       is used
     - regfile wrappers
   * - two replies never reach one lane in one cycle
     - ``btl_reply_xbar``
   * - every step gets exactly one reply
     - lane, per context

Protocol models
---------------

Two Murphi models cover the miss, fetch, fill and wake protocol. In the
message model a message that a state does not expect is an error, and the
model covers interleaved beats, errors and duplicate fetches. The pipeline
model follows the tracker and bank cycle by cycle, including the delay between
a tag check and the tracker's lookup, and shows that a late miss is handled as
a duplicate. Both check ownership, data, order and deadlock at two lanes, two
entries and two fill slots. ``make model`` builds and runs them outside CI,
and ``make model-faults`` shows each one failing on a broken rule.

Sign-off
--------

``signoff`` runs with ``signoff/btl_lane.toml`` and ``signoff/btl_tile.toml``,
and with ``signoff/btl_lane_eco.toml`` and ``signoff/btl_tile_eco.toml`` for
the ECO revision. It checks the testbench on the RTL and on the synthesized
and final netlists, coverage and mutants, equivalence, clock-domain
crossings, timing in both modes at the slow and fast corners with extracted
parasitics, the electrical limits, placement, routing, the power grid and
static IR drop, and DRC and LVS. The goals ``bench_batch_cycles`` and
``bench_step_cycles`` come from the two figures that the testbench prints.

The project's own scripts check the rest:

- a shift simulation that passes a pattern through every scan chain of the
  routed netlist,
- a short four-state simulation of the netlist in which no control output is
  unknown after reset,
- flat timing across the hierarchy at SS and FF, with each lane's netlist and
  parasitics under the top, including the skew between the top's flops and
  the lanes' flops,
- the targets that the command does not measure on the routed design: the
  SLVT share, channel width and ``hotleaf_cycles`` against the workload goal,
- the floorplan and scan targets on the placed design (utilization,
  keep-outs, pin sides, macro orientation, chains and their ends, routing
  layers).

Where checks run
----------------

.. list-table::
   :header-rows: 1

   * - check
     - CI
     - ``make signoff``
   * - ``signoff`` lock, design and bench, then mutants and coverage
     - yes
     - yes
   * - the model's unit tests
     - yes
     - no
   * - ``signoff`` lock, design and bench of the ECO revision at both levels
     - yes
     - not yet
   * - lane flow through global placement, failing on an unconstrained
       endpoint, a constraint that matches nothing, an illegal macro or an
       unconnected supply
     - yes
     - yes
   * - equivalence of that netlist with the RTL
     - yes
     - yes
   * - early sign-off of every level
     - yes
     - yes
   * - floorplan and scan target script
     - yes
     - yes
   * - full rebuild to GDS of both levels and the ECO, full ``signoff``
     - no
     - yes
   * - scan shift, four-state and flat timing scripts
     - no
     - yes
   * - Murphi models (``make model``)
     - no
     - no

The ``make signoff`` target is not written yet. The whole sign-off runs so far
were started by hand, and their records are "Lane sign-off: first whole run"
and "Tile sign-off: first whole run". Mutants are in CI now, since the
testbench passes, and coverage joins CI at RTL freeze. A check that cannot run fails. Each miss stands in
``signoff/pending`` with its figure until it is fixed, and each run that
decided something has its record under ``runs/``.
