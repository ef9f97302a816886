Tile port skew and the scan port stages' clock
==============================================

The tile's whole sign-off on the tree of commit ba3c16a failed ``btl_tile:clocks`` on port skew::

    FAIL  clocks       port_skew/func/SS/clk: 0.074492 ns (at most 0.05), u_result.stored_count[5]$_DFF_P_/CLK
                       at 0.6136, mean 0.5391; 43 of 1072 port registers over

At TT and FF the worst pins were scan port stages (``scan_out_q[7]`` at +70.9 ps and +68.8 ps). The 40
stages on clk stand in the strip at the west end, beyond ``u_lane0`` and ``u_lane1``, and the builder's
leaves there (``clkbuf_leaf_7`` to ``_10``) clocked them 60 to 75 ps after the port registers' mean.

Branch for the stages
---------------------

The tree stage gives the stages a branch of their own (``flow/tile/scan_clock.tcl``), built once the
builder's tree stands and before the lanes are balanced. The script finds the stages by name among the
registers on clk, takes them off their leaves and removes the leaves left without a load. The port
registers are found by timing paths from every input with a budget and to every output (1,028 of them, the
stages aside). No cell can stand over a lane, so the only places for the branch are the channel between
``u_lane0`` and ``u_lane1`` and the strip itself:

