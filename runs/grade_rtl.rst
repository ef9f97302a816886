RTL of the 1.1 GHz grade: registers at the query and read data inputs
======================================================================

Cause
-----

At 1.0 GHz the tile's worst setup paths are input port paths. In the release 1.2 sign-off the worst
is ``axi_rvalid`` into ``u_tracker.r_entry_q[3]`` with +16.4 ps at SS. The rest of the AXI read data
channel goes the same way, into the beat stage's entry lookup, the entries' beat counts and the enables
of the beat registers. Query data goes straight into the write port of the intake regfiles
(``fakeregfile_128x64`` through ``btl_rf_128x64``). Their 50 ps hold time at FF needs hold buffers against
the 0 ps minimum input delay, so those paths cannot give up their buffers to win setup back.

The port budgets stay in ps at the grade (AXI 500 ps, query and result 400 ps), so the whole 91 ps that
the shorter period takes comes off these paths. By that arithmetic the ``axi_rvalid`` path stands near
-75 ps at 0.909 ns. The plan ("Batched B+tree lookup tile: architecture", section "Speed grade 1.1 GHz")
and the review of the grade plan (row DR-14) expect a register at these inputs, with one cycle more on
intake and on fill.

Change
------

The grade's versions of three modules are in ``rtl/g11/``, with the same module names and the same ports.
``btl_tile`` is unchanged. The grade's file list is the one of ``design.json`` with ``rtl/btl_intake.sv``,
``rtl/btl_tracker.sv`` and ``rtl/btl_csr.sv`` replaced by their copies in ``rtl/g11/``, in the same
places. The frozen RTL and the 1.0 GHz grade's file list are untouched.

In ``btl_intake`` a port register takes the query at the handshake, and the query enters the FIFO or the
head register from it one cycle later. No skid place is needed, because the intake count leaves out the
port register and the ready flop is computed from the count with the port register's query included.
The handshake in the cycle only selects between a compare with 255 and one with 256, so ``query_valid``
meets no adder. The intake still holds at most 256 queries, and ``query_ready`` falls and rises at the
same fill levels as at 1.0 GHz.

In ``btl_tracker`` a two-place skid buffer sits in front of the beat stage. ``axi_rready`` is the
inverse of the skid place's valid flop, so a beat is taken whenever ``axi_rready`` is high, as AXI asks.
The front place feeds the beat stage where the pins did before, and the skid place takes a beat that
arrives while the front place is held. The entry lookup now reads the registered ID. Beats still move at
one a cycle, and each reaches the fill bus one cycle later.

``btl_csr`` counted the query handshake straight into its 10-bit query count. It now registers the
handshake first and counts the registered bit as busy, so ``STATUS.IDLE`` and the refusal of tree writes
change in the same cycles as at 1.0 GHz.

The new valid flops have the synchronous reset of the control flops around them. The new data registers
have no reset and sit behind clock gates, like the existing datapath registers. The change adds 1,182
flops (145 in the intake, 1,036 in the tracker, 1 in the registers) and three clock gates. Most of them
are the two 512-bit beat places, which should be placed beside the AXI pins.

Cycles and tests
----------------

The locked testbench ran each of the twelve plusarg sets of ``design.json`` as its own simulation, on
both file lists, with seed 1 and 4 threads. Every run passed at both grades.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - 1.0 GHz RTL
     - 1.1 GHz grade RTL
   * - ``batch_cycles`` (``+test=workload``)
     - 300
     - 288
     - 289
   * - ``step_cycles`` (``+test=step``)
     - 11
     - 11
     - 11
   * - ``hotleaf_cycles`` (``+test=hotleaf``)
     - 300
     - 286
     - 287
   * - runs passed
     - 12 of 12
     - 12 of 12
     - 12 of 12

The step figure is a difference of two latencies, so the extra intake cycle drops out of it. From the
grade's runs::

    FIGURE batch_cycles 289
    INFO one level 19 cycles, two levels 30 cycles
    FIGURE step_cycles 11
    INFO test=miss cycles 31399 queries 4212 results 4212 ARs 1936 beats 5808 error beats 0
    BENCH PASS

The bench never fills the intake (at most two queries are held in any run), so the ready flop at a full
intake was checked by a unit bench of ``btl_intake`` alone, kept in the build folder. It offers queries
at random, holds dispatch off until the intake is full and then lets it go. Both versions took and
dispatched 2,623 queries in order, held at most 256, and never showed ``query_ready`` with 256 held. A
probe of the skid buffer in the grade's miss run counted 58 cycles with a beat in the skid place and
``axi_rready`` low, so the held path is exercised. The lane level's bench copy of the tile, with its four
lane monitors, also passed the workload and miss runs on the grade's modules.

Lint of the grade's file list with top ``btl_tile``, in the simulator with all lints and in a second
SystemVerilog front end, gave no message on the new files. The second front end reported::

    Build succeeded: 0 errors, 0 warnings

Other ports
-----------

