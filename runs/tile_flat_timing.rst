Tile flat timing against the lane's views
=========================================

Flat timing of the tile with its four lanes (``make flat-timing``, lane of commit d35bf5a, tile of commit
ba3c16a) missed setup at SS in functional mode by 39.4 ps, from ``u_lane0`` into the step and reply
crossbars, while the tile's sign-off on the lane's Liberty views read +14.0 ps. This record traces one worst
path through both analyses, names the two causes and gives the figures after the fix.

Tracing one path
----------------

The worst flat path starts at ``u_lane0/step_valid$_SDFF_PP0_`` and ends at
``u_step_xbar.g_register[2].data_q[156]``. We timed it at SS in three sessions: flat, as ``make
flat-timing`` does, the tile on the lane's view, as sign-off does, and the lane alone on sign-off's
extraction with the view's constraints (no driving cell on ``clk``).

.. list-table:: clock and data arrival (ps, SS, functional mode)
   :header-rows: 1

   * - point
     - flat
     - tile on the view
     - lane alone
   * - top's last buffer, ``clkbuf_4_0_0_clk/Y``
     - 330.1
     - 329.3
     -
   * - ``u_lane0/clk`` (slew)
     - 336
     - 336.4 (52.5)
     - 0 (0)
   * - lane root buffer, ``clkbuf_0_clk/Y``
     - 377.4
     -
     - 20.9
   * - flop clock pin
     - 647.3
     -
     - 290.6
   * - ``u_lane0/step_valid``
     - 778.5
     - 670.1
     - 438.4
   * - slack at ``data_q[156]``
     - -39.4
     - +68.8
     -

The two analyses agree up to the lane's clock pin: the top delivers the same arrival and a slew of 52 ps,
and the lane's own wire from its pin to its root buffer is 6.3 um of M4, which adds 0.3 ps. They part inside
the lane. The view's clock-to-output arc for ``step_valid`` read 334 ps at that slew and load, while the lane
takes 442 ps from its pin to that output, flat and alone alike. The lane's root buffer with the top's wire in
front of it took 47 ps flat on this tile, so the figure of 110 ps in "Tile sign-off: first whole run" belongs
to another build and is not the cause.

Cause 1: views written without wires
------------------------------------

The views stage extracted the lane and wrote the SPEF, but the timer does not take the extraction until the
SPEF is read back. Its log said so in a note after the extraction and warned that the placed design had no
parasitics, and the view session's worst setup slack read +4.2 ps, so the view was timed with no wire at
all (the lines are kept in the tool notes, "Tools", section "Log excerpts").

Commit fb20ab3 reads the SPEF back before the view is written. We checked it on the same lane database: the
late ``step_valid`` arc at zero slew and 11.5 fF went from 318 ps to 422 ps, against 419 ps that the lane
alone takes on sign-off's extraction (derates taken out), and the view session's worst setup slack now reads
-13.5 ps instead of +4.2 ps. The view's latest clock tree path went from 243 ps to 396 ps at zero slew.

Cause 2: the tile balanced the lanes to the wrong latency
---------------------------------------------------------

The tree stage set each lane pin's target as the top flops' mean less the largest value of the view's clock
tree path, while the tree builder balances the lanes by that path at the slew it sees. With the old view the
two were 323 ps and about 255 ps, so the stage aimed 68 ps earlier than the builder had, and its bypasses,
limited by the pin's slew, left the lanes 41 to 84 ps late against its own target (``u_lane3/clk`` at
362.4 ps against 278.8 ps). With the corrected view the path is no better a measure, because it runs to the
latest clock pin, a memory's (415.7 ps with derate), about 100 ps after the lane's flops.

The views stage now also writes the mean insertion delay of the lane's flops beside each view
(``build/lane/btl_lane.insertion``, ``_tt``, ``_ff``), from the clock pin at zero slew, with the late derate:

.. list-table::
   :header-rows: 1

   * - corner
     - flops
     - mean
     - lowest
     - highest
   * - SS
     - 5,522
     - 316.4 ps
     - 288.4 ps
     - 368.4 ps
   * - TT
     - 5,522
     - 222.5 ps
     - 204.2 ps
     - 268.3 ps
   * - FF
     - 5,522
     - 169.9 ps
     - 156.7 ps
     - 210.8 ps

The tile's tree stage gives the builder a copy of each view whose clock tree path is that mean plus 50 ps,
so that it errs early (with 30 ps, ``u_lane0`` came 11 to 22 ps late and could only be bypassed). The lane
balance then aims each pin at the top flops' mean less the lane's mean, plus what the view's clock tree path
gains with the slew at the pin, and adds delay buffers at early pins. The clock report adds the same latency
to each lane pin.

Results
-------

The lane views were written again with the corrected writer (``make -o build/lane/final.odb
build/lane/final_views.stamp``, same lane database), and the tile was built from its floorplan on them with
the tree stage of commit 1ab846c, which also carries the scan port stages' branch of "Tile port skew and the
scan port stages' clock". The tile's whole sign-off gave its layout netlist and parasitics, and ``make
flat-timing`` ran on those with the lane's sign-off netlist and parasitics::

    func  setup SS WNS      22.4 ps  TNS          0.0 ps
    func  hold  FF WNS       6.8 ps  TNS          0.0 ps
    shift setup SS WNS     205.6 ps  TNS          0.0 ps
    shift hold  FF WNS       9.6 ps  TNS          0.0 ps
    FLAT TIMING PASS: setup at SS and hold at FF met in both modes