* a tap buffer (BUFx16f) in the channel, on a net of the ungated tree that reaches the channel and drives no
  flop, clock gate or lane pin (it comes out on the builder's feed of ``u_lane0``),
* a driver (BUFx16f) in the strip, across the 172 um of ``u_lane0``,
* leaf buffers (BUFx8) along the strip, at most ten stages each, for the 32 stages of the lanes' chains,
  which stand within 6 um of each other, and the 8 of the top's chains further north,
* delay buffers between the tap and the tap buffer, the last sized among five for the nearest mean.

The stages then spread over 9 ps at most at every corner, with a clock slew at TT of 53.5 ps on the
flow's extraction and 59.8 ps at sign-off.

Corners and the input stages
----------------------------

The stages' clock crosses ``u_lane1`` on the builder's feed and then ``u_lane0`` on the branch, so much of
its delay is wire, which does not shrink at FF as the cells do. Once routed, the stages moved 75 ps later
against the port registers' mean from SS to FF, so no tuning meets the mean at every corner. The branch is
tuned to the mean of the SS and FF differences instead. The input stages bound that choice: their data
come from the ``scan_in`` ports with a budget of 0 to 500 ps from the mean, hold at FF needs delay in front
of them, and that delay costs about twice as much at SS, where their setup then runs out. Four tunings were
routed, each compared on the flow's extraction:

.. list-table::
   :header-rows: 1

   * - stages' clock
     - stages against the mean at SS, TT, FF (routed)
     - worst setup slack at SS
     - worst hold slack (SS, FF)
   * - builder's leaves, on the corrected lane views
     - about +100 ps at FF (435 ps at ``scan_in_q[11]``)
     - -160.3 ps, ``scan_in[11]`` to ``scan_in_q[11]``
     - +9.6 ps, +8.5 ps
   * - branch aimed at +21 ps
     - not measured
     - -35.6 ps, ``scan_in[7]`` to ``scan_in_q[7]``
     - +16.6 ps, +7.1 ps
   * - branch aimed at -10 ps
     - -47 ps at SS, +25 ps at FF in the tree stage's estimate
     - -36.9 ps, ``scan_in[14]`` to ``scan_in_q[14]``
     - -19.4 ps, +8.8 ps
   * - branch aimed at 0 (kept)
     - -62.5 to -53.7, -10.5 to -2.5, +13.0 to +20.6 ps
     - -2.8 ps, ``scan_in[4]`` to ``scan_in_q[4]``
     - +11.1 ps, +7.7 ps

Without the branch the builder's tree on the corrected views reached the strip through a long span at FF,
and hold repair put 21 buffers in front of ``scan_in_q[11]``. The first branch run was taken out once
(commit 6c6769d) before that figure was known, and put back (commit 1ab846c).

The kept tuning leaves the input stages with more hold at FF than they need. On the views with the flow's
extraction, the four worst ``scan_in`` paths held +69 to +71 ps at FF, so hold repair in the flow sees a
larger need than sign-off does, and the input stages' setup margin is what that costs.

Sign-off
--------

The tile of commit 1ab846c was signed off whole (``signoff run signoff/btl_tile.toml -j 4``). Every port
skew item of ``btl_tile:clocks`` passed, in both modes, and the one item left failing is the pending
list's own row for the class, which no longer has a failure under it::

    port_skew/func/SS/clk pass 0.043288 ns (at most 0.05), u_intake.write_pointer[2]$_DFF_P_/CLK at 0.6313, mean 0.588
    port_skew/func/TT/clk pass 0.031678 ns (at most 0.05), scan_in_q[13]$_DFF_P_/CLK at 0.4396, mean 0.4079
    port_skew/func/FF/clk pass 0.04933 ns (at most 0.05), scan_in_q[13]$_DFF_P_/CLK at 0.3563, mean 0.3069
    slew/func/TT pass 59.809 ps (at most 60), scan_in_q[13]$_DFF_P_/CLK; 0 of 10927 pins over
    pending/* fail nothing fails under the pending row btl_tile:clocks: remove the row

.. list-table:: port skew on clk and clock slew, sign-off
   :header-rows: 1

   * - figure
     - tile of commit ba3c16a
     - tile of commit 1ab846c
   * - port skew at SS
     - 74.5 ps (``u_result.stored_count[5]``)
     - 43.3 ps (``u_intake.write_pointer[2]``)
   * - port skew at TT
     - 70.9 ps (``scan_out_q[7]``)
     - 31.7 ps (``scan_in_q[13]``)
   * - port skew at FF
     - 68.8 ps (``scan_out_q[7]``)
     - 49.3 ps (``scan_in_q[13]``)
   * - clock slew at TT
     - 31.9 ps
     - 59.8 ps (``scan_in_q[13]``)
   * - setup and hold slack
     - +14.0 ps, +8.0 ps
     - +31.6 ps, +6.8 ps

Both the port skew at FF and the clock slew at TT pass by less than 1 ps, at the same stage, so any change
of the tree or the strip can tip them. The strip's rows beside the stages are full, so legalisation moved the
leaves 85 to 100 um north of the lanes' chain stages (``scan_clock_leaf_0`` to ``_3`` at y = 107 to 117 um,
the stages at 17 to 22 um), and each leaf drives its stages over that much wire.

Sign-off's extraction puts the stages nearer the mean at SS than the flow's extraction does (-62.5 to
-53.7 ps there). The same run failed ``electrical``, which the previous tile passed::

    FAIL  electrical   6 of 13 items passed, 1037 s
            fail slew/func/SS: 63 pins over; worst rebuffer1465/A 0.4483 ns (at most 0.32), load_slew52039/A 0.4241 ns (at most 0.32)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: query_valid

Those pins are on data nets that cross ``u_lane2`` (``rebuffer1465`` stands at its west edge and
``load_slew52039`` at its east edge), driven by BUFx2 and BUFx3 after setup repair. The route stage repairs
slew first and setup after it, with no slew pass at the end, and it puts back the port buffer of ``rst_n``
alone. With the corrected lane views the paths into and out of the lanes are about 100 ps longer, and setup
repair reworked many of those nets. The flow's own extraction showed 69 such pins at SS, so the route stage,
not the clock tree, is where this is mended.

What is open
------------

* The pending row ``btl_tile:clocks`` can go once a whole sign-off run passes on this layout. Port skew at FF (49.3 ps)
  and clock slew at TT (59.8 ps) pass by less than 1 ps, both at ``scan_in_q[13]``: leaves that stand nearer
  their stages, for example with room kept for them in the strip's rows, would give margin.
* The same run read the lanes without power (79.9 mW in all, against 359.3 mW recorded) and found no lane
  run that had judged this GDS, because the lane's sign-off report in this build folder came from another
  build. The ``record`` check failed on that power and on 5% more wire (1.532e6 um against 1.459e6 um).
* ``btl_tile:electrical``: slew on the nets across ``u_lane2`` and the ``query_valid`` port buffer, above.
* The input stages' setup window. Hold repair in the flow put more delay in front of them than sign-off
  needs (+69 to +71 ps of hold at FF on the views), and the flow's own extraction read -2.8 ps of setup at
  ``scan_in_q[4]``. Tunings of the branch a little either side of the kept one lost 33 ps there, so the
  figure is not robust to a change in the tree.
* The stages' clock still runs over two lanes. A shorter path, with the stages at the west edge of the top
  region rather than at the die's west edge, would move the ``scan_in`` and ``scan_out`` pins and is a
  change of the floorplan and pin plan, not tried here.

Release run
-----------

In the release run of ``make signoff`` (commit 0b0b474), with the lane rebuilt with its fill bits split
(run record "Lane corner") and the tile built again on its views, the branch missed at SS instead::

    FAIL  clocks       port_skew/func/SS/clk: 0.078542 ns (at most 0.05), scan_in_q[18]$_DFF_P_/CLK at 0.5151,
                       mean 0.5937; 40 of 1072 port registers over

At TT (23.9 ps) and FF (22.1 ps) the port registers were within the limit, and clock slew at TT read 49.4 ps.
The stages now came 78 ps before the mean at SS, where they were within 43 ps of it on the old lane, so the
aim that the branch stage derives moved with the lanes' new insertion delay while the branch's wire did not.
The miss stays open for both revisions, with the pending row restored after the run. The cure is the one
named above: a shorter branch, with the stages nearer the top region, so that wire no longer sets most of
their delay.

Tried and not kept
------------------

* A trunk of its own from the top region, over ``u_lane1`` to the channel and over ``u_lane0`` to the
  strip: the two spans took 153 and 124 ps at SS in the estimate, and the stages came 31 ps later against
  the mean at FF than at SS before routing.
* Leaves split by count alone: one leaf took stages 78 um apart, which left 127 ps of clock slew at
  ``scan_out_q[7]`` at SS.
* Branch buffers set FIRM after tuning, so that repair could not move them: the channel grew crowded and
  setup at SS fell to -182 ps on the paths from ``u_lane0`` at the tree stage.
* One BUFx4 a step (about 35 ps at SS): the stages overshot by 18 ps, hence the sizing of the last buffer.
* Branch nets named after their buffers: the sign-off's netlist reader refused a wire and a cell of one
  name (``scan_clock_leaf_0``), so the nets got a suffix.

Closed
------

The shorter branch named above was not needed. Measured against sign-off's extraction, the release tile's
stages drift 84 ps between SS and FF, which fits within twice the 50 ps limit, and the miss came from where
the tree stage's estimate put the branch, 41 ps (SS) and 31 ps (FF) later than sign-off does. The branch
now aims 36 ps above the mean in that estimate, and the input stages' hold is settled on the extracted
wires of the route stage. Sign-off then read 40.2, 26.6 and 24.9 ps of port skew at SS, TT and FF (run
record "Tile closure").
