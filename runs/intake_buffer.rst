The intake buffer, written by no run of the bench
=================================================

Cause
-----

A fault that writes the low key into column 1 of the intake buffer and leaves column 0 undriven passed all
twelve runs at both grades. Verilator, which runs the bench in sign-off, gives the undriven column zeros and
warns only, so every query that went through the buffer would have looked up key 0. No run ever put a query
there. The bench gave each query a tag of its own and waited for a free tag before the next, so it never
had more than 256 queries in the tile, and the tile holds 256 in progress (64 contexts in each of four
lanes, 256 result places). Every query therefore found the buffer empty and went straight to the head
register. Line and branch coverage did not show the gap. The buffer's write side is continuous assignments
and regfile pins, which they don't count, and sign-off's list of uncovered points at commit 7ef12ec did not
name the head register's load from a regfile read, although no run loaded it after reset.

We counted this with a copy of the intake RTL that prints its buffer writes, in scratch only. At commit
7ef12ec the twelve runs at 1.0 GHz (seed 1) wrote the buffer 0 times and never stalled dispatch. The same
held for ``backpressure``, ``random`` and ``miss`` at 1.1 GHz with the ECO bench.

Change (commits d7af317 and 2992df0)
------------------------------------

No RTL changed. The ``backpressure`` run ends with a phase that fills the intake buffer, written from
"Interface of the B+tree lookup tile", section "Normal operation" (256 queries held in the intake buffer and
256 in progress). With ``result_ready`` at 0 the bench offers 600 queries, and the tile must take exactly 512
and keep ``query_ready`` at 0 for the next 1,000 cycles. The results then drain, and 1,300 more queries pass
the buffer with ``result_ready`` at 50, 20 and 90 percent. The queries are point and range queries on
stored keys with random lower-bound and reserved bits, so a wrong low key, high key, tag, range bit or
lower-bound bit (ECO revision) changes the result word. Tags repeat in this phase, since 256 tags can't name
512 queries, so a result must match one of its tag's queries in flight, and queries that share a tag are
given different words. The run also fails unless more than 512 queries are taken while over 258 are in the
tile, which puts at least two ahead of each of them in the buffer. The interface does not forbid a repeated
tag. The testbench notes and the verification plan describe the phase.

Bench, before and after
-----------------------

Scratch copies of the intake RTL with a write counter, ``backpressure`` at seed 1, bench of commit 2992df0,
in the simulator:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 GHz
     - 1.1 GHz
   * - queries written into the buffer (bench of 7ef12ec: 0)
     - 1,301
     - 1,305
   * - most queries stored at once (of 256, the head register or port register holding one more)
     - 255
     - 255
   * - cycles in which the front of the buffer waited for a context or a result place
     - 3,332
     - 3,453

The fault of the issue, applied to a scratch copy of each configuration's RTL and built with Verilator
(``--binary --timing``, warnings not fatal), as the sign-off bench runs it:

.. list-table::
   :header-rows: 1

   * - configuration
     - bench of 7ef12ec
     - bench of 2992df0
   * - 1.0 GHz, base
     - not run
     - ``backpressure`` fails (101 failures), 11 runs pass
   * - 1.0 GHz, ECO
     - not run
     - ``backpressure`` fails (101 failures), 11 runs pass
   * - 1.1 GHz, base
     - not run
     - ``backpressure`` fails (101 failures), 11 runs pass
   * - 1.1 GHz, ECO
     - all 12 runs pass
     - ``backpressure`` fails (101 failures), 11 runs pass

The first failure at 1.1 GHz (ECO)::

    BENCH FAIL test=backpressure cycle 8213: tag 1: got 00000011000000127f695c3f007f0301, expected the
    word of one of its queries in flight: 00000155000001568b1293f800030101 0000014d0000014e3c9bd3e704000101

Node 0x11, the first leaf, is where a key of zero lands. Our simulator refuses the faulty RTL at elaboration
(column 1 has two writers), so it was not used for this table. Broken one at a time in a scratch copy, a
zeroed low key, the high key replaced by the low key, bit 136, bit 137 (ECO bench) and tag bit 0 of the
buffer's words each failed the run in the simulator.

Without the fault, all twelve runs pass in the simulator at both grades, both revisions and seeds 1 and 2,
``backpressure`` also at seeds 2 to 6, and the lane level's copy of the tile (1.0 GHz, base) passes all
twelve. The twelve runs take 16.0 s together in Verilator at 1.1 GHz (ECO), ``backpressure`` 1.2 s and
13,434 cycles against about 6,400 before. Sign-off's coverage at the 1.0 GHz tile is unchanged: 99.61% of
lines (1020 of 1024) and 98.76% of branches (399 of 404), with the same points uncovered.

Open
----

* "Exactly 512" reads the interface's "up to 256" in each place as the buffer's and the lanes' capacity.
* Queries that share a tag get no latency, order or miss-bound accounting, and a fetch error is never
  excused for them. The phase injects no read errors.
* A four-state run of the fault, in which column 0 would be unknown, was not made, since the simulator
  refuses the faulty RTL.
* Line and branch coverage still can't see a data path that no run exercises. No toggle or data coverage is
  measured on the RTL modules.
