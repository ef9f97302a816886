Lane sign-off: first whole run
==============================

This is the first whole sign-off run of ``btl_lane``, on the layout of the clock tree and routing record.
The detailed route had not closed, so the DEF still held the router's 69,749 violations, and the GDS was
streamed from that DEF. The run took 26 minutes.

::

    SIGNOFF FAIL btl_lane (not signed off): 20 passed; failed: mutants, structure, routing, drc, lvs,
    slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figures and findings
   * - placement, macros, grid, size, design
     - pass
     - utilization 53.4%, 34,884 placed cells, 4,952 um2 of cells
   * - rtl, equiv, crossings, bench, coverage
     - pass
     - netlist proved against the RTL with ``scan_en`` at 0
   * - clocks
     - pass
     - latency 340 ps at SS, skew 74 ps, port skew 32 ps, clock slew 32.4 ps
   * - power, ir
     - pass
     - 70.6 mW (62.3 mW in the memories), IR drop 0.57% (4.0 mV)
   * - sdc, constrained, exceptions, corners, parasitics
     - pass
     -
   * - routing
     - fail
     - 61,968 router markers, most of them end-of-line and cut spacing on M2 to M4
   * - drc
     - fail
     - 5,492 markers in five rules (M4.S.2 4,314, V4.S.1-2-3 733, M5.S.2 410), on 58 of 289 windows
   * - lvs
     - fail
     - 363 shorts, one of them VDD to VSS
   * - slack
     - fail
     - setup -172.9 ps (SS), -49.3 ps (TT), -0.4 ps (FF), hold -70.4 ps (SS), -46.9 ps (TT), -34.6 ps (FF)
   * - electrical
     - fail
     - 313 pins over the 320 ps slew limit at SS, 851 inputs meet a flop with no buffer
   * - structure
     - fail
     - six unread inputs, ``disp_query[138]`` to ``[143]``
   * - mutants
     - fail
     - 60% caught, 85% needed
   * - record
     - fail
     - ``runs/signoff.csv`` has no row for ``btl_lane``

Causes
------

The routing, drc and lvs failures all come from the unclosed route. Their markers lie in the band above
the memories and the east strip, where the router stopped, so they will not be judged until the route
closes.

The hold misses are on inputs, for example::

    fail hold/func/SS: -0.070391 ns (at least 0), fill_in_bank[0] to fill_out_bank[0]$_DFF_P_/D;
      1588 of 14038 endpoints miss, by 61.5 ns in all

The path has no hold cell at all. The route stage read the constraints before it had parasitics, so the
reference register for the port budgets came from latencies with no wire, and on the global routes the
flow read those inputs as met. The setup repair there then took out the hold cells that the clock tree
stage had added. Both stages now read the constraints again after estimating parasitics. The worst
setup misses are the ``fill_out`` outputs (-172.9 ps, 491 endpoints), whose wires detour through the
crowded band, and the port clock gates (-138.3 ps at ``u_fill_out_gate.u_icg_copy_21``).

The port buffer check wants a buffer between every switching input and its logic, and 851 inputs met
their flop directly. The detailed placement stage now buffers every input.

The unread inputs are the top bits of ``disp_query``, which the lane does not use. They need either an
``[[allow]]`` entry with its reason in the sign-off configuration or a change at the interface. The mutant
score and the missing record row belong to the testbench and to the recorded run.

Not checked
-----------

The flow fixes above (constraints after parasitics, input buffers) have not been through sign-off. The
hand-off views were not written, because extraction refuses a layout with shorts.

Second whole run: the routed lane
---------------------------------

The second whole run took the lane of the direct fill bus, routed with no violation left (run record
"Direct fill bus", commit d08e2b2), with its GDS and its views written from the routed database. The
verdict was FAIL only because three rows of the pending list (routing, DRC, LVS) no longer had anything
under them; the rows were removed. Two checks stay open::

    OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 24 pins over; worst load_slew4229/A 0.5191 ns (at most 0.32)
    OPEN  slack        33 of 36 items passed
          fail setup/func/SS: -0.007032 ns, disp_query[96] to disp_query_q[96]$_DFF_P_/D; 13 of 12883 endpoints miss
          fail hold/func/SS: -0.002768 ns, fill_in_data[87] to fill_data_q[87]$_DFF_P_/D; 2 of 12883 endpoints miss

