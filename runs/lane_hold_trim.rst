Lane hold trim on sign-off's extraction
=======================================

The lane's worst setup paths at SS ran from its inputs into their port flops. In the release sign-off
(commit ccaf8ef) the five worst were bank_data inputs, with 9.1 ps at best, while each of them kept over
45 ps of hold at SS. The run record "Lane port flops and input hold delay" traced this to the two hold
repairs, which pad ends that already meet their margin. This round takes the padding out again on the
routed lane, where the wires are known.

Failing lines
-------------

From timing/func/SS/setup.rpt of the release sign-off (times in ns)::

    1.1576 ^ bank_data[94] (in)
    1.1861 ^ hold15027/Y (HB1xp67_ASAP7_75t_R)
    1.2172 ^ input5132/Y (HB1xp67_ASAP7_75t_R)
    1.2925 ^ bank_data_q[94]$_DFF_P_/CLK                    (capture, early)
    0.0091   slack (MET)

The same path keeps 45.1 ps of hold at SS and 44.6 ps at FF on sign-off's parasitics.

Cause
-----

The route stage's hold repair works on global-route estimates with a margin of 5 ps, and it pads every
end it touches. On the input paths setup and hold at SS add up to a fixed 47 to 62 ps, so what hold keeps
beyond need is lost to setup. The ECO stage could not be left to mend narrow hold ends, because its setup
repair put in hold buffers of its own and so took the routed wires off the nets it cut.

Fix
---

The route stage now writes the routed lane as DEF and extracts it exactly as sign-off does
(flow/lane/extract.tcl, OpenROAD's extraction with the kit's rules and sign-off's cut resistances). On the
released lane this SPEF equals sign-off's line for line below the header. The session reads it at SS and
FF, reads the constraints again so that the port budgets count from the mean clock arrival on those wires,
and then works in two steps.

#. Every hold buffer is taken out, most padded first, if all paths through it keep 15 ps of hold at both
   corners without it. Its loss at each corner is its delay on the worst hold path through it, plus 1 ps.
   The joined nets lose their wires, and incremental global route and detailed route wire them again.
#. On each input path still under 25 ps of setup at SS, the buffers and delay cells take a faster
   flavour, one step at a time, as long as hold through them keeps 15 ps at both corners. The flavours
   share one layout, so no wire changes.

In the ECO stage, setup repair now runs with buffers and delay cells barred, and the stage stops if that
repair adds a cell. The drivers of wires over 300 ps of slew in that session take the fastest flavour, 20
ps short of the limit, because sign-off reads those wires a few picoseconds slower.

On the routed lane, 1,321 of the 1,985 hold buffers came out (of those kept, 538 failed the floor at
either corner outright, 94 at SS, 21 at FF, and 11 stayed ahead of delay cells they would otherwise load).
The second detailed route ended with no violations. The flavour step changed 632 cells on 893 ends.

Results
-------

Sign-off figures, func mode. Hold cells are the instances named hold*, delay cells the HB cells.

=========================  ===========  ==========  ==========  ===========  ==========  ===========
Run                        Setup SS     Hold SS     Hold FF     Worst slew   Hold        Delay
                           (ps)         (ps)        (ps)        (ps)         cells       cells
=========================  ===========  ==========  ==========  ===========  ==========  ===========
release (ccaf8ef)          9.1          16.4        8.1         305.1        1,985       1,893
trim, loss 2.5 x FF        9.7          16.9        8.1         306.9        684         1,406
trim, loss per corner      10.7         16.9        8.1         306.9        664         1,388
trim and flavours          20.6         16.4        8.1         306.9        664         1,388
and slew aim 300 ps        20.6         16.4        8.1         295.3        664         1,388
=========================  ===========  ==========  ==========  ===========  ==========  ===========

The two trim rows come from sign-off's slack, electrical and clocks groups (build/so_trim1 and so_trim2),
the others from whole sign-off runs (the last two in build/so_full). The worst setup paths at SS are inputs again, now with 20.6 ps (disp_query[42] into
disp_query_q[42]) and up. Hold at SS still binds on an input (fill_in_data[461], 16.4 ps). Hold at FF binds
on the internal path from fill_node_q[9] to fill_node_q[12], at 8.1 ps as in the release, and the trim
doesn't reach it. The worst slew is now 295.3 ps, on the scan enable of u_context_store.issue_context[2].
The fourth run failed only its record check, because the cell area fell from 4,655 to 4,561 um2. The
last run wrote runs/signoff.csv again and passed every check (SIGNOFF PASS, 28 checks).

The lane's interface is unchanged. The abstract equals the release's byte for byte, and the three timing
views have the same pins and arcs. Each of the 5,522 scan flops takes its scan input from the same flop
or port as before, with the same inversion. The ECO revision's patch still applies to the new lane (make
lane-eco): it added 3 cells and moved none.

Tried and not kept
------------------

The first trim took a buffer's loss at SS as 2.5 times its delay at FF. On the bank_data inputs that is 31
ps against a true 28 ps, and it kept every buffer whose removal would leave 15 to 17 ps of hold. It took
out 1,301 buffers, and setup at SS moved only from 9.1 to 9.7 ps. Reading the loss off the hold path at
each corner took out 20 more and left the worst inputs with a single buffer of about 33 ps that the floor
did not allow to come out (10.7 ps). The flavour step closed that gap.