The remaining outputs come from flops. ``query_ready``, ``result_valid`` and ``axi_arvalid`` are flops
ANDed with the reset synchronizer's output, ``result_data``, ``axi_arid`` and ``axi_araddr`` are flops,
and the other AR fields are constants. At 1.0 GHz ``axi_rready`` came from the beat stage's go decision
(the step crossbar's second pass and the slot check), and in the grade it is a flop.

Two inputs still reach logic past one gate. ``result_ready`` is the deeper one. In ``btl_result`` it
decides the output stage's pop, and from there the regfile read and write enables, the buffer pointers
and count, the output stage's clock gates and the reservation count with its ready compare. It also
feeds the query count in ``btl_csr``. Its regfile enables carry the same 50 ps hold time against a 0 ps
minimum as the intake's data did. The review named none of these paths, so they had at least 16.4 ps at
1.0 GHz, but nothing here shows that they have 91 ps. ``axi_arready`` passes two gates (the AR advance and
load terms) to the enables of about 106 flops, the AR stage, the AR registers, the entries' pending bits
and the AR arbiter's mask. It is shallow but wide.

Not run
-------

Synthesis, layout, timing at 0.909 ns, equivalence, coverage, mutants and gate-level simulation were not
run on the grade's RTL. They belong to the sign-off of ``btl_tile_g11``, which also has to confirm the
slack of the registered ports and of ``result_ready`` and ``axi_arready``. The timing of the release 1.2
layouts at 0.909 ns, which the review asks for as the reason for this change, was not in hand here. The
grade's design description is not part of this change.

Second change: no port at a clock gate, and a registered result port
====================================================================

Cause
-----

The grade's first tile layout, routed at 0.909 ns, missed setup on input port paths at SS (pass 1 of
the tree loop, route stage). ``axi_rvalid`` reached the enables of the clock gates
``u_tracker.u_beat_data_gate`` and ``u_tracker.u_skid_data_gate`` and missed by 1.3 ps and 0.7 ps. A
clock gate is clocked about 150 to 250 ps ahead of its registers in the tree, so a port that drives its
enable loses that much of its budget. ``query_valid`` drove ``u_intake.u_port_gate`` in the same way.
``result_ready`` missed by 10.9 ps before repair. In ``btl_result`` it made the pop, which fed the FIFO
read, the pointers and count, the output stage's clock gates and the reservation count behind
``reserve_ready``, and in ``btl_csr`` it fed the query count.

Change
------

The beat place of the tracker's skid buffer now loads whenever it is free, and the skid place whenever
the front is held and the skid is empty. The data on the pins goes in whether or not a beat is there, and
the valid flops, which still see ``axi_rvalid``, say whether one was. Neither enable depends on a port.
The intake's port register likewise loads whenever the ready flop is set, and ``port_valid`` tracks the
query. We also let the AR stage move only into an empty AR register, so that ``axi_arready`` reaches the
AR valid flop alone and no longer the enables of about 106 flops. An AR can then leave every second
cycle, which still outruns three beats per AR.

The grade now has its own ``btl_result`` in ``rtl/g11/``. The two-place output stage that prefetches the
FIFO stays as it was, but it feeds a two-place port stage instead of the port. The port stage takes a
result whenever its skid place is empty, so the pop of the output stage and everything behind it come
from flops. ``result_ready`` only decides whether the port place holds, through one mux in front of the
data flops and the valid flops. Both port places load on enables from flops. ``result_valid`` and
``result_data`` come straight from the port place. A reserved place is now given back one cycle after
the handshake, from a flop, so the reservation still covers each result until it leaves the tile, and
dispatch still sees 256 places in all, the two new ones included. ``btl_csr`` registers the result
handshake as it does the query handshake. Its idle compare allows for a result in that register, so
``STATUS.IDLE`` changes in the same cycles as before.

This replaces the account of ``result_ready`` and ``axi_arready`` under "Other ports" above. Each input
now reaches only the data or valid inputs of flops, through at most a small mux. The AXI read data pins
go to the two beat places, and ``axi_rvalid`` to their valid flops. ``query_data`` goes to the port
register, and ``query_valid`` to ``port_valid``, the ready flop's select and the registered accept in
``btl_csr``. ``result_ready`` goes to the port stage and to two registered handshake bits. The register
port's inputs reach its hold registers and state flops on ``cfg_clk``, which are unchanged.

The change adds 260 flops (two 128-bit port places, three control flops in ``btl_result`` and one in
``btl_csr``) and two clock gates. Every result takes one cycle more to the port. After a handshake at a
full reservation count, ``reserve_ready`` rises one cycle later than before.

Cycles and tests
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - first change
     - second change
   * - ``batch_cycles``
     - 300
     - 289
     - 290
   * - ``step_cycles``
     - 11
     - 11
     - 11
   * - ``hotleaf_cycles``
     - 300
     - 287
     - 288
   * - runs passed
     - 12 of 12
     - 12 of 12
     - 12 of 12

All twelve plusarg sets of ``design.json`` passed on the grade's file list, each as its own simulation
with seed 1 and 4 threads. The lane level's bench copy of the tile with its lane monitors passed the
workload and miss runs on the grade's modules. From the grade's runs::

    FIGURE batch_cycles 290
    FIGURE hotleaf_cycles 288
    INFO test=backpressure cycles 6294 queries 1156 results 1156 ARs 667 beats 2001 error beats 0
    BENCH PASS

A unit bench of ``btl_result`` alone, kept in the build folder, drives reservations and lane results at
random, holds ``result_ready`` at 0 until 256 places are reserved and then runs it at 10 to 100 percent.
It checks that every result leaves once and in order per lane, that ``result_valid`` and
``result_data`` hold until the handshake, and that ``reserve_ready`` is never 1 with 256 results
outstanding. Both versions passed with about 10,700 results, at most 256 outstanding and no error. The
intake's unit bench also passed again on the grade's intake. Lint of the grade's file list with top
``btl_tile`` gave no message on the grade's files, in the simulator and in the second front end.

Not run
-------

Synthesis, layout, timing at 0.909 ns, equivalence and gate-level simulation were not run on this change,
so the slack of the new port paths is not yet shown. The AR change and the port stage's 128-bit hold mux
are not covered by any timing report here.
