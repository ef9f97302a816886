Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it by reading and arithmetic, and nothing was simulated or laid
out. A second review of the same kind, also before design work, took the plan
as fixed after the first. Each of its findings (DR-13 to DR-18) held for that
plan. The plan was fixed for each finding. DR-19 to DR-22 came later, from
the lane's route and from the review of the direct fill bus against the
routed lane and the tile's global route (run records "Lane clock tree and
routing" and "Review of the direct fill bus"). DR-23 to DR-27 came from a
review of the changed plan of the same kind as the first two, and from the
lane's clock tree with the change. DR-28 to DR-32 came from a review of the
same kind of the tracker's table of present marks, made on the changed plan
after its RTL was written. Runs of the testbench are
named by their plusarg.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The leaf compare used carry-in 1 for the high key too, so a leaf
       matched low <= key < high. A point query for 40 on a leaf holding 20,
       40 and 60 got an empty mask.
     - serious
     - The low key's carry-in is the leaf flag and the high key's is always
       0. Mask bit k is the low carry and not the high carry, within the key
       count.
     - ``+test=workload`` (point queries on stored keys), ``+test=range``
       (high key equal to a stored key), reference model self-test
   * - DR-2
     - Two banks could reply to one lane in one cycle, and a leaf result had
       nowhere to wait while the result writer served another lane. The lost
       reply left its context waiting for ever.
     - serious
     - The request crossbar grants at most one step of each source lane a
       cycle and bank pipelines have a fixed latency. Leaf results wait in
       the lane under credits, and tag and opcode are kept in per-context
       flops.
     - assertions for one reply per lane per cycle and one reply per step,
       every tag returned once in ``+test=workload`` and ``+test=random``
   * - DR-3
     - A fill beat reaches the outer lanes one cycle later than the inner
       ones, so a beat in cycle f and a step to the same outer bank in
       cycle f+1 met at the single-port SRAM. The node was torn or the step
       lost.
     - serious
     - The top schedules each bank's SRAM cycle with that bank's own fill
       latency.
     - assertion that no SRAM reads and writes in one cycle, ``+test=miss``,
       ``+test=hotleaf``
   * - DR-4
     - A miss that checked the tags in the seven cycles before a fill ended
       reached the tracker after the wake and fetched the node again. Two
       slots got one tag, holds leaked and the tile hung once every fill of
       that bank waited.
     - serious
     - The bank checks tags at a fill's first beat and drops a duplicate.
       Holds are kept per slot, and no two valid tags are equal.
     - ``+test=miss`` (a miss 1 to 7 cycles before the last beat), assertion
       on unique tags, pipeline model in Murphi
   * - DR-5
     - A tree base write and a preload in mid-batch tore the root, left fill
       slots of the old tree and merged fetches across trees. Queries got
       wrong leaves with OK status.
     - serious
     - Tree configuration and preload are taken only while the tile is idle.
       Otherwise the write is acknowledged, ignored and sets the sticky
       refused bit. A preload flushes every fill slot first.
     - ``+test=config``
   * - DR-6
     - An AXI error on the third beat left 1,024 bits written and a claimed
       slot never released. During a preload it left a torn root that every
       later query used with OK status.
     - serious
     - The victim's tag is invalid from the first beat. An error leaves the
       slot invalid and free and wakes the entry with an error. The
       tree-valid flag is set after a preload only if every read was OKAY,
       and a preload error is sticky.
     - ``+test=errors`` (third-beat SLVERR 17 times in one bank, then a
       further miss there, and an error on the root preload)
   * - DR-7
     - Under a hot bank the steps took every SRAM cycle, a fill beat never
       got one, and the stalled R channel then blocked fills for every bank.
     - serious
     - A fill beat that has its slot takes the SRAM ahead of steps. Only a
       fill still waiting for a slot yields.
     - ``+test=hotleaf`` (misses in a hot-leaf stream, held to the bound in
       "Interface of the B+tree lookup tile", section "Misses"). A first
       bound of 150 cycles was a guess and was exceeded by 1 to 25 cycles on
       seeds 3 and 8 with fills still served. It was replaced by one derived
       from the arbitration (360 cycles).
   * - DR-8
     - Read as one crossing from ``u_lane0`` to ``u_lane3`` (543 um), a 60/40
       split of the lane port budget left the top 200 ps for about 500 ps of
       wire and logic.
     - serious
     - The crossbars register once in the top, so every lane-to-top crossing
       is one cycle of at most about 300 um. Lane ports give 80% of the
       period outside the lane.
     - flat timing at SS from ``u_lane0`` to ``u_lane3``, lane sign-off with
       those budgets
   * - DR-9
     - Two columns of three SRAMs left 21.6 um at the column ends for every
       east-west wire of the lane. About 770 wires met about 700 tracks.
     - serious
     - Three columns of two along the south side leave a band of about 65 um.
       Key macros face the comparator channel and pointer macros the pin
       strip.
     - global route of the lane with its pins placed, overflow zero and the
       congestion map in the run record. Overflow was zero on the first
       placed netlist. With port buffers and the clock tree the band is over
       capacity again and the detailed route does not close, which is open
       (run record "Lane clock tree and routing").
   * - DR-10
     - With every key in one leaf and root steps sent to each lane's own
       bank, one bank took 320 steps and the batch about 340 cycles.
     - moderate
     - A root step may go to any bank, since every bank holds the root.
     - ``+test=hotleaf`` (all 256 keys in one leaf, at most 300 cycles)
   * - DR-11
     - A reset of ``clk`` alone assumed that the interconnect resets its
       port, and flops with a synchronous reset kept ``axi_arvalid`` and
       ``query_ready`` up until the next clock edge.
     - moderate
     - ``rst_n`` is the AXI interface's ARESETn, stated for the integrator.
       The handshake outputs are gated by the reset synchronizer's
       asynchronously asserted output.
     - ``+test=reset_clk`` (ports checked before any clock edge, a query in
       the first cycle after release)
   * - DR-12
     - Chosen by cell count alone, a lane estimated at 23,000 cells at 15
       would select 8, which leaves the banks no capacity for the 300-cycle
       batch (about 305 cycles).
     - moderate
     - The setting is the one nearest 20,000 lane cells among those that
       meet the workload goal.
     - first synthesis at 15 and 8 in the run records, ``+test=workload``
   * - DR-13
     - Read data of two fetches into one bank interleaved, and the bank's
       single fill state put beats of both nodes into one fill slot.
     - serious
     - The bank keeps slot, beat count and drop flag per ARID. A slot is
       excluded from replacement from its first beat to the end of its fill.
     - ``+test=interleave`` (the memory model interleaves beats), message
       model in Murphi
   * - DR-14
     - An AXI error on a duplicate fetch added its merge count to the present
       slot's hold, but its queries retired with fetch error and never
       released it. The slot was held for ever.
     - serious
     - A duplicate's merge count is added to the hold only after an all-OKAY
       last beat.
     - ``+test=errors`` (error on a duplicate of a resident node, after which
       the bank still frees its slots), message model in Murphi
   * - DR-15
     - The tile's IR-drop run counted only the top's own cells and regfiles,
       and left out the current its grid carries down to the lanes.
     - serious
     - The tile's sign-off configuration loads each lane instance's M5
       supply pins with the lane's full power (its SRAMs plus its logic and
       clock power). The 1.5% limit is kept.
     - IR-drop check of the tile's sign-off run
   * - DR-16
     - ``cfg_ack`` was gated by the ``clk`` reset synchronizer, whose release
       is timed to ``clk``. ``cfg_ack`` could then rise at any point of a
       ``cfg_clk`` cycle, with no synchronizer in its path.
     - moderate
     - A second reset synchronizer on ``cfg_clk``, fed by ``rst_n``, gates
       ``cfg_ack``. It opens only after the ``clk`` side's out-of-reset
       status has been synchronized into ``cfg_clk``.
     - ``+test=reset_clk`` (a request held through the reset),
       ``+test=reset_cfg``, crossings check of the sign-off
   * - DR-17
     - The tree configuration could change while the cached tree stayed
       valid. A pinned count raised after a preload, or a base written during
       a preload, left queries reading nodes that were never loaded.
     - serious
     - A preload counts as busy. Every accepted write to the tree base, root
       or pinned count clears the tree-valid flag.
     - ``+test=config``
   * - DR-18
     - Node 0 had no cache location when it was not the root, since it was
       neither pinned nor above the pinned range.
     - serious
     - The pinned range is nodes 1 to ``PINNED``. A non-root node 0 uses bank
       0's fill slots, and a cursor never points to node 0.
     - ``+test=miss`` (a tree with a moved root in which node 0 is an inner
       child)
   * - DR-19
     - The band above the memories was over capacity and the lane's detailed
       route did not close. The fill bus took 565 of the band's about 1,560
       M4 tracks twice, once entering at the inner edge (``fill_in``) and
       once leaving the outer edge (``fill_out``).
     - serious
     - The top's fill register drives ``fill_in`` of all four lanes.
       ``fill_out``, the lane's second fill register and its clock gate are
       removed, and the outer lanes' fill wires cross the inner lane on M6
       with their other signals. Every bank now writes a beat two cycles
       after it is loaded, and the outer banks' extra cycle of DR-3 is gone.
     - lane route, run record "Lane clock tree and routing" (not yet run
       with the change). ``+test=miss``, ``+test=interleave``,
       ``+test=errors`` and ``+test=workload`` at lane and tile level passed
       after the change, with the tile testbench at 16 of 16 items, 288
       batch cycles, 11 step cycles and 286 hot-leaf cycles.
   * - DR-20
     - With the lane's fill pins packed into 46 um of its inner edge, the 565
       fill wires of ``u_lane0`` could not cross ``u_lane1`` on M6 at their
       height. Of the 713 M6 tracks that the tile's global route counts
       there, 350 were already in use, which left 363.
     - serious
     - The lane's fill pins are interleaved with its dispatch and result
       pins, and all 1,550 signal pins are spread evenly over the whole
       inner edge. The fill, dispatch and result group then covers lane y 75
       to 171 um.
     - tile global route with these pins, run record "Direct fill bus"
       (1,311 nets over ``u_lane1`` on 2,666 M6 tracks, 562 tracks over the
       global router's reserve and none over the layer's tracks).
   * - DR-21
     - With ``SEPARATORS_PER_PASS`` below 15, a step granted to bank 0 in
       cycle 100 reads its SRAMs at the ends of cycles 102 and 103. A beat
       for bank 0 loaded at the end of cycle 101 is written at the end of
       cycle 103 on the direct bus, at the same edge as the second pass. The
       tracker held back beats only for the inner banks.
     - moderate
     - The tracker holds back a beat for any bank whose step is in its second
       pass, and a root beat while any bank's step is. The built design is
       one-pass.
     - no run recorded yet, because the testbench runs after the change
       were made on the one-pass build. On a two-pass build the assertion
       that no SRAM reads and writes in one cycle would catch the clash in
       ``+test=miss``.
   * - DR-22
     - The plan gave every crossing at most about 300 um of wire, but the
       top's fill register is about 470 um from the fill pins of
       ``u_lane3``.
     - minor
     - The plan gives the fill bus its own figure. With repeaters and
       clock-to-output the path takes about 435 ps of the 730 ps left outside
       the lane.
     - timing of the routed tile, run record "Tile clock tree and routing"
       (not done yet with the change)
   * - DR-23
     - ``fill_in_valid`` enables a clock gate at the lane pin and has 650 ps
       outside the lane (DR-24). From a register at tile x 379 um, y 14 um to
       the highest fill pins of ``u_lane3`` the wire is about 490 um, one
       span of 166 um over ``u_lane2`` cannot be repeated, and the register's
       clock-to-output at SS is 95 to 101 ps, so the path takes about 530 of
       the 580 ps left after uncertainty and derate.
     - medium
     - The budget is met with less margin than the plan first claimed. The
       fill valid register is placed by the tile's timing-driven placement,
       and the routed tile's timing is the judge.
     - timing of the routed tile (not done yet with the change)
   * - DR-24
     - The four valid inputs that enable a clock gate at the lane pin
       (``disp_valid``, ``bank_valid``, ``reply_valid``, ``fill_in_valid``)
       had 200 ps inside the lane like every other input. The gate needs
       64 ps of setup at SS and its clock arrives about 120 ps before the
       mean of its registers, so after the lane's clock tree the fill gates
       missed setup by 80 ps.
     - serious
     - These four inputs get 650 ps outside the lane and 350 ps inside. The
       crossbar and dispatch valids need about 360 ps in the top.
     - lane clock tree, run record "Direct fill bus"
   * - DR-25
     - The plan placed the fill pins "along the band", but an even spread of
       1,550 pins puts the fill, dispatch and result group at lane y 75 to
       171 um, so about 160 fill pins stand beside the pointer column.
     - low
     - The plan gives the pins' spread along the whole edge, and the fill
       wire lengths are taken from the routed tile.
     - tile global route, run record "Direct fill bus"
   * - DR-26
     - In a two-pass build, a root beat may load only after a cycle with no
       grant to any bank, so a stream of steps could hold it back and stall
       the AXI read channel.
     - low
     - none needed: root beats come only from a preload, which starts only
       while the tile is idle, and a query dispatched during a preload
       returns at once without a step (Interface, "Registers").
     - ``+test=config``
   * - DR-27
     - The lane boundary said that every input passes a flop at the pin,
       while four valid inputs drive a clock gate, and the two-pass rule
       named the step's second pass instead of the cycle after the grant.
     - low
     - The lane boundary lists the four gate enables with their budgets, and
       both documents state the rule by the cycle after the grant.
     - documents only
   * - DR-28
     - The plan let every read's close write a present mark. A read of node
       0x105 into bank 1 that ends with SLVERR leaves its slot invalid, yet
       a later miss on the node would find the mark, and the copy's beats
       would reach a bank that does not hold the node.
     - serious
     - Only a node fetch that ends without error writes a mark. Pinned and
       root reads write none.
     - ``+test=errors`` (a miss after third-beat SLVERR reads the node
       again), assertion that a read beat belongs to an open fetch
   * - DR-29
     - The plan did not say what a lookup sees in the cycle of a real first
       beat into the node's bank, nor in the cycle of the node's last beat,
       when the entry has stopped merging and the mark is not yet written.
       Built one way, the first copies a node that the beat may replace,
       and built the other, the second reads the node again.
     - moderate
     - A lookup in the cycle of a real first beat into the bank finds no
       mark. In the cycle of the last beat and the one after, the entry that
       fetched the node stands in for its mark.
     - ``+test=miss`` (the case on one leaf with 40 to 200-cycle reads,
       and a second query 0 to 39 cycles after a held last beat)
   * - DR-30
     - The merge rule named only an entry that is fetching the node. Two
       copies of one node, claimed in consecutive cycles while read beats
       fill every cycle, would both become reads at the next real first
       beat into the bank, two ARs for one node.
     - minor
     - A copy takes merges like a read until its last beat goes. The RTL
       already did so, and the plan now says it.
     - the memory model's check of no second AR for a node in flight, in
       every run
   * - DR-31
     - The plan did not say that the preload's flush clears the marks. A
       stale mark of the old tree's node 9 would let a miss after a new
       preload copy a node that the flushed bank no longer holds.
     - minor
     - The flush clears all 64 places.
     - ``+test=config`` (a preload drops filled nodes whose memory changed)
   * - DR-32
     - The interface said that only a miss reaching the tracker after another
       fetch into the bank has started reads the node again. A copy claimed
       earlier turns into a read when a real first beat goes to its bank
       before its own first beat, so the node is read again for a miss that
       came first.
     - minor
     - The interface now states the rule by the first beats: a node is read
       again only when another fetch into its bank has sent its first beat
       between the node's last beat and the first beat of the copy.
     - documents only

