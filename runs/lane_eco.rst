Lane timing ECO
===============

The routed lane of the run record "Direct fill bus" missed setup and hold by a few picoseconds at SS and
the slew limit on 24 pins (sign-off, second run). This round added an ECO stage after the finishing stage
and tried five ways to mend the misses on the routed database. The figures are the ECO stage's own timing
on its extracted wires, with all three corners loaded and the constraints read after the parasitics.

Cause
-----

Every slew miss sits on a wire that the detailed router led a long way round. The worst nets run 2.5 to
4.5 times their half-perimeter:

.. list-table::
   :header-rows: 1

   * - net
     - driver
     - half-perimeter (um)
     - routed length (um)
   * - ``net2466``
     - ``rebuffer2466`` (BUFx6f)
     - 182
     - 428
   * - ``net4228``
     - ``load_slew4228`` (BUFx3)
     - 97
     - 233
   * - ``net6601``
     - ``load_slew7034`` (BUFx2)
     - 63
     - 277
   * - ``_12316_``
     - ``_30327_`` (INVx1)
     - 39
     - 147

Their drivers stand in the east strip, most of them within 10 um of the top of the pointer column (x 120
to 131 um, y 88 to 106 um), where the wires of the pointer memories turn from the strip into the band.
Global route saw none of these detours, so repair on global routes could not allow for them.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - nets routed again
     - router result
     - setup / hold at SS
     - slew pins
   * - finished layout
     -
     -
     - 0
     - -9.1 / -2.1 ps
     - 31
   * - 1
     - slew buffers and sizes, flavours, all in one incremental routing session
     - 532 (overflow 128, 461 wires taken)
     - stuck at 76 to 110, same-net, at the top of the pointer column
     -
     -
   * - 2
     - flavours outside the session, 28 slew buffers, overflow allowed
     - 46
     - 1,046, then 50, then 12,313: not converging
     -
     -
   * - 3
     - as 2, every wire taken up, old guides
     - all
     - 66,773 to 23,301, the router gave up
     -
     -
   * - 4
     - as 2, every wire taken up, global route again
     - all
     - 0
     - -51.4 / +0.7 ps
     - 31
   * - 5
     - flavours only, no wire changed
     - none
     - 0 (unchanged)
     - +8.0 / +8.1 ps
     - 12
   * - corner
     - soft blockage at the corner, new layout from the floorplan
     - all
     - 0
     - -82.9 / +7.2 ps (-14.4 ps at FF)
     - 58

Attempt 4 routed clean, but the router's detours moved to other nets: a fill input then read -51.4 ps
behind a delay cell whose output slew was 167 ps, and 31 pins broke the slew limit again. Every reroute
through that corner redraws the detours, so the stage kept attempt 5.

The stage changes 21 drivers of slow wires to SLVT, 182 cells for setup by the repair's threshold-voltage
moves, 9 registers and a delay cell that the repair leaves out, and two input buffers of fill data two
steps slower (SLVT to RVT) for hold. SLVT cells are 9.6% of the standard cells (limit 25%). Twelve pins stay over the slew limit, worst
``hold10949/A`` at 463 ps, all on the detoured nets above.

Room at the corner
------------------

One new layout of the lane tried to give the router room at the corner: a soft placement blockage of 28 by
20 um over the column's north-east corner, from the floorplan on. It routed with 0 violations, but the
finished layout was worse everywhere: setup -82.9 ps at SS, hold -14.4 ps at FF and 58 slew misses up to
1,203 ps, most of them on hold buffers pushed away from the pins they serve. It was not kept.

What is open
------------

Twelve pins over the slew limit in the stage's own timing (nine at SS in sign-off). They need a floorplan
that gives the pointer column's wires a shorter way into the band, which this round did not find.

Pictures
--------

The pictures below are of the lane that this record ends with (attempt 5). They were made from the build
with ``make lane-route-image`` and ``make lane-congestion-image``, which write full-size pictures into the
lane's build folder and cut copies for the repository.

.. figure:: ../doc/images/lane_routed.png
   :width: 600

   Routed lane, signal wires on M4 (green) and M5 (red) over the cells, supply nets left out
   (``make lane-route-image``).

.. figure:: ../doc/images/lane_corner.png
   :width: 600

   The pointer column's north-east corner, x 110 to 140 um and y 80 to 115 um (``make lane-route-image``).
   The top of ``u_node_ram_5`` is at y 94.2 um and its pin edge at x 126.1 um. The pin strip east of the
   column is filled with M5, and the band's M4 wires meet it just above the column, where the pointer
   memories' wires turn from the strip into the band.

.. figure:: ../doc/images/lane_congestion.png
   :width: 600

   Global route congestion after the repair on global routes, each gcell coloured by the worse of its
   horizontal and vertical use over capacity, blue below half, yellow at 80% and red at 100%. Macros are
   grey (``make lane-congestion-image``). No gcell is over capacity, but in the corner window above 72% of
   the gcells are at 80% or more, with a mean of 86%.
