Tile closure: port skew, flat timing and the scan input stages
==============================================================

Release 1.0 left two misses at the tile. Port skew on ``clk`` was 78.5 ps at SS against 50 ps, at the scan
port stages in the west strip, and flat timing missed setup at SS by 2.8 ps on the input port path from
``axi_rid[3]`` into the tracker. This record measures both against sign-off's own extraction, gives the
three changes that closed them, and lists what was tried and not kept.

Where the flow and sign-off part
--------------------------------

We timed the release tile in the layout tool on each SPEF and took the clock arrival at the stages as
sign-off does (midway between early and late, against the mean over the top's registers):

.. list-table:: scan port stages on ``clk`` against the registers' mean (ps)
   :header-rows: 1

   * - analysis
     - SS
     - TT
     - FF
   * - tree stage's estimate (capture clock into D)
     - -34
     -
     - +38
   * - route stage's extraction
     - -99 to -94
     -
     - -10 to -6
   * - sign-off's extraction
     - -78 to -72
     - -21 to -17
     - +5 to +9

Sign-off runs OpenROAD's extractor, and the route stage the layout tool's. With the same rules file they
give different SPEFs, and on the long clock spans over the lanes the layout tool's reads 20 to 29 ps less
(the clock reached ``u_lane0/clk`` at 305.1 ps on its SPEF and 326.2 ps on sign-off's, ``u_lane3/clk`` at
304.3 and 333.4 ps). The tree stage, which tunes the stages' branch, works on placement estimates, which
put the branch 41 ps (SS) and 31 ps (FF) later than sign-off does. The branch's delay is partly wire, so
the stages drift 84 ps against the mean between SS and FF at sign-off, and at -75 ps at SS the whole
drift fell on that corner.

Flat timing counts the port budgets from the register nearest the mean over every register, the lanes'
included. At SS the top's registers averaged 593.7 ps and the lanes' flops 626.6, 618.0, 602.1 and
632.0 ps (``u_lane0`` to ``u_lane3``), so the mean was 611.1 ps, 17.4 ps after the top's. The tree stage
had left the lane pins within 8 ps of their targets, but the estimate reads the top's tree 50 ps slower
than extraction and the nets into the lane pins 4 to 23 ps slower, so the lanes ended late.

Changes
-------

* The stages' branch aims 36 ps above the mean in the tree stage's estimate (``flow/tile/scan_clock.tcl``).
  With the 84 ps drift that centres the stages near -30 ps at SS and +30 ps at FF at sign-off.
* The lane pins aim 21 ps earlier than the lanes' mean insertion delay asks (``flow/tile/cts.tcl``), the
  average by which the estimate left them late.
* The scan input stages' hold. The tree stage's hold repair saw the stages' clock 50 ps late at FF and
  padded the ``scan_in`` paths to +52 to +65 ps of hold at FF, which cost them setup at SS once the branch
  moved later (sign-off: -9.7 ps at ``scan_in[16]``). The tree stage now leaves those 20 paths to the route
  stage, and the route stage, once detailed routing is done and the wires are extracted, takes hold
  buffers out of each of them from the stage backwards while its setup is under 20 ps and 20 ps of hold is
  left. The removed buffers' nets are routed again in the same stage.

Runs
----

Each run is the tile's tree and route stages on the same placed database (identical to release 1.0's),
eight threads. Sign-off figures come from ``signoff run signoff/btl_tile.toml --only
slack,electrical,clocks``, and flat timing from ``scripts/flat_timing.tcl`` on that run's netlist and
parasitics with the release lane's.

.. list-table::
   :header-rows: 1

   * - run
     - route stage setup at SS
     - sign-off setup, hold
     - slew pins over at SS
     - port skew SS, TT, FF
     - flat setup at SS (func)
   * - release 1.0
     - +10.4 ps
     - +12.1, +9.1 ps
     - 0
     - 78.5, 23.9, 22.1 ps
     - -2.8 ps (``axi_rid[3]``)
   * - branch aim +36, lanes -21
     - +3.0 ps
     - +9.0, +10.0 ps
     - 153 (worst 457 ps)
     - all pass
     - +16.5 ps
   * - branch aim +36, lanes -10
     - -3.3 ps
     - not run
     - 169 (route stage)
     -
     -
   * - branch aim +36, lanes as before
     - -23.1 ps (``scan_in[16]``)
     - -9.7, not read
     - 0
     - SS -22 to -19, FF +34 to +37 at the stages
     - -20.8 ps (``scan_in_q[16]``)
   * - same, input stages out of the tree stage's hold repair
     - -24.5 ps
     - not run
     - 0
     -
     -
   * - lanes -21, input stages out of the tree stage's hold repair
     - -39.0 ps
     - not run
     - 0
     -
     -
   * - lanes as before, with the route stage's trim (25 buffers out)
     - +9.4 ps
     - +15.2, +9.0 ps
     - 0
     - all pass
     - +7.9 ps
   * - lanes -21, with the route stage's trim (37 buffers out), kept
     - +4.5 ps
     - +10.0, +9.5 ps
     - 0 (worst 312.9 ps)
     - 40.2, 26.6, 24.9 ps
     - +18.1 ps