.. list-table::
   :header-rows: 1

   * - figure
     - first run (unclosed route)
     - second run
   * - router violations, DRC markers judged, LVS
     - 61,968, 5,492, 363 shorts
     - 0, 0, pass
   * - setup slack at SS, TT, FF
     - -172.9 ps at SS
     - -7.0, +54.1, +82.2 ps
   * - hold slack at SS, TT, FF
     - -70.4 ps at SS, -34.6 ps at FF
     - -2.8, +15.0, +9.2 ps
   * - clock latency, skew, port skew, clock slew
     - 74 ps skew, 32 ps port skew, 32.4 ps
     - 305 ps, 76 ps, 22 ps, 35.9 ps
   * - utilization, cells placed
     -
     - 49.7%, 31,220
   * - power, IR drop
     - 70.6 mW, 0.57%
     - 69.8 mW (62.3 mW in the memories), 0.56%
   * - lines, branches, mutants (all, control)
     - 18 of 30 mutants
     - 99.6%, 98.1%, 28 of 30, 18 of 20
   * - equivalence, gate-level simulation
     - pass
     - pass (6 items), 24 of 24

An ECO round on the routed database that resized for setup and slew and added hold buffers only where hold
failed (1 buffer, 46 and 21 cells resized, 34 slew buffers, 172 nets routed again) had not closed its
reroute when it was stopped: the router still left between 76 and 202 same-net markers at the
top of the pointer column. The open slack and slew stand in the pending list.

Run again on the same layout with the stale rows removed and ``--record``, the verdict was::

    SIGNOFF OPEN btl_lane (not signed off): 25 passed; open: slack, electrical

Third whole run: after the timing ECO
-------------------------------------

The third whole run took the same routed lane after the timing ECO stage (run record "Lane timing ECO",
commit d35bf5a), which changed threshold voltages only. It was made with ``--record``. The verdict was FAIL
on one item, the pending row for slack, which no longer had a miss under it and was removed::

    SIGNOFF FAIL btl_lane (not signed off): 25 passed; failed: slack; open: electrical
          fail pending/*: nothing fails under the pending row btl_lane:slack: remove the row
    OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 9 pins over; worst load_slew4229/A 0.4825 ns (at most 0.32), load_slew4333/A 0.4613 ns (at most 0.32)
          fail slew/func/TT: 4 pins over; worst load_slew4229/A 0.4598 ns (at most 0.32)
          fail slew/func/FF: 3 pins over; worst load_slew4229/A 0.4479 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - figure
     - second run
     - third run
   * - setup slack at SS, TT, FF
     - -7.0, +54.1, +82.2 ps
     - +8.1, +64.8, +87.0 ps
   * - hold slack at SS, TT, FF
     - -2.8, +15.0, +9.2 ps
     - +7.3, +17.0, +9.2 ps
   * - pins over the slew limit at SS, TT, FF
     - 24 at SS
     - 9, 4, 3
   * - port skew at SS, clock slew at TT
     - 22 ps, 35.9 ps
     - 22 ps, 35.9 ps
   * - power, IR drop
     - 69.8 mW, 0.56%
     - 69.8 mW, 0.56%
   * - mutants (all, control)
     - 28 of 30, 18 of 20
     - 27 of 30, 18 of 20

Routing, DRC, LVS, equivalence with the RTL and the synthesized netlist, gate-level simulation (24 of 24)
and the other checks passed as before. One mutant fewer was caught (27 of 30, still over the bar of 85%);
the second run had set one mutant aside, and why the count moved was not analysed. The slew misses are the
detoured wires of the ECO record, and they stay open.
