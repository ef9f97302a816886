Hand-off constraints that stand alone
=====================================

The hand-off package of the signed-off state (commit ccaf8ef) carried the project's SDC files, which source
a Tcl file of the sign-off installation for the port budgets' reference. An integrator has no such file. We read the lane's
package in a session that sees only the package and the kit, with ``/opt/signoff`` hidden behind an empty
folder, and the SDC stopped at its 46th line::

    Error: btl_lane.sdc, 46 couldn't read file "/opt/signoff/sdc.tcl": no such file or directory

The tile's SDC sources the same file at line 59.

Fix
---

``make handoff`` now writes one SDC for each level and mode (``btl_lane_func.sdc``, ``btl_lane_shift.sdc``,
``btl_tile_func.sdc``, ``btl_tile_shift.sdc``) and no longer copies the project's. For each corner a layout
session reads the routed database with the package's own SPEF and writes every register's early and late
clock arrival (``flow/handoff/arrivals.tcl``). ``flow/handoff/write_sdc.tcl`` then runs the project's SDC
with its commands recorded rather than executed, fixes the mode, writes the budgets' reference out as
``-reference_pin`` on one register and resolves the two queries that not every timer has
(``all_inputs -no_clocks``, ``delete_from_list``) into port lists. The project's SDC files, which the flow
and sign-off read, are unchanged.

The register is the one whose early and late arrivals lie nearest the means over all registers at SS, TT and
FF, among the registers that no clock gate drives. A first version took the nearest register by the middle of
early and late alone and allowed gated ones. Its pin sat behind a clock gate, which has no clock in shift mode
for the reason below, so the input delays lost their reference: 6,493 endpoints of the lane were
unconstrained, and sign-off's worst shift path, from ``fill_in_valid`` to a clock gate's enable, was not
timed. Among the ungated registers, the middle alone picked one with a narrower spread between early and late
(49.5 ps at SS against 54.7 ps for the register sign-off chose), which raised both setup and hold at the
lane's inputs by about 3 ps over sign-off (+11.7 and +19.4 ps at SS). Matching early and late separately
brought them within 2 ps.

``flow/handoff/check.tcl`` then times each package in a session that reads only its files and the kit's
Liberty files, in both modes at SS and FF, and writes ``build/handoff/<revision>/timing.txt``. The tile's
session in functional mode at SS, run once more with ``/opt/signoff`` hidden, read the new SDC without a
warning and gave the same figures.

Clock gates in shift mode
-------------------------

With ``scan_en`` at 1, OpenSTA disables the clock arc of the kit's gate cells, whose Liberty carries the
condition ``(ENA) + (!ENA * SE)``::

    u_bank.u_compare_array.u_key_gate.u_icg CLK GCLK constant SE=1

The registers behind the 59 gates of the lane get no clock, so 5,379 endpoints of the lane and 13,613 of
the tile are unconstrained in shift mode, and the hold figures miss sign-off's worst paths. Sign-off reads
the gate cells without that condition. We repeated the base revision's eight sessions once with the gate
cells read that way: no endpoint was unconstrained, and shift mode gave the functional hold figures (lane
+16.7 and +8.7 ps, tile +18.4 and +10.0 ps at SS and FF). The check counts these endpoints and does not fail
on them. "Integration of the B+tree lookup tile" tells the integrator.

Figures
-------

``make handoff`` with the hand-off scripts of commit d31de72 on the release 1.0.1 build, base revision (the ECO revision gave the same figures), against the
sign-off run of commit ccaf8ef, in ps:

.. list-table::
   :header-rows: 1

   * - level, mode
     - setup at SS, package / sign-off
     - hold at FF, package / sign-off
     - unconstrained, package
   * - lane, func
     - +10.8 / +9.1
     - +8.7 / +8.1
     - 0
   * - lane, shift
     - +6693.9 / +6694.2
     - +8.7 / +8.1
     - 5,379
   * - tile, func
     - +8.7 / +10.0
     - +10.0 / +9.5
     - 0
   * - tile, shift
     - +186.6 / +202.8
     - +14.7 / +9.5
     - 13,613

The tile's setup in shift mode is the bound between the clocks from ``u_cfg_port.hold_address[15]``, whose
data path the package's SPEF makes 17.4 ps longer. Every figure at both corners, and the causes of each
difference over 2 ps, are in "Integration of the B+tree lookup tile", section "Package timing".

The check was seen to fail twice. With ``btl_lane_ss.spef`` taken out of a copy of the package::

    HANDOFF CHECK FAIL: btl_lane func SS: session failed (missing: /tmp/h1/bad_spef/btl_lane/btl_lane_ss.spef);
    btl_lane shift SS: session failed (missing: /tmp/h1/bad_spef/btl_lane/btl_lane_ss.spef)

and with ``cfg_rst_n`` renamed ``cfg_reset_n`` in a copy of ``btl_tile_func.sdc``::

    HANDOFF CHECK FAIL: btl_tile func SS: 1 warnings, first sdc: Warning 366: btl_tile_func.sdc line 65,
    port 'cfg_reset_n' not found.; btl_tile func FF: ...

Both exited with 1.

Not checked
-----------

TT is not timed by the check, and no timer but OpenSTA has read the new SDC files. The clock arrivals are
taken in functional mode only, since sign-off finds the same means in both modes. The package's SPEF is
still the layout session's extraction rather than sign-off's ("Tools", section "Extraction"). The
layout and views were not rebuilt: the build was the signed-off one of commit ccaf8ef, with ``make`` told
to take its GDS and views as they were, since their files are older than this checkout's scripts, and the
GDS copied from the release build, where one was missing.

Release 1.1
-----------

``make handoff`` of commit 738577d, after that commit's sign-off run in the same checkout, built and timed
both revisions' packages with exit 0. The lane's figures are unchanged. The tile's worst functional setup at
SS on the package is +0.5 ps, at the scan input stage ``scan_in_q[12]``, against +14.2 ps at sign-off; the
package's SPEF is the layout session's extraction, which reads the stages' clock branch over two lanes short
("Integration of the B+tree lookup tile", section "Package timing", gives every figure and cause).

After release 1.1
-----------------

The package's SPEF is now sign-off's extraction, and in functional mode the reference register may be one
that a clock gate drives, as at sign-off. Shift mode keeps to ungated registers for the reason above. The
run record "Hand-off parasitics from sign-off's extraction" gives the figures.