.. list-table:: flat timing, before and after
   :header-rows: 1

   * - figure
     - tile of commit ba3c16a
     - tile of commit 1ab846c
   * - setup at SS, functional mode (TNS)
     - -39.4 ps (-1.38 ns)
     - +22.4 ps (0)
   * - hold at FF, functional mode
     - +9.2 ps
     - +6.8 ps
   * - setup at SS, shift mode
     - +266.5 ps
     - +205.6 ps
   * - hold at FF, shift mode
     - +9.6 ps
     - +9.6 ps
   * - ``u_lane0`` to ``u_step_xbar``, setup at SS
     - -39.4 ps
     - +89.9 ps
   * - clock arrival at SS, top and lane registers
     - 565.4 to 708.5 ps, 594.4 to 772.9 ps
     - 604.4 to 682.2 ps, 596.8 to 783.3 ps

The lanes' highest arrivals are their memories' clock pins, which the lane's own tree clocks late. The
tile's own sign-off on the views read +31.6 ps of setup at SS and +6.8 ps of hold at FF (``slack`` passed,
42 of 42). Its verdict and what it left open are in "Tile port skew and the scan port stages' clock".

Not run: flat timing at TT, and flat timing on the lane of the hold repair trial that was under way at the
same time. The lane's views and netlist here are those of the lane of commit d35bf5a, written again with
the corrected writer.

Agreement with the tile's run on the views
------------------------------------------

We timed the same netlist and sign-off parasitics on the lane's views, as the tile's sign-off does, and
compared the worst path through each kind of lane pin (the views name the lane's pin, flat timing the flop
or clock gate behind it):

.. list-table:: slack between the lanes and the top (ps)
   :header-rows: 1

   * - path
     - check
     - flat
     - on the views
   * - ``u_lane0/step_valid`` to ``u_step_xbar.g_register[2].data_q[48]``
     - setup, SS
     - +89.9
     - +88.2
   * - ``u_lane0/bank_reply_valid`` to ``u_reply_xbar.g_lane[3].u_data_gate``
     - setup, SS
     - +175.0
     - +171.1
   * - ``u_step_xbar.g_register[3].data_q[21]`` to ``u_lane3/bank_data[21]``
     - setup, SS
     - +255.9
     - +255.9
   * - ``u_reply_xbar.reply_valid_q[3]`` to ``u_lane3/reply_valid``
     - setup, SS
     - +327.6
     - +327.4
   * - ``u_lane0/step_data[30]`` to ``u_step_xbar`` queue
     - hold, FF
     - +157.8
     - +157.6
   * - ``u_step_xbar.g_register[3].data_q[65]`` to ``u_lane3/bank_data[65]``
     - hold, FF
     - +75.7
     - +77.4
   * - ``u_lane0/bank_reply_data[104]`` to ``u_reply_xbar``
     - hold, FF
     - +153.4
     - +154.0
   * - ``u_reply_xbar.g_lane[3].data_q[74]`` to ``u_lane3/reply_data[74]``
     - hold, FF
     - +83.4
     - +83.4

The two agree within 4 ps on every one. What is left is the lane's clock tree seen from a pin with slew:
the view holds it as a table over the input slew, flat timing computes it, and the paths out of ``u_lane0``,
whose pin has the most slew (26.5 ps), differ most. The worst paths of the whole tile are not between lanes
and top: on the views they are the input scan port stages at +30.5 ps, flat +22.4 ps, because flat timing
takes the mean clock arrival over the lanes' registers as well.

The routed tree (``make tile-clock-report`` and the same at FF, flow extraction) puts the lanes' flops
against the top's mean at:

.. list-table::
   :header-rows: 1

   * - lane
     - SS
     - TT
     - FF
   * - ``u_lane0``
     - +17.5 ps
     - +33.1 ps
     - +39.2 ps
   * - ``u_lane1``
     - +12.9 ps
     - +13.7 ps
     - +13.6 ps
   * - ``u_lane2``
     - -11.2 ps
     - -4.6 ps
     - -0.9 ps
   * - ``u_lane3``
     - -7.2 ps
     - +11.2 ps
     - +19.4 ps

``u_lane0`` is balanced at the tree stage (within 10 ps at SS on placement estimates) but drifts once routed,
most at FF, because its feed crosses ``u_lane1`` as one long wire, whose delay does not scale between
corners as the cells' does. Sign-off's extraction put its pin a further 29 ps later at SS (357.2 ps against
328.0 ps). Flat timing meets with that drift, so we left it.

What was tried and not kept
---------------------------

* A builder margin of 30 ps over the lanes' mean: the top's flops came 86 ps earlier, but ``u_lane0`` ended
  11 to 22 ps late after two bypasses.
* Balancing the lanes after the scan port stages' branch had been built: the branch's tap on ``u_lane0``'s
  feed then moved that pin 23 ps once the channel was legalised, so the branch is now built first.

Port budgets in the flat analysis
---------------------------------

In release 1.0 flat timing missed by 2.8 ps on an input port path, because the lanes' flops came 8 to
38 ps after the top's at SS and the flat analysis counts the port budgets from the mean over both. The
tree stage now aims the lane pins 21 ps earlier, the average by which its estimate had left them late,
and flat timing met setup at SS by 18.1 ps in functional mode (run record "Tile closure").
