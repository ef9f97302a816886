Hand-off parasitics from sign-off's extraction
==============================================

Each hand-off package carries its level's netlist, SPEF and SDC, and an integrator times it alone. Up to
release 1.1 the SPEF was the layout tool's own extraction, written by the views session. On that SPEF the
tile's package read +0.5 ps of setup at SS, at the scan input stage ``scan_in[12]`` to ``scan_in_q[12]``,
where sign-off reads +14.2 ps over the whole tile. The layout tool's extraction reads the clock spans over
the lanes 20 to 29 ps short of sign-off's ("Tools", section "Extraction"), so the stages on the branch over
two lanes were clocked early and lost setup.

Since release 1.1 the tile's route stage extracts the routed DEF with OpenROAD, as sign-off does. This round
puts that extraction into the packages.

Extraction
----------

``make handoff`` now extracts each level's routed DEF in an OpenROAD session of its own, with the kit's rules
file and sign-off's cut resistances (``flow/handoff/extract.tcl``): the lane's and ECO lane's
``final.def``, and for the tile the base and ECO revisions' ``final.def`` with the lane's abstract of the
same revision. Sign-off extracts once with the rules file's only model and times every corner on that SPEF,
so the package's three corner files are copies of one extraction. On the release 1.1 build all twelve files
equal sign-off's ``parasitics/SS.spef``, ``TT.spef`` and ``FF.spef`` line for line below the header.

The tile's Liberty views are now timed on the same SPEF, read back into the views session, instead of the
layout tool's extraction. Their clock tree paths at SS change as below (rising, at the smallest input slew).

========  ==============================  ================  ===============
clock     clock tree path                 before (ps)       after (ps)
========  ==============================  ================  ===============
clk       shortest                        498.3             506.9
clk       longest                         650.1             648.7
cfg_clk   shortest                        373.8             380.0
cfg_clk   longest                         397.4             420.3
========  ==============================  ================  ===============

Timing sessions in ``make handoff`` run on 4 threads. The setting is private to the hand-off targets, so a
layout stage that a clean build has to run first keeps the flow's 8 threads.

Reference register
------------------

On sign-off's SPEF the tile's package read +17.2 ps of setup at SS and +13.7 ps of hold at FF, against
sign-off's +14.2 and +15.9 ps. Both worst paths run from input ports into regfiles (``query_data[73]`` and
``query_data[11]``), and so count from the budgets' reference register. The package's register,
``u_step_xbar.bank_valid_q[3]``, arrived 1.9 ps before the mean late arrival at SS and 1.3 ps before the mean
early arrival at FF. Sign-off picks a register at each corner on its own, and its picks lie 1.0 ps after the
mean in both places (``place_data[134]`` of ``g_queue_lane[2]`` at SS, ``u_tracker.entry_node[232]`` at FF).

The package took only registers that no clock gate drives, because in shift mode OpenSTA stops the clock at
the kit's gates (run record "Hand-off constraints that stand alone"). That only matters in shift mode. In
functional mode every register may now serve, as at sign-off, which brings the tile's reference to
``place_data[89]`` of ``g_queue_lane[0]``, within 0.3 ps of the means at every corner, and the lane's to
``u_retire.g_entry[4].stored[84]``, within 0.7 ps. Shift mode keeps ``bank_valid_q[3]`` at the tile (3.2 ps
at its farthest corner) and ``u_context_store.tag[103]`` at the lane (1.5 ps).

We first tried two registers for each clock, one nearest the mean late arrival for the ``-max`` delays and
one nearest the mean early arrival for the ``-min`` delays. That failed: OpenSTA keeps one reference pin for
a port and clock, so the ``-min`` command's pin replaced the other, and the tile's functional setup at SS
read +22.7 ps, timed from the early register's late arrival (633.1 ps, with the mean at 640.5 ps).

Lane views
----------

The lane's Liberty views still come from the layout tool's extraction in the lane flow. We wrote them once
more from sign-off's SPEF in a separate session (the lane's views script, reading the package SPEF instead
of extracting) and timed the base tile's package on them, with everything else unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - lane views as released
     - lane views on sign-off's extraction
   * - lane flops' mean insertion delay, SS and FF
     - 338.7 ps, 181.6 ps
     - 336.9 ps, 181.6 ps
   * - tile package, func, setup at SS
     - +15.0 ps
     - +15.0 ps
   * - tile package, func, hold at FF
     - +15.1 ps
     - +15.1 ps
   * - tile package, shift, hold at FF
     - +13.7 ps
     - +13.7 ps
   * - tile package, func, hold at SS
     - +28.0 ps
     - +25.4 ps (``place_data[22]`` of ``g_queue_lane[2]``, from a lane output)

