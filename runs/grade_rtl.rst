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
