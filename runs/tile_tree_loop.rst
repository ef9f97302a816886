Tile clock tree aimed from its own layout
=========================================

The top's tree has to clock each lane pin its lane's insertion delay before the top's flops' mean, and
the scan port stages in the west strip at the port registers' mean. Until now the tree stage aimed by two
offsets measured on the release 1.0.1 layout (lane pins 21 ps early, the stages' branch 36 ps above the
port registers' mean). They did not carry over to other lane views, so the tile now aims from its own
routed layout, in a loop of passes that make runs.

How a pass works
----------------

A pass is one tree stage and one route stage, with its own databases and reports (``cts_1.odb``,
``final_1.odb``, ``route_1.log`` and so on in ``build/tile``).

#. The tree stage reads the offsets of the previous pass (none in the first) and aims each place its
   offset earlier than its target on the placement estimate. It writes its aim, the estimated arrival
   and target at SS and FF for each place, to ``cts_<pass>.tree``.
#. The route stage extracts the routed tile as sign-off does. Before the last setup step it writes the
   same figures on that extraction (``final_<pass>.untrimmed.tree``), sets the threshold voltage of the
   buffers that drive each place alone so that it meets its aim, and at the end writes the figures of the
   tile as it ships (``final_<pass>.tree``).
#. ``flow/tile/tree_loop.py`` judges the pass. If any place is more than 10 ps off at SS or FF, the next
   pass runs with offsets equal to the estimate's error at each place's aim, averaged over the passes so
   far. A third pass runs only if the second cut the total of the misses. Of the passes that meet every
   place's aim, the one with the smallest total ships, and its other misses are written as open. If none
   does, the build stops with the places and figures.

The places are ``u_lane0/clk`` to ``u_lane3/clk`` and the scan port stages. Arrivals are the latest rising
edge of ``clk`` at the pin. A lane pin's target is the top flops' mean less the lane's mean insertion delay
at the pin's slew, from the view's clock tree path. The stages' arrival is their mean and their target the
port registers' mean. The loop's report is ``build/tile/tree_loop.txt``.

The lane pins are aimed at SS. The stages are aimed at the mean of their SS and FF figures, as the tree
stage did before, because sign-off holds every register on a port path within 50 ps of the mean at each
corner, and aimed at SS alone they came 57.2 ps from it at FF. At FF a branch that is mostly wire shrinks
less than the top's tree, which is mostly cells, so the outer lanes and the stages, behind the spans over
the inner lanes and ``u_lane0``, come out late at FF whenever they are on time at SS.

Result on the spared lane
-------------------------

The lane of the spare cell work (its views of 04:05, insertion 348.4 ps at SS and 189.2 ps at FF) was
copied into the build, and the tile went through from its floorplan with the flow of this record (run H).
Pass 1 met every place at its aim. Pass 2 ran for the misses at FF and did not cut them, so the loop
stopped there and pass 1 ships. Figures in ps from ``build/tile/tree_loop.txt``: "estimate" is the tree
stage's lead over the target, "routed" the same on sign-off's extraction before the clock trim, and
"shipped" after it.

.. list-table::
   :header-rows: 1

   * - pass
     - place
     - offset
     - corner
     - estimate
     - routed
     - shipped
   * - 1
     - ``u_lane0``
     - 0.0
     - SS / FF
     - +2.7 / +30.7
     - -2.6 / +26.1
     - -2.8 / +25.9 (miss)
   * - 1
     - ``u_lane1``
     - 0.0
     - SS / FF
     - -4.3 / -2.2
     - +5.7 / +9.0
     - -1.7 / +6.4
   * - 1
     - ``u_lane2``
     - 0.0
     - SS / FF
     - -0.7 / -0.3
     - +10.0 / +11.1
     - -0.8 / +7.8
   * - 1
     - ``u_lane3``
     - 0.0
     - SS / FF
     - -3.6 / +20.7
     - +0.2 / +25.0
     - -0.1 / +24.9 (miss)
   * - 1
     - scan port stages
     - 0.0
     - mean (SS / FF)
     - +12.1 (-36.4 / +60.5)
     - -45.7 (-97.1 / +5.7)
     - +0.0 (-33.2 / +33.2)
   * - 2
     - ``u_lane0``
     - -5.3
     - SS / FF
     - +0.4 / +28.7
     - +23.5 / +46.6
     - +7.2 / +41.3 (miss)
   * - 2
     - ``u_lane1``
     - +10.0
     - SS / FF
     - -6.6 / -0.3
     - +7.4 / +12.0
     - -1.9 / +9.0
   * - 2
     - ``u_lane2``
     - +10.7
     - SS / FF
     - -7.0 / -3.1
     - +4.9 / +9.0
     - +0.8 / +7.9
   * - 2
     - ``u_lane3``
     - +3.8
     - SS / FF
     - -5.2 / +19.5
     - -10.0 / +15.5
     - +6.3 / +22.9 (miss)
   * - 2
     - scan port stages
     - -57.8
     - mean (SS / FF)
     - +67.4 (+50.7 / +84.1)
     - +13.8 (-18.4 / +46.0)
     - +0.8 (-38.0 / +39.6)

The shipped tree is within 2.8 ps of its target at every lane pin at SS, and the stages at 0.0 ps on the
mean of SS and FF. The inner lanes also meet FF. The outer lanes are 25.9 and 24.9 ps late at FF, and the
stages 33.2 ps early at SS and 33.2 ps late at FF. The estimate's error moved by up to 28 ps between the two
passes (``u_lane0``: -5.3 and +23.1 ps), which the clock trim took out.

Sign-off's slack, electrical and clocks groups on the shipped pass (``build/signoff/tile_try``):

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
     - aim
   * - setup at SS (func)
     - +15.6 ps
     - at least +14.2 ps: met
   * - hold at FF (func and shift)
     - +3.5 ps, ``scan_in[4]`` into ``scan_in_q[4]``
     - at least +8 ps: missed
   * - worst slew at SS
     - 304.2 ps, ``spare_i53_flop/CLK``
     - at most 300 ps: missed
   * - port skew on ``clk``
     - 37.8 ps
     - at most 50 ps: met
   * - clock pin slew at TT
     - 260.5 ps, ``spare_i53_flop/CLK``, 4 pins over
     - at most 60 ps: clocks group fails
   * - hold cells in the top
     - 3,735
     - at most 6,700: met
   * - cells of the top without fill
     - 52,254 (793 spare cells)
     -

Hold at FF misses because the route stage's clock trim runs after its hold repair. It moved the stages 45.7
ps later on the mean (from their routed figures), and the scan input paths, repaired to 10 ps before,
lost that much at FF. The worst slew is the clock pin of a spare flop in the channel beside ``u_lane0``,
whose clock buffer legalisation had moved 184 um away. IR drop was not run.

Development
-----------

The loop was first run on the seeded release 1.1 lane (runs A to C), then on the spared lane (D to G).
Each row gives the shipped figures of a pass on sign-off's extraction, in ps. For the stages it is the SS
figure, and from run F on, the mean of SS and FF that they are aimed at.

.. list-table::
   :header-rows: 1

   * - run, pass
     - ``u_lane0``
     - ``u_lane1``
     - ``u_lane2``
     - ``u_lane3``
     - stages
     - setup SS / hold FF
     - outcome
   * - A1 offsets only
     - +5.8
     - +14.0
     - -0.8
     - -7.4
     - -52.5
     -
     -
   * - A2
     - +9.8
     - +12.3
     - +11.2
     - +24.0
     - +15.5
     -
     - stopped
   * - B1 tree buffers fixed
     - +2.5
     - +17.9
     - +1.3
     - +37.5
     - -53.7
     -
     -
   * - B2
     - +22.2
     - +9.2
     - +5.5
     - -10.0
     - +25.2
     -
     -
   * - B3
     - -15.3
     - +0.1
     - -7.1
     - -26.3
     - -23.7
     -
     - stopped
   * - C1 spares, clock trim
     - +42.4
     - +0.8
     - -2.3
     - -6.5
     - +0.1
     - -17.7 / +15.7
     -
   * - C2
     - -0.1
     - +0.3
     - -2.0
     - +12.0
     - -13.3
     - +17.8 / +9.5
     -
   * - C3
     - -0.4
     - +1.1
     - -3.0
     - +10.9
     - +0.3
     - +28.3 / +12.7
     - stopped
   * - D1 spared lane, margin 50 ps
     - +22.7
     - -0.6
     - -0.2
     - -10.3
     - -0.9
     - -39.0 / +6.8
     -
   * - D2
     - +2.3
     - -0.1
     - +0.1
     - +3.4
     - +0.3
     - -39.1 / +14.1
     - shipped, not kept
   * - E1 margin 35 ps
     - -2.1
     - -4.1
     - +2.2
     - -0.5
     - -0.1
     - +30.9 / +12.5
     - shipped, not kept
   * - F2 stages at the mean
     - -3.0
     - -0.2
     - -0.1
     - -7.8
     - +0.1
     - +21.0 / +15.2 (sign-off)
     - shipped, not kept
   * - G3 receiver at far taps
     - -3.1
     - -1.0
     - +2.0
     - -3.8
     - +1.0
     - +17.5 / +17.0
     - shipped, not kept

What we found on the way:

* In run A the tree stage left ``u_lane0/clk`` 22.6 ps late of its own aim. Legalisation after setup repair
  had pushed the tree's buffers in the channel up to 15 um aside among the new repeaters. The tree's
  buffers are now fixed once the pins are balanced, and the last delay buffer and the buffers that drive
  a pin alone are sized for the nearest arrival, so the stage ends within about 5 ps of its aim.
* Run B showed that the routed tree itself moves from pass to pass. The estimate's error at a place changed
  by up to 30 ps between passes (``u_lane3``: +30.6, +18.5 and +0.5 ps, the stages: -60.1, -31.3 and -73.4
  ps). The span over ``u_lane2`` that feeds ``u_lane3`` was 180 um long in each pass but read 27.5, 31.3
  and 34.1 fF of wire capacitance, so it couples to whatever the router lays beside it. Offsets from one
  pass can't follow that, which is why the route stage now trims the clock on the routed wires. The
  buffers it may change are LVT from the tree stage on, so that it can go either way.
* In run C, ``u_lane3`` missed by 10.9 and 12.0 ps with a single buffer of its own to trim, and in its first
  pass ``u_lane0`` had none at all after a bypass. A late pin is now fed anew from further up its branch by
  a buffer of its own, with a second one at the pin where the first stands away from it (run F's pass 2
  left ``u_lane3/clk`` 280 ps of slew without it).
* On the spared lane, the tree builder's margin of 50 ps on the lanes' insertion gave a tree about 160 ps
  longer (top flops' mean 794 ps at SS on the estimate), and setup at SS missed by 39 to 54 ps at inputs
  into the intake regfiles and ``u_result``. With 25 ps ``u_lane3`` could not be reached early enough, and
  with 35 ps the mean came to 635 ps.
* Run E met every place at SS, and sign-off's slack and electrical groups passed (setup +33.8 ps at SS,
  hold +12.6 ps at FF, worst slew 316.2 ps). Its clocks group failed: ``scan_in_q[19]`` 57.2 ps from the
  mean at FF, and 231 ps of clock slew at TT on the spare flops in a channel, which hung on the span into
  it. The stages have been aimed at the mean of SS and FF since, and each channel spare flop got a buffer
  of its own after one shared buffer still left 167 ps (run F).
* Run F's pass 2 also failed electrical at sign-off: a wire across ``u_lane2`` read 350 ps after two rounds
  of straight crossings, which had routed 376 nets. A third round was added. Loads across a lane on a net
  with other loads near the driver now get a buffer of their own beside the driver, so that they can be
  routed straight (one such wire read 316 ps in run E).

Release run
-----------

Two changes followed run H (commit 98d840f):

* The clock buffers of the spare flops in the channels. The tree stage gives each spare flop in a channel
  a clock buffer of its own beside it, but legalisation had taken four of them out of the soft blockage over
  the lanes to the edge of the top region, 184 um away, and their flops' clock pins read 260.5 ps of slew at
  TT. Each such buffer now goes into the nearest free gap of a channel row and is fixed there before the
  tree is legalised.
* Hold after the clock trim. The trim moves the scan port stages, so the route stage now repairs hold on
  sign-off's extraction once more after it, with every other cell locked. In run H the trim had left
  ``scan_in[4]`` into ``scan_in_q[4]`` at +3.3 ps at FF.

The release run (``make signoff`` of commit 82691ea, from an empty build folder, run record "Release 1.0",
section "Release 1.2") built the tile on the release lane (spare cells, hold trim and hold floor: run record
"Lane hold trim on sign-off's extraction", section "Third attempt"). Pass 1 met every place at its aim,
pass 2 ran for the misses at FF and did not cut them, and pass 1 ships. Figures in ps from
``build/tile/tree_loop.txt`` of that run, with the columns as above:

.. list-table::
   :header-rows: 1

   * - pass
     - place
     - offset
     - corner
     - estimate
     - routed
     - shipped
   * - 1
     - ``u_lane0``
     - 0.0
     - SS / FF
     - +1.6 / +27.6
     - +8.3 / +31.5
     - +1.7 / +29.2 (miss)
   * - 1
     - ``u_lane1``
     - 0.0
     - SS / FF
     - -4.2 / -2.1
     - +11.6 / +11.9
     - -4.2 / +6.8
   * - 1
     - ``u_lane2``
     - 0.0
     - SS / FF
     - -0.6 / -0.2
     - +13.0 / +12.7
     - +2.5 / +9.5
   * - 1
     - ``u_lane3``
     - 0.0
     - SS / FF
     - -4.7 / +19.9
     - -5.1 / +19.8
     - -5.3 / +19.7 (miss)
   * - 1
     - scan port stages
     - 0.0
     - mean (SS / FF)
     - +14.5 (-25.8 / +54.7)
     - -32.6 (-73.0 / +7.8)
     - -1.1 (-28.0 / +25.8)
   * - 2
     - ``u_lane0``
     - +6.7
     - SS / FF
     - +1.4 / +27.5
     - +14.4 / +37.3
     - -1.8 / +31.8 (miss)
   * - 2
     - ``u_lane1``
     - +15.8
     - SS / FF
     - -13.8 / -3.4
     - +0.3 / +9.5
     - +0.5 / +9.6
   * - 2
     - ``u_lane2``
     - +13.6
     - SS / FF
     - -13.1 / -7.2
     - -0.5 / +5.3
     - -0.4 / +5.3
   * - 2
     - ``u_lane3``
     - -0.4
     - SS / FF
     - -4.4 / +20.2
     - +3.1 / +27.0
     - +3.3 / +27.0 (miss)
   * - 2
     - scan port stages
     - -47.1
     - mean (SS / FF)
     - +57.9 (+28.8 / +87.0)
     - +34.8 (+7.8 / +61.8)
     - +7.0 (-34.8 / +48.9)

The shipped tree is within 5.3 ps of its aim at every lane pin at SS, and the stages within 1.1 ps on the
mean of SS and FF. At FF ``u_lane1`` and ``u_lane2`` are within 9.5 ps, ``u_lane0`` and ``u_lane3`` 29.2
and 19.7 ps late, and the stages 28.0 ps early at SS and 25.8 ps late at FF. Pass 2 moved every miss the
wrong way (the total beyond the tolerance rose from 62.7 to 102.5 ps), so no third pass ran.

On the shipped pass the route stage's clock trim changed 1, 2, 2 and 0 buffers on the four lane pins and
10 on the stages' branch. The hold repair after it inserted 490 hold buffers and took hold at FF on
sign-off's extraction from +11.9 to +16.4 ps, with setup at SS +17.7 ps before and after. The sign-off
figures of this tile are in the run record "Release 1.0", section "Release 1.2".

Tried and not kept
------------------

* Aiming by offsets alone (runs A and B): no pass met SS within 10 ps.
* Trimming the buffers at both ends of a span in the tree stage: on the estimate it moved ``u_lane3/clk``
  by 8 ps, on sign-off's extraction by 27 ps. The tree stage's trim stops at the end of a span.
* Offsets from the last pass alone. They are now the mean over the passes so far.
* A margin of 90 ps for the builder, which made the tree 117 ps longer on the release lane, and 50 and 25
  ps on the spared lane (above).
* Aiming the stages at SS (run E).

Open
----

* FF: the shipped tree meets its aim at SS at every lane pin and on the stages' mean, but ``u_lane0`` and
  ``u_lane3`` stand 29.2 and 19.7 ps late at FF and the stages 28.0 and 25.8 ps off at SS and FF. One tree
  meets its target at one corner only where its branch lacks the top tree's mix of wire and cells, and
  these branches cross a lane. The attempts at it were offsets alone (runs A and B), offsets with the clock
  trim (C), builder margins of 90 ps on the release 1.1 lane and of 50, 25 and 35 ps on the spared lane (D,
  E), stages aimed at SS (E) and at the mean (F, H and the release run), receivers at far taps (G), and
  second passes with the measured offsets, which came out worse each time. The done
  condition (within 10 ps at SS and FF everywhere) is not met, so ``tile_clock_estimate`` stays in the
  pending list with these figures. What it costs is hold margin at FF, which the route stage's hold repair
  after the trim restores (+16.4 ps on sign-off's extraction).
* The loop's rule runs pass 2 whenever FF misses, which it can't mend. That costs one pass.
* ``make -n`` on ``build/tile/final.odb`` runs the loop's judgement (the recipe calls make), so it must not
  be used on that target.
* The builder's margin of 35 ps was set on the spared lane's views in run E and was not tried again on the
  release lane.