The worst slew rose from 305.1 to 306.9 ps on hold14593/A, since a hold buffer ahead of its driver
(rebuffer12090) came out. The ECO stage's slew aim of 300 ps was added for that, and it took rebuffer12090
and rebuffer12069 to SLVT. With that aim over every pin, the ECO session's report also lists the
memories' data pins (up to 1 ns, under the memories' own limits), so pins on the memories are left out.

Not run
-------

The ECO revision's lane views and GDS (make lane-eco-gds lane-eco-views), its synthesis and its sign-off,
and the tile, which still holds the release lane's views.

The tile on the trimmed lane
----------------------------

The tile was then built on the trimmed lane's views with the release 1.1 tile flow (commit 75f9b18), from
its floorplan on, since the placement reads the lane's view. The tree builder gave a tree about 60 ps longer
than on the release lane (the top's flops at 712 to 815 ps at SS in the tree stage's estimate, against 654
to 729 ps), and on sign-off's extraction of the routed tile, timed in the layout session, setup at SS
missed::

    scan_in_q[15]  -> u_lane3/scan_in[3]    -26.0 ps   (730 ps of repeaters across the tile, all SLVT)
    scan_in[17]    -> scan_in_q[17]         -10.6 ps
    scan_in[12]    -> scan_in_q[12]          -8.1 ps

Three load pins also read 355 to 358 ps. The scan port stages' branch aims by an offset measured on the
release tile (run record "Wire values correlated with sign-off's extraction"), which no longer held on the
longer tree. There was no time for another attempt before the release run, so the lane flow went back to
release 1.0.1's (commit f71508d) and release 1.1 keeps the signed-off lane. The lane's targets of this item
(setup at SS at least +20 ps, hold at FF at least +8 ps) stay open in ``signoff/pending``.

Third attempt
-------------

The trim came back (commit 13a8f0f reverts f71508d) on the lane with spare cells (run record "Spare cells
in the lane"), and the lane was built through the whole flow. Two things went differently from the second
attempt.

The tree stage added 137 hold cells where the release run had added 1,186, and the lane
reached the route stage with 604 hold buffers instead of about 1,985. In the release run the tree stage
began with the high-key regfile's write data 46 ps short of hold, and this time its worst end was a spare
flop's scan input at 17 ps short. We did not trace the difference further. With less padding, the trim
took out 166 buffers (of those kept, 380 failed the floor outright, 10 at FF, 33 at SS, and 15 stood next
to a spare flop), and the flavour step changed 716 cells on 1,015 ends. Sign-off then read setup at SS
+21.9 ps and hold at FF only +6.5 ps, on scan inputs such as ``result_data[18]`` into
``fill_data_q[278]/SI``, which no repair had reached with its 5 ps margin on estimated wires.

So the route stage now sets a hold floor on the same extraction. After the trim and the flavour steps,
every end under 10 ps at SS or FF gets hold cells, resizing is held to the same footprint, and every other
cell is locked while the new ones are legalized, so that no routed pin moves. This added 43 cells and took
hold at FF on that extraction from 6.4 to 10.0 ps. Its nets are routed with the trim's in the second
detailed route, which ended with no violations.

The ECO stage's setup repair then swapped four cells and stopped in its closing hold step, which wanted a
buffer while buffers are barred. The stage now keeps the swaps and leaves that step to its flavour steps,
which found no end under their margins. Hold at FF in the stage's own timing was 9.0 ps after the swaps.

=========================  ===========  ==========  ==========  ===========  ==========  ===========
Run                        Setup SS     Hold SS     Hold FF     Worst slew   Hold        Delay
                           (ps)         (ps)        (ps)        (ps)         cells       cells
=========================  ===========  ==========  ==========  ===========  ==========  ===========
release 1.1                9.1          16.4        8.1         305.1        1,985       1,893
spares and trim            21.9         17.1        6.5         301.8        438         1,352
and hold floor of 10 ps    21.8         17.0        8.9         302.0        481         1,395
=========================  ===========  ==========  ==========  ===========  ==========  ===========

The first two rows of this attempt come from sign-off's slack, electrical and clocks groups, the last from
the whole sign-off run. Its record check failed only on the cell area (4,554.3 against 4,655.1 um2, 2.2%
under), so the figures were recorded again, and the next whole run passed all 28 checks. The worst setup end at SS is an input again
(``fill_in_data[60]`` into ``fill_data_q[60]``), and the worst hold end at FF is the scan input of
``fill_data_q[338]``. The lane's abstract equals the
release's, and the mean clock arrival at its flops is 9.7 ps later at SS and 7.6 ps later at FF, with the
27 spare flops on the tree. The tile was not built on these views.

The release 1.2 run rebuilt this lane from an empty build folder with the same figures, and built the tile
on its views: the tile signed off with setup at SS +16.4 ps and hold at FF +16.4 ps, and flat timing of the
tile with its four lanes read setup at SS +18.9 ps and hold at FF +8.9 ps in functional mode (run record
"Release 1.0", section "Release 1.2"). The target of this third attempt, lane setup at SS at least +20 ps
and hold at FF at least +8 ps, is met (+21.8 and +8.9 ps), so ``lane_port_setup`` left the pending list.