Review of the 1.1 GHz grade
---------------------------

The plan of the 1.1 GHz speed grade and its limits were reviewed once by reading and arithmetic against the
release 1.2 records, before the grade was laid out. Its findings carry the numbers DR-13 to DR-17 of that
review, which are not the DR-13 to DR-17 of the table above.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-13
     - The clock port skew was held to 50 ps, but sign-off takes 5% of the period on ASAP7, 45 ps at
       0.909 ns. The scan port stages, 28 ps early at SS and 26 ps late at FF in release 1.2, keep only
       about 17 ps.
     - serious
     - The grade's port skew limit is 45 ps at every corner, in the release table. The stages stay aimed
       at the mean of their SS and FF arrivals, which splits the 45 ps evenly.
     - sign-off's clocks group of ``btl_tile_g11`` and the tree loop's table (run record "Release 1.3")
   * - DR-14
     - The tile's worst paths at 1.0 GHz were input port paths with 16 ps to spare, which lose the whole
       91 ps at 0.909 ns with the budgets in ps.
     - serious
     - Registers at the query pins, a skid buffer on the AXI read channel and a register stage at the
       result port, for the grade alone through its file list. The workload stays within 300 cycles (290)
       and the node step within 11 (11).
     - run records "What the 1.1 GHz grade costs on the release 1.2 layouts" and "RTL of the 1.1 GHz
       grade", setup at SS and hold at FF at sign-off of ``btl_tile_g11``, ``+test=workload`` and
       ``+test=step``
   * - DR-15
     - The integration notes gave the chip's grid up to 1.0% on top of the tile's 1.5%, which left out
       the lane's 1.0% on the same path.
     - serious
     - The 2.5% runs from the tile's M8 and M9 straps to any cell, lane drop included. The notes state
       the measured sum of lane and tile drop at each grade and offer the chip no share of it.
     - static IR drop of both levels at both grades, integration notes "Power"
   * - DR-16
     - The grade's limit binds every ``set_max_delay``, and the reset ports were bounded at 1.0 ns too.
     - moderate
     - Every ``set_max_delay`` of the grade, the reset ports' included, is 909 ps.
     - sign-off's sdc group of ``btl_tile_g11``
   * - DR-17
     - Scaling hold floors and the tree's insertion aims with the period would move the aims by about
       30 ps and shift the hold split between lane and top.
     - moderate
     - Hold floors, hold margins and insertion aims stay in ps at both grades. Only setup budgets and
       setup repair margins follow the period.
     - hold at FF of both levels at the grade, the tree loop's table