The lane's package, timed alone, reads its netlist and SPEF and not its own views, so its figures do not
depend on them. The tile's sign-off reads the lane through the views in the lane's build folder, and the
tile's package agrees with it only while both read the same views. Moving the views would move the tile's
sign-off hold at SS by about 2.6 ps and leave setup at SS and hold at FF where they are. It would also start
the tile's tree and route stages again, since their stamps hold the lane views' contents, and a tile laid
out afresh on changed lane views has moved by tens of ps before (run records "Tile closure" and "Lane hold
trim on sign-off's extraction"). The lane's views therefore stay as released, and no commit changes them.

Results
-------

``make handoff`` on the release 1.1 build (commit 738577d's layout and views), against that commit's sign-off
run, in ps. "Before" is the package of release 1.1, "after" that of this round. The ECO revision's tile
gave the base tile's figures throughout, so its rows are folded into the base rows.

.. list-table::
   :header-rows: 1

   * - level, revision
     - mode
     - corner
     - setup before / after / sign-off
     - hold before / after / sign-off
     - difference after, setup / hold
     - cause
   * - lane, base
     - func
     - SS
     - +10.8 / +8.8 / +9.1
     - +16.7 / +16.8 / +16.4
     - -0.3 / +0.4
     - reference register
   * - lane, base
     - func
     - FF
     - +87.7 / +89.6 / +88.9
     - +8.7 / +8.1 / +8.1
     - +0.7 / 0.0
     - reference register
   * - lane, base
     - shift
     - SS
     - +6693.9 / +6696.0 / +6694.2
     - +24.4 / +23.0 / +16.4
     - +1.8 / +6.6
     - reference register (setup), clock gates (hold)
   * - lane, base
     - shift
     - FF
     - +6823.8 / +6823.7 / +6825.0
     - +8.7 / +8.7 / +8.1
     - -1.3 / +0.6
     - reference register
   * - lane, ECO
     - func
     - SS
     - +10.8 / +8.8 / +9.6
     - +16.7 / +16.8 / +16.9
     - -0.8 / -0.1
     - reference register
   * - lane, ECO
     - func
     - FF
     - +87.7 / +89.6 / +88.9
     - +8.7 / +8.1 / +8.1
     - +0.7 / 0.0
     - reference register
   * - lane, ECO
     - shift
     - SS
     - +6693.9 / +6696.0 / +6694.7
     - +24.4 / +23.0 / +16.9
     - +1.3 / +6.1
     - reference register (setup), clock gates (hold)
   * - lane, ECO
     - shift
     - FF
     - +6823.8 / +6823.7 / +6825.0
     - +8.7 / +8.7 / +8.1
     - -1.3 / +0.6
     - reference register
   * - tile, base and ECO
     - func
     - SS
     - +0.5 / +15.0 / +14.2
     - +19.7 / +28.0 / +28.0
     - +0.8 / 0.0
     - reference register
   * - tile, base and ECO
     - func
     - FF
     - +230.0 / +228.2 / +229.4
     - +12.6 / +15.1 / +15.9
     - -1.2 / -0.8
     - reference register
   * - tile, base and ECO
     - shift
     - SS
     - +230.1 / +251.1 / +251.1
     - +19.7 / +34.2 / +28.0
     - 0.0 / +6.2
     - clock gates (hold)
   * - tile, base and ECO
     - shift
     - FF
     - +635.9 / +644.3 / +644.3
     - +12.6 / +13.7 / +15.9
     - 0.0 / -2.2
     - shift mode's reference register

Setup at SS and hold at FF lie within 2 ps of sign-off's in both modes at both levels and in both
revisions, except the tile's hold at FF in shift mode (-2.2 ps). The causes are these.

* Reference register. The package names one register for all corners, while sign-off picks one at each
  corner, and the figures that count from it differ by up to 1.3 ps. In shift mode the lane's register is
  1.5 ps before the mean late arrival at SS where sign-off's (``u_retire.g_entry[4].stored[41]``) is 0.3 ps
  after it, hence +1.8 ps of setup.
* Shift mode's reference register at the tile. Only ungated registers can serve in shift mode, and none of
  the tile's lies within 3 ps of the means at every corner. ``bank_valid_q[3]`` arrives 1.3 ps before the
  mean early arrival at FF, and sign-off's ``entry_node[232]`` 1.0 ps after it, so the package reads the
  port path ``query_data[11]`` into a regfile 2.2 ps worse than sign-off. The package is pessimistic here.
* Clock gates in shift mode. The registers behind the kit's clock gates are unconstrained in the package's
  shift mode (5,379 endpoints of the lane and 13,613 of the tile), and sign-off's worst hold paths at SS end
  on them (run record "Hand-off constraints that stand alone"). The package reads hold at SS in shift mode
  6 to 7 ps better than sign-off, which is optimistic, and only the functional figure stands for those
  registers.

The tile's functional hold at SS moved from +19.7 to +28.0 ps because its worst path is now the internal
path that sign-off reports (``place_data[22]``). The lane's hold at FF in functional mode now equals
sign-off's.

Checks seen to fail
-------------------

``flow/handoff/check.tcl`` is unchanged and still fails on a bad package. On copies of the base package:

* With ``btl_lane_ss.spef`` taken out::

    HANDOFF CHECK FAIL: btl_lane func SS: session failed (missing: .../btl_lane/btl_lane_ss.spef);
    btl_lane shift SS: session failed (missing: .../btl_lane/btl_lane_ss.spef)

* With the lane's SPEF given as the tile's at every corner::

    HANDOFF CHECK FAIL: btl_tile func SS: session failed (parasitic annotation: 125697 loaded nets without
    parasitics); btl_tile func FF: ...; btl_tile shift SS: ...; btl_tile shift FF: ...

* With ``cfg_rst_n`` renamed ``cfg_reset_n`` in ``btl_tile_func.sdc``, with exit code 1::

    HANDOFF CHECK FAIL: btl_tile func SS: 2 warnings, first sdc: Warning 366: btl_tile_func.sdc line 64,
    port 'cfg_reset_n' not found.; btl_tile func FF: ...

Not checked
-----------

TT is not timed by the check. The layout and the lane views were not rebuilt: ``make handoff`` ran with the
release build's layouts, views and GDS taken as they were (``make -o`` on each). The lane views on sign-off's
extraction were written once for the base lane only, outside the flow, and not at TT.
