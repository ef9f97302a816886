Hold buffers in the top
=======================

Release 1.0.1's top grew from 27,192 cells at synthesis to 60,932 routed, and 13,433 of them were hold
buffers (make tile-cell-kinds on the routed tile of commit ccaf8ef). The tree stage added 8,852 of them on
its placement estimate and the route stage 4,581 more on global routes, both with a margin of 5 ps. Timed in
the layout session on sign-off's extraction of that tile, the hold slack at the output of each hold buffer
showed how far repair had gone past its aim::

    hold slack at the buffer's output   10-20 ps   20-30 ps   30-50 ps   50-80 ps   over 80 ps
    hold buffers                           510      4,346      5,272      2,541        764

So 8,577 buffers stood on paths with 30 ps or more of hold at sign-off, and 10,351 could each have come
out alone with 10 ps left. The estimates read the clock at the registers 20 to 40 ps away from sign-off in
either direction (run record "Wire values correlated with sign-off's extraction"), and hold repair at each
stage pads for the worse of them. By path group the buffers were on scan shift paths (5,606), inputs of the
top (3,604), the inner lanes' outputs (1,384), inputs into the regfiles (1,322), the top's own paths (786)
and the top into the regfiles (731).

Causes and fixes
----------------

Scan shift paths. The chains were stitched by place before the tree was built, so neighbouring flops sat
on different leaves (7,918 leaf changes along chains 16 to 19) and behind different clock gates (7,099).
The chains are now stitched again by gate and leaf right after the tree is built (run record "Tile scan
chains ordered by clock leaf"): 533 leaf changes and 54 gate changes. The buffers on scan shift paths fell from
5,606 to 67.

Delay cells. Hold repair in the tile may now use the HB delay cells, as the lane's does, so one cell
covers what took three or four BUFx2 or BUFx4. The tree stage's hold cells fell from 8,852 to about 5,400
with the old chain order.

Padding beyond what sign-off asks. After detailed routing, the route stage now extracts the tile as
sign-off does (OpenROAD's extraction of the written DEF, equal to sign-off's SPEF line for line), reads the
constraints again so that the port budgets count from the mean on those wires, and takes out each hold
buffer whose paths keep 15 ps of hold at FF and at SS without it, the most padded first. The loss at FF is
read from the early arrivals and at SS from the late ones. A buffer behind a delay cell stays if it drives
more than 4 fF, since one such merge left a delay cell driving 301 ps of slew. The router then connects the
merged nets. A second extraction follows, on which the ends under 10 ps get buffers again: the trim reads
each merged wire without parasitics, and global route's estimate leaves some inputs short at FF.

Setup. Taking buffers out gives their paths back setup. The last setup misses are mended on a third
extraction by changing cells on paths under 15 ps at SS to their SLVT twins, which have the same footprint
and pins and need no new wires, wherever every pin of the cell keeps 25 ps of hold.

Figures
-------

The trials (rows in ``runs/runs.csv``) were judged on sign-off's extraction in the layout session, which
read within 1 ps of sign-off's own figures where both were run.

.. list-table::
   :header-rows: 1

   * - tile
     - hold cells in the top
     - setup at SS
     - hold at FF
     - load pins over 300 ps
   * - release 1.0.1 (sign-off)
     - 13,433
     - +10.0 ps
     - +9.5 ps
     - 4
   * - delay cells and the trim, old chain order (T2)
     - 8,285
     - +13.8 ps
     - +5.6 ps
     - 1
   * - chains by gate and leaf, trim, repair at 12 ps on a second extraction (F1)
     - 5,005
     - -5.7 ps
     - +18.1 ps
     - 213
   * - the same with repair at 10 ps and straight crossings (F1b)
     - 4,659
     - -6.8 ps
     - +16.4 ps
     - 6
   * - F1b with SLVT twins for setup (F1c), sign-off's slack and electrical groups
     - 4,659
     - +14.2 ps
     - +15.9 ps
     - 0 (worst 293.1 ps)
   * - the old chain order with the same route stage (F0c)
     - 10,822
     - +15.1 ps
     - +16.6 ps
     - 0

The routed top of F1c holds 51,626 cells against 60,932. Its 4,659 hold cells, by the cause that the
counting script gives them:

.. list-table::
   :header-rows: 1

   * - group
     - hold cells
     - cause
   * - inside the top
     - 2,988
     - paths between the top's own registers behind different clock gates or leaves, and into the
       tracker's registers, which the tree clocks later than their neighbours
   * - top into the regfiles
     - 608
     - the regfiles' 50 ps hold time, against write data from nearby registers
   * - input ports of the top
     - 541
     - registers clocked later than the mean that the input budgets count from (``axi_rdata``,
       ``query_data``)
   * - inner lanes into the top
     - 455
     - ``u_lane1`` and ``u_lane2`` outputs into the step crossbar and result buffer, whose registers are
       clocked later than the lanes' flops
   * - scan shift paths
     - 67
     - chains that change gate or leaf where the chain order allows nothing else

What was tried and not kept
---------------------------

* A trim that took a buffer's loss at SS as 2.5 times its delay at FF, with one extraction and no repair
  after it: the merged wires' missing parasitics and the slow corner's larger loss left hold at 3 to 6 ps
  (T1, T2, T7, C1, C2).
* Repair at 12 ps on the second extraction: it added 3,614 cells on the old chain order (F0, 11,937 hold
  cells), so the margin is 10 ps.
* Clocking the port registers and the regfiles by their budgets and hold times, proposed as an alternative,
  was not tried: the trim reached the target without it.