The kept run's flat timing read, in full::

    func  setup SS WNS      18.1 ps  TNS          0.0 ps
    func  hold  FF WNS       8.1 ps  TNS          0.0 ps
    shift setup SS WNS     202.8 ps  TNS          0.0 ps
    shift hold  FF WNS       8.7 ps  TNS          0.0 ps
    FLAT TIMING PASS: setup at SS and hold at FF met in both modes

and sign-off's clock items::

    port_skew/func/SS/clk pass 0.040244 ns (at most 0.05), scan_out_q[1]$_DFF_P_/CLK at 0.5536, mean 0.5939
    port_skew/func/TT/clk pass 0.026583 ns (at most 0.05), u_tracker.r_data_q[486]$_DFF_P_/CLK at 0.4342, mean 0.4076
    port_skew/func/FF/clk pass 0.024857 ns (at most 0.05), scan_in_q[19]$_DFF_P_/CLK at 0.3287, mean 0.3038
    slew/func/TT pass 50.14 ps (at most 60), u_step_xbar.g_queue_lane[1]...place_data[166]$_DFF_P_/CLK

Tried and not kept
------------------

* Views on sign-off's extractor. ``flow/extract.tcl`` ran OpenROAD's extraction, which gave sign-off's
  SPEF line for line below the header on the release lane and tile, and the lane's views were written on
  it. The lane's flop insertion moved from 338.7 to 336.9 ps at SS, but the tile's placement, which is
  timing-driven on the view, came out different, and the tree builder then made a tree of 556 buffers with
  latencies of 303 to 781 ps (650 buffers and 236 to 677 ps before). The route stage read -132.6 ps at
  input ports. The views went back to the layout session's extraction (commit 26f7e64).
* That run showed that the tile's placement stamp did not count the lane's view, so a placement made on
  one view was kept after the view changed back. The placement, its timing report and global route now
  count it (commit 3368069).
* The first runs with the lane pins earlier (-21 and -10 ps) routed the crossings over ``u_lane2`` with
  many short M7 jogs (176,000 to 183,000 um of M7 against about 92,000 um), up to 2.2 times their span,
  and 153 to 169 pins were over the slew limit. Global route's last rip-up pass was suspected, and turning
  it off (``-congestion_iterations 0`` on the last incremental route) left 167 pins over, so that was not
  the cause. Once the input stages left the tree stage's hold repair, both lane aims routed with about
  95,000 um of M7 and no pin over. Why the jogs came and went was not analysed.
* Trimming the input stages' hold buffers on global routes, before detailed routing, took out none:
  global routes read 23 to 37 ps of hold at FF where sign-off later read 52 to 65 ps.

What is weak
------------

The branch's aim and the lanes' bias are measured offsets between the tree stage's estimate and
sign-off, taken from the release tile. They hold while the floorplan, the branch and the lane stay as
they are; a change of any of them needs them measured again. The worst slew at SS (312.9 ps) is 7 ps
under the limit, on a wire across ``u_lane2``, and the route stage reads such wires short by the
extractor's difference. The route stage's own reports use the layout tool's extraction, so its figures
for the stages and the long wires differ from sign-off's by the amounts in the first table.

Sign-off run
------------

``make signoff`` ran from a clean clone of commit ccaf8ef, with an empty build folder and an empty HOME.
The lane came out identical to release 1.0's (same DEF checksum), and the tile identical to the kept run
above. The verdicts::

    SIGNOFF PASS btl_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS btl_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS btl_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS btl_tile_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The project's checks passed in both revisions::

    SCAN SHIFT PASS btl_lane: every chain shifts its pattern
    SCAN SHIFT PASS btl_tile: every chain shifts its pattern
    FOUR STATE PASS final.v: every control output known after reset
    FLAT TIMING PASS: setup at SS and hold at FF met in both modes
    TARGETS PASS: every target met

.. list-table:: tile, release 1.0 and this run
   :header-rows: 1

   * - figure
     - release 1.0 (commit 0b0b474)
     - commit ccaf8ef
   * - port skew on ``clk`` at SS, TT, FF
     - 78.5, 23.9, 22.1 ps
     - 40.2, 26.6, 24.9 ps
   * - setup at SS, hold at FF
     - +12.1, +9.1 ps
     - +10.0, +9.5 ps
   * - worst slew at SS
     - 288 ps
     - 312.9 ps
   * - clock slew at TT
     - 49.4 ps
     - 50.1 ps
   * - flat timing, setup at SS (func)
     - -2.8 ps
     - +18.1 ps
   * - IR drop on VDD, VSS
     - 1.29%, 1.13%
     - 1.29%, 1.13%
   * - power with the four lanes
     - 359.4 mW
     - 359.4 mW
   * - placed cells of the top
     - 60,116
     - 60,932

The ECO tile is the base tile's layout with the ECO lane's views and GDS, and read the same timing. The
flat run of the ECO revision also passed in both modes.
