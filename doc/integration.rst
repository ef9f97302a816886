Integration of the B+tree lookup tile
=====================================

``btl_tile`` is a hard block of 896.4 x 179.28 um (160,707 um2) that sits
between the query dispatcher on its north side and the NoC column on its
south side. It takes queries and returns results on two valid/ready ports, reads B+tree
nodes over an AXI4 read master, and is configured over a request/acknowledge
register port on its own clock. The signals, formats and registers are
specified in "Interface of the B+tree lookup tile".

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - func mode
     - shift mode
     - ports timed to it
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
     - every port but the register port, ``cfg_rst_n``, ``scan_in[20]`` and
       ``scan_out[20]``
   * - ``cfg_clk``
     - 200 MHz, asynchronous to ``clk``
     - 100 MHz
     - the register port, ``scan_in[20]`` and ``scan_out[20]``

``cfg_clk`` may stop and start again at any time. The ``clk`` side does not
depend on it, and an access in flight completes once ``cfg_clk`` runs.

Both resets are active low, may be asserted at any time without a clock, and
are released inside the tile through its own synchronizers. ``rst_n`` resets
the ``clk`` domain and ``cfg_rst_n`` only the register port's handshake. Each
may be applied alone. What a reset of one domain does to the other side is
given in "Interface of the B+tree lookup tile", section "Resets".

``rst_n`` is also the ARESETn of the AXI read interface. The interconnect's
slave port that faces the tile must be reset by the same signal. The tile
abandons every read in flight when ``rst_n`` falls, and a late beat of such a
read would otherwise be taken for data of a later fetch with the same ARID.

Port timing
-----------

Each budget is the share of the period that lies outside the tile, and
appears as the input and output delay in the tile's constraints. The
constraints assume that each input is driven by a ``BUFx4_ASAP7_75t_R`` and
that each output drives the load shown.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside the tile
     - load (fF)
   * - ``query_*``, ``result_*``
     - ``clk``
     - 400 ps
     - 4
   * - ``axi_*``
     - ``clk``
     - 500 ps
     - 10
   * - ``cfg_*``
     - ``cfg_clk``
     - 2.0 ns
     - 10
   * - other ports in func mode
     - ``clk``
     - 500 ps
     - 10
   * - every port in shift mode
     - either
     - 3.0 ns
     - 10

The query and result budgets assume that the dispatcher abuts the north
edge, and the AXI budget that a NoC router is one hop away.

The tile's sign-off times every port with these budgets at SS, TT and FF in
both modes, on the extracted wires. The released layout of each grade meets
them with the figures below, which hold over all paths of the tile, ports
included. The port registers' clocks are given as their widest spread from
the registers' mean, in functional mode on ``clk``.

.. list-table::
   :header-rows: 1

   * - grade
     - setup at SS
     - hold at FF
     - port registers' clocks from their mean at SS, TT, FF
   * - 1.0 GHz
     - +30.0 ps
     - +16.9 ps
     - 29.0, 19.7, 35.4 ps
   * - 1.1 GHz
     - +10.3 ps
     - +13.3 ps
     - 25.7, 33.3, 39.4 ps

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - north, over the top region
     - ``query_*``, ``result_*``
   * - south
     - ``axi_*``, ``clk``, ``cfg_clk``, ``rst_n``
   * - west end
     - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``,
       ``cfg_rdata``, ``cfg_rst_n``, ``scan_*``

The tile routes its signals on M1 to M7, and M8 and M9 carry only power.

Register port
-------------

The register port is a four-phase handshake on ``cfg_clk``. The host drives
``cfg_req``, ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` from ``cfg_clk`` flops
and holds address and data steady until ``cfg_ack`` rises. Inside, the
request level is synchronized into ``clk``, the access is carried out there,
and the acknowledge level comes back through a synchronizer on ``cfg_clk``.
An access therefore takes a few cycles of each clock, and the host needs no
knowledge of ``clk``. Only the request and acknowledge levels cross, so the
integrator adds no crossing logic of its own.

After ``rst_n`` falls, ``cfg_ack`` stays low until the ``clk`` side is out of
reset and that has been seen on ``cfg_clk``. A host that waits on
``cfg_ack`` with its request raised will then be served.

AXI read master
---------------

The tile issues only three-beat INCR bursts of 64-byte beats, so
``axi_arlen``, ``axi_arsize`` and ``axi_arburst`` are constant outputs. It has
no ports for ARLOCK, ARCACHE, ARPROT, ARQOS or the user fields, which the
integrator ties to the values that the system's memory map needs. Up to 16
reads are outstanding, each with its own ARID, and read data of different
IDs may be interleaved in any order. Every read must return exactly three
beats. ``axi_rlast`` is not read, because the tile counts the beats of each
ID itself, but the interconnect must still drive it as AXI requires. SLVERR
and DECERR are handled as given in "Interface of the B+tree lookup tile",
section "Misses".

Scan
----

There are 21 chains, all shifted with ``scan_en`` at 1 and both clocks at
100 MHz.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - location
   * - 0 to 15
     - ``clk``
     - chain k of ``u_lane<n>`` is chain 4n + k
   * - 16 to 19
     - ``clk``
     - the top's own flops
   * - 20
     - ``cfg_clk``
     - the register port's handshake

A chain may invert between flops, since the kit's scan flops have only an
inverted output. The stitched order and lengths are in the netlist. The
top's chains are stitched again once its clock tree is built, by clock gate
and then by clock leaf, so that neighbours on a chain share their clock
wherever the chain allows. Their order therefore follows the tree rather
than the placement. In release 1.5, chains 16 to 19 hold 3,228 to 3,229
flops at 1.0 GHz and 3,589 to 3,591 at 1.1 GHz, and chain 20 holds 89, scan port
stages included. In functional mode ``scan_en`` must be held at 0.

Power
-----

The supply pins of the tile are its straps on M8 and M9. The tile's grid
carries current down to the lanes, and the chip's grid connects only to
these straps. On the workload at TT the tile draws 366.2 mW, about 523 mA
from 0.7 V, with each lane counted at 70.8 mW from its own power run. The
SRAM macros' share rests on the per-macro figures in "Plan of the B+tree
lookup tile", section "Power plan", which are assumed values. The static
drop is measured from the tile's M8 and M9 straps, and the 2.5% budget runs
from those straps to any cell, the lane's own drop included. The chip's grid
is outside it and gets no share of it.

.. list-table::
   :header-rows: 1

   * - grade
     - lane, VDD and VSS
     - tile, VDD and VSS
     - sum on VDD
   * - 1.0 GHz
     - 0.56%, 0.54%
     - 1.28%, 1.13%
     - 1.84%
   * - 1.1 GHz
     - 0.62%, 0.72%
     - 1.38%, 1.25%
     - 2.00%

At the 1.1 GHz grade the tile draws 402.9 mW on the workload at TT, with
the macros taken at 4.4 mW per 64x256 and 1.65 mW per 128x64 or 64x64. The
figures are those of the release 1.5 sign-off runs.

Hand-off views
--------------

``make handoff`` builds the views of both revisions from the routed databases
into ``build/handoff/base`` and ``build/handoff/eco``, one folder for each
level, with a ``manifest.txt`` of checksums. The lane's views are those that
the tile itself is built on. The Liberty and SPEF files are written one corner
to a session, and the Liberty views are made from the constraints without
their driving cells, so that no arc counts the driver of the clock port.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``btl_tile.gds``, ``btl_lane.gds``
     - layout; the tile's has the four lanes merged in, the SRAMs are empty
       cells of the kit
   * - ``btl_tile.lef``, ``btl_lane.lef``
     - abstract with pins, supply pins and blockages
   * - ``btl_tile_ss.lib``, ``_tt.lib``, ``_ff.lib`` (and the lane's)
     - timing model at each corner, on the extracted wires
   * - ``btl_tile.v``, ``btl_lane.v``
     - routed netlist; the tile's instantiates ``btl_lane`` four times
   * - ``btl_tile_ss.spef``, ``_tt.spef``, ``_ff.spef`` (and the lane's)
     - extracted parasitics of each level
   * - ``btl_tile_func.sdc``, ``_shift.sdc`` (and the lane's)
     - constraints of each mode, read with no other file (next section)

Hand-off constraints
--------------------

Each level comes with one SDC for each mode, ``btl_tile_func.sdc`` and
``btl_tile_shift.sdc`` for the tile and ``btl_lane_func.sdc`` and
``btl_lane_shift.sdc`` for the lane. ``make handoff`` writes them from the
project's constraints and the routed layout, and they read no file outside
the package. The times are in ps and the loads in fF, the units of the kit's
Liberty files, so those files are read first. A session for the tile at SS
in functional mode reads, in OpenSTA::

    read_liberty ...                          ;# the kit's SS files, macros last
    read_liberty btl_lane/btl_lane_ss.lib
    read_verilog btl_tile/btl_tile.v
    link_design btl_tile
    read_sdc btl_tile/btl_tile_func.sdc
    read_spef btl_tile/btl_tile_ss.spef

The lane is read the same way, with its own netlist and SPEF and without a
Liberty view of its own.

The port budgets count from the mean clock arrival at the registers of each
clock. Every input and output delay names one register's clock pin as
``-reference_pin``: the register whose early and late arrivals lie nearest
the means of all registers' early and late arrivals, at SS, TT and FF alike.
The timer reads that register's arrival from the netlist and SPEF at the
corner it times, so one file serves all three corners. The header of each
file lists the means and the register's own arrivals. At SS, in the packages
of release 1.2, they are:

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - clock
     - reference register
     - mean early, late (ps)
     - register early, late (ps)
   * - lane
     - func
     - ``clk``
     - ``bank_reply_data[117]$_DFF_P_``
     - 310.3, 364.8
     - 309.4, 365.9
   * - lane
     - shift
     - ``clk``
     - ``u_bank.tag[8][9]$_DFFE_PP_``
     - 310.3, 364.8
     - 311.8, 363.0
   * - tile
     - func
     - ``clk``
     - ``u_tracker.r_data_q[41]$_DFF_P_``
     - 513.2, 598.0
     - 513.6, 597.9
   * - tile
     - shift
     - ``clk``
     - ``u_tracker.entry_hold[95]$_DFFE_PP_``
     - 513.2, 598.0
     - 515.4, 595.4
   * - tile
     - both
     - ``cfg_clk``
     - ``u_cfg_port.rdata_q[9]$_DFFE_PP_``
     - 444.4, 505.9
     - 444.1, 506.0

In shift mode the reference is a register that no clock gate drives. There
``scan_en`` holds the test pin of every clock gate at 1, and OpenSTA then
disables the clock arc of the kit's gate cells, which carries the condition
``(ENA) + (!ENA * SE)`` (``report_disabled_edges`` gives ``CLK GCLK constant
SE=1``). The registers behind a gate get no clock there, so 5,379 endpoints
of the lane and 13,613 of the tile are unconstrained in shift mode, and a
gated reference would take the input budgets with it. Sign-off reads the
gate cells without that condition. With the cells read that way, the same
sessions leave no endpoint unconstrained and give the functional mode's hold
figures in shift mode as well.

Package timing
--------------

``make handoff`` times each package alone in both modes at SS and FF, from
its own files and the kit's Liberty files, and writes
``build/handoff/<revision>/timing.txt``. It fails on a missing file, on any
warning while the netlist links (the kit's fill, decap and tap cells, which
have no Liberty view, aside) or while the SDC or SPEF is read, on a reference
register without a clock, on a figure it cannot read, and on negative slack.

The package carries sign-off's extraction: ``make handoff`` extracts each
level's routed DEF with OpenROAD, with the kit's rules file and sign-off's
cut resistances, and the three corner files are copies of that one
extraction, as at sign-off (run record "Hand-off parasitics from sign-off's
extraction").

The packages of release 1.5 read as follows in functional mode, in ps, over
all paths, ports included, beside the sign-off runs of the same layouts.
Every figure of both modes is positive.

.. list-table::
   :header-rows: 1

   * - grade
     - level
     - revision
     - setup at SS, package
     - setup at SS, sign-off
     - hold at FF, package
     - hold at FF, sign-off
   * - 1.0 GHz
     - lane
     - base
     - +15.4
     - +15.7
     - +10.1
     - +10.1
   * - 1.0 GHz
     - lane
     - eco
     - +15.4
     - +15.7
     - +10.1
     - +10.1
   * - 1.0 GHz
     - tile
     - base
     - +26.1
     - +30.0
     - +16.9
     - +16.9
   * - 1.0 GHz
     - tile
     - eco
     - +26.1
     - +30.0
     - +16.9
     - +16.9
   * - 1.1 GHz
     - lane
     - base
     - +10.5
     - +11.2
     - +5.8
     - +5.8
   * - 1.1 GHz
     - lane
     - eco
     - +10.5
     - +7.7
     - +5.8
     - +5.8
   * - 1.1 GHz
     - tile
     - base
     - +12.7
     - +10.3
     - +13.3
     - +13.3
   * - 1.1 GHz
     - tile
     - eco
     - +12.7
     - +10.3
     - +13.3
     - +13.3

Here the packages read hold at FF as sign-off does, and setup at SS up to
3.9 ps apart, lower than sign-off for the 1.0 GHz tile and higher by 2.8 ps
for the 1.1 GHz ECO lane. These differences were not broken down.

Package and sign-off were compared in every mode and corner on release 1.2.
The figures below are from ``make handoff`` in the build of that run
(package) and from its sign-off (sign-off), commit 82691ea.

.. list-table::
   :header-rows: 1

   * - level
     - revision
     - mode
     - corner
     - setup, package
     - setup, sign-off
     - hold, package
     - hold, sign-off
     - unconstrained, package
   * - lane
     - base
     - func
     - SS
     - +19.1
     - +21.8
     - +14.6
     - +17.0
     - 0
   * - lane
     - base
     - func
     - FF
     - +93.6
     - +94.1
     - +8.9
     - +8.9
     - 0
   * - lane
     - base
     - shift
     - SS
     - +6694.7
     - +6694.6
     - +20.9
     - +17.0
     - 5,379
   * - lane
     - base
     - shift
     - FF
     - +6817.7
     - +6819.3
     - +10.5
     - +8.9
     - 5,379
   * - lane
     - eco
     - func
     - SS
     - +19.1
     - +19.2
     - +14.5
     - +14.5
     - 0
   * - lane
     - eco
     - func
     - FF
     - +93.6
     - +94.1
     - +8.9
     - +8.9
     - 0
   * - lane
     - eco
     - shift
     - SS
     - +6694.6
     - +6692.0
     - +21.0
     - +14.5
     - 5,379
   * - lane
     - eco
     - shift
     - FF
     - +6817.8
     - +6819.3
     - +10.5
     - +8.9
     - 5,379
   * - tile
     - base
     - func
     - SS
     - +17.6
     - +16.4
     - +26.2
     - +26.2
     - 0
   * - tile
     - base
     - func
     - FF
     - +233.0
     - +232.7
     - +16.4
     - +16.4
     - 0
   * - tile
     - base
     - shift
     - SS
     - +237.9
     - +237.9
     - +42.0
     - +26.2
     - 13,613
   * - tile
     - base
     - shift
     - FF
     - +631.0
     - +631.0
     - +16.4
     - +16.4
     - 13,613
   * - tile
     - eco
     - func
     - SS
     - +17.6
     - +16.4
     - +26.2
     - +26.2
     - 0
   * - tile
     - eco
     - func
     - FF
     - +233.0
     - +232.7
     - +16.4
     - +16.4
     - 0
   * - tile
     - eco
     - shift
     - SS
     - +237.9
     - +237.9
     - +42.0
     - +26.2
     - 13,613
   * - tile
     - eco
     - shift
     - FF
     - +631.0
     - +631.0
     - +16.4
     - +16.4
     - 13,613

Setup at SS and hold at FF, in both modes, lie within 2 ps of sign-off's at
every level of both revisions but two, and the tile's figures agree within
1.2 ps. The differences come from three causes:

* The reference register (lane, setup at SS: base functional -2.7 ps, ECO
  shift +2.6 ps; the lane's hold at SS alike). Sign-off picks the register
  for the port budgets at each corner on its own: in the base lane
  ``u_bank.select_node[22]``, whose late arrival at SS is 363.1 ps, and in
  the ECO lane ``bank_reply_data[13]``, at 365.8 ps, although the clock arrivals at
  both registers differ by 0.3 ps or less between the two lanes. The package takes one
  register for all corners by its own rule, ``bank_reply_data[117]`` (365.9
  ps) in functional mode and ``u_bank.tag[8][9]`` (base) or ``tag[8][12]``
  (ECO), at 363.0 and 363.1 ps, in shift mode. With the mean late arrival at 364.8 ps, every choice
  lies within 1.7 ps of it, but two choices on opposite sides differ by up
  to 2.8 ps, and every input budget moves with them. Where the package's
  figure is the lower one (the base lane's functional setup, +19.1 against
  +21.8 ps), the package is the more pessimistic.
* Clock gates in shift mode (lane hold at SS +3.9 and +6.5 ps, tile hold at
  SS +15.8 ps, all higher in the package). Sign-off's worst hold paths at SS
  in shift mode end at registers behind a clock gate (``fill_node_q[12]`` in
  the lane, ``place_data[68]`` of the step crossbar in the tile), which have
  no clock in the package's shift session, as described above. At FF the
  lane's worst shift hold path ends behind a gate too (the scan input of
  ``fill_data_q[338]``), and the package's worst, elsewhere, reads 1.6 ps
  more. The tile's ends at an ungated register of the tracker, and package
  and sign-off agree.
* The smaller differences, up to 1.6 ps (the lane's setup at FF in shift
  mode), were not broken down further.

A chip integrator should therefore expect the lane's package to read
setup and hold at the inputs up to about 3 ps apart from sign-off, either
way, and the tile's up to about 4 ps in functional mode (release 1.5).
Every package figure is positive.

ECO revision
------------

The ECO revision adds lower-bound descent (opcode bit 1), as given in
"Interface of the B+tree lookup tile". It is made on the routed base lane
from spare cells, in metal and via layers alone, so both revisions share
every layer below the first metal: the same cells in the same places, fill
included. Wafers of the base revision can be held before metal and finished
as either revision. The ECO tile has the same outline, pins, power straps,
clock tree and placement as the base tile, and only the wiring of the lanes
differs, next to the comparator array. The integrator takes it in by
replacing the GDS, the Liberty views and the SPEF of the lanes and of the
tile with those of ``build/handoff/eco``. The LEF and the SDC are the same in
both revisions, so the chip's floorplan, power grid and constraints are
unchanged. A host that never sets opcode bit 1 sees the same results from
both revisions.

Spare cells
-----------

Both levels carry islands of spare cells for later changes in metal (plan,
section "Spare cells"). Every island holds one cell of each kind below, with
all inputs tied low by the island's ``TIELOx1`` and every output open. Cells
are named ``spare_<island>_<kind>``.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
   * - ``inv``, ``buf``
     - ``INVx4_ASAP7_75t_L``, ``BUFx4_ASAP7_75t_L``
   * - ``nand2``, ``nor2``, ``and2``, ``or2``
     - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2`` (``_ASAP7_75t_L``)
   * - ``aoi21``, ``oai21``, ``aoi22``, ``oai22``, ``ao22``
     - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``, ``AO22x1`` (``_ASAP7_75t_L``)
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_R``, on the nearest clock leaf and a scan chain
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_R``

The lane has 27 islands, 351 spare cells in all, 1.18% of its 29,729
logic cells, and no logic cell lies more than 24.0 um from an island
(``make spares-lane``, on the lane of release 1.2; the table and map below
are that lane's). The lane of releases 1.4 and 1.5 holds 29 islands, 377 spare cells,
1.17% of its 32,093 logic cells at 1.0 GHz and of 32,135 at 1.1 GHz, with
every logic cell within 22.1 and 20.9 um of an island. Islands i00 and i01 serve
the comparator array, i00 beside its centroid in the east strip and i01 in
the compare channel. Red squares in the map mark the islands over the lane's
memories (grey) and its logic (blue, darker where denser), with north up.

.. image:: images/lane_spares.png
   :alt: map of the lane's 27 spare islands over its memories and logic

.. list-table:: spare islands of the lane, centre of their cells (um)
   :header-rows: 1

   * - island
     - x, y
     - island
     - x, y
     - island
     - x, y
   * - i00
     - 136.9, 40.8
     - i09
     - 120.9, 161.5
     - i18
     - 45.1, 73.5
   * - i01
     - 51.6, 48.9
     - i10
     - 150.3, 62.6
     - i19
     - 136.9, 3.5
   * - i02
     - 43.6, 19.7
     - i11
     - 148.2, 99.9
     - i20
     - 136.9, 80.2
   * - i03
     - 45.1, 140.9
     - i12
     - 148.2, 140.1
     - i21
     - 133.2, 120.7
   * - i04
     - 21.6, 164.2
     - i13
     - 154.2, 165.0
     - i22
     - 87.0, 119.6
   * - i05
     - 60.4, 98.0
     - i14
     - 165.8, 20.5
     - i23
     - 95.8, 170.4
   * - i06
     - 63.9, 164.2
     - i15
     - 165.2, 60.0
     - i24
     - 101.5, 105.3
   * - i07
     - 111.0, 109.4
     - i16
     - 161.3, 99.1
     - i25
     - 58.9, 118.5
   * - i08
     - 112.1, 136.9
     - i17
     - 161.1, 140.7
     - i26
     - 161.5, 119.6

The top has 61 islands, 793 spare cells in all, 1.67% of its 47,414 logic
cells, and no logic cell lies more than 22.9 um from an island
(``make spares-tile``, on the tile of release 1.2; the table and map below
are that tile's). The top of release 1.5 has 67 islands and 871 spare cells,
1.51% of its 57,615 logic cells, at 1.0 GHz, and 71 islands and 923 spare
cells, 1.47% of 62,890, at 1.1 GHz, with every logic cell within 22.4 and
22.5 um of an island. The fetch tracker and
both crossbars have islands at their centroids and in each half, and the west
strip and the two channels four each. In the ECO revision no spare of the top
is used. The map shows the top's islands over the whole tile, with the lanes
and regfiles in grey.

.. image:: images/tile_spares.png
   :alt: map of the top's 61 spare islands over the tile, lanes and regfiles in grey

.. list-table:: spare islands of the top, centre of their cells (um)
   :header-rows: 1

   * - island
     - x, y
     - island
     - x, y
     - island
     - x, y
     - island
     - x, y
   * - i00
     - 413.6, 48.9
     - i16
     - 528.4, 60.0
     - i32
     - 481.7, 41.6
     - i48
     - 513.5, 68.6
   * - i01
     - 432.4, 104.5
     - i17
     - 532.5, 101.5
     - i33
     - 479.9, 158.0
     - i49
     - 4.3, 22.4
   * - i02
     - 405.8, 25.7
     - i18
     - 531.0, 139.3
     - i34
     - 365.9, 2.2
     - i50
     - 4.3, 67.2
   * - i03
     - 2.9, 18.4
     - i19
     - 529.1, 175.8
     - i35
     - 401.6, 116.9
     - i51
     - 4.3, 112.1
   * - i04
     - 420.9, 140.7
     - i20
     - 383.2, 20.0
     - i36
     - 483.6, 75.6
     - i52
     - 4.3, 156.9
   * - i05
     - 419.3, 167.7
     - i21
     - 385.9, 54.3
     - i37
     - 1.7, 90.7
     - i53
     - 186.4, 22.4
   * - i06
     - 461.7, 22.7
     - i22
     - 374.5, 101.0
     - i38
     - 405.7, 0.6
     - i54
     - 186.4, 67.2
   * - i07
     - 460.4, 55.9
     - i23
     - 378.9, 139.3
     - i39
     - 476.6, 123.7
     - i55
     - 186.4, 112.1
   * - i08
     - 453.1, 140.9
     - i24
     - 381.8, 168.2
     - i40
     - 183.8, 15.9
     - i56
     - 186.4, 156.9
   * - i09
     - 455.5, 167.7
     - i25
     - 428.8, 73.7
     - i41
     - 366.9, 38.9
     - i57
     - 716.5, 22.4
   * - i10
     - 498.9, 22.4
     - i26
     - 432.6, 13.0
     - i42
     - 719.2, 15.7
     - i58
     - 716.5, 67.2
   * - i11
     - 502.2, 58.3
     - i27
     - 438.6, 40.8
     - i43
     - 513.5, 4.1
     - i59
     - 716.5, 112.1
   * - i12
     - 505.6, 98.8
     - i28
     - 404.0, 84.0
     - i44
     - 537.1, 1.1
     - i60
     - 716.5, 156.9
   * - i13
     - 499.3, 140.4
     - i29
     - 479.5, 3.0
     - i45
     - 446.6, 40.8
     - 
     - 
   * - i14
     - 498.7, 175.8
     - i30
     - 468.8, 99.6
     - i46
     - 496.8, 33.5
     - 
     - 
   * - i15
     - 529.3, 23.2
     - i31
     - 368.1, 75.1
     - i47
     - 422.6, 68.3
     - 
     - 

A metal-only ECO takes the free spare of each kind nearest to where the
patch is needed. A spare is free while its inputs hang on its tie and its
output drives nothing. The ECO disconnects the spare's inputs from the tie,
connects them and the output to the patch's nets, removes the wires of every
net that it touched and routes those nets again incrementally. No cell is
added, moved or resized, and no threshold voltage changes, since each has
implant layers of its own. A wire longer than about 130 um gets a spare
buffer as a repeater. A spare flop already sits on a clock leaf and a scan
chain, so a state bit that an ECO adds shifts with the chain it stands on,
and the chain's length and order at the ports stay the same. The lower-bound
ECO uses two spares of the lane, a gate and a driver (run records
"Lower-bound ECO in metal only" and "Three faults at the tile's ports").

Estimates
---------

The SRAM macros have only a typical timing view. Paths into or out of an SRAM
are therefore estimates at SS and FF, and so is the Liberty view's timing
through those paths. The macro power figures are the
specification's assumed values, not measured ones.

Speed grade 1.1 GHz
-------------------

The tile ships in a second speed grade, ``clk`` at 1.1 GHz (0.909 ns), with the
same outline, pins, supply straps, port budgets and register map. Its
packages come from ``make handoff GRADE=11`` in ``build/g11/handoff``, and
its constraints are ``constraints/btl_tile_g11.sdc`` and
``constraints/btl_lane_g11.sdc``. The grade's RTL differs at the ports, so
that no input reaches more than a flop or a shallow mux:

.. list-table::
   :header-rows: 1

   * - port
     - 1.0 GHz grade
     - 1.1 GHz grade
   * - ``query_valid``, ``query_data``
     - into the intake regfile and head register
     - into a port register, one cycle later into the intake
   * - ``axi_rvalid``, ``axi_rid``, ``axi_rdata``, ``axi_rresp``
     - into the tracker's entry lookup
     - into a two-place skid buffer, one cycle later into the lookup
   * - ``axi_rready``
     - from the beat stage's logic
     - from a flop (low only while the skid place holds a beat)
   * - ``axi_arready``
     - into the AR stage and arbiter
     - into the AR valid flop only; an AR leaves at most every second cycle
   * - ``result_valid``, ``result_data``, ``result_ready``
     - the output stage drives the port
     - a two-place register stage drives the port, one cycle later

A query therefore takes two cycles more from handshake to result, and a
fetch one cycle more from the last beat to the woken queries. The workload
runs in 290 cycles (288 at 1.0 GHz) and the node step in 11. The protocols
of both ports are unchanged, and the same testbench passes on both grades.

In functional mode the grade's constraints time the scan port stages for
hold only. Their setup is timed in shift mode at 10 ns, and
``scripts/check_scan_stages.py`` checks on the routed netlists that the
input stages drive only scan-in pins and the output stages only
``scan_out``, so the exception is valid only while ``scan_en`` is 0 in
functional mode.

Known limits
------------

Both grades are signed off at both levels in both revisions (release 1.5).
The tile's clock branch to the scan port stages at the west end runs on
wire over two lanes, so those stages move against the other port registers
between SS and FF. In release 1.5 they stand 32.2 ps early at SS and 31.4
ps late at FF at 1.0 GHz (33.0 ps early at SS and 26.8 ps late at FF at 1.1 GHz) against their aim, and
port skew on ``clk`` at sign-off stays inside the limit at every corner
(section "Port timing"). The stages carry data only while the chains shift
at 100 MHz, where the budget is 3.0 ns.

For the same reason the clock reaches the lanes 10.5 to 30.5 ps later at FF
than the tree aims at 1.0 GHz (4.8 to 21.9 ps at 1.1 GHz), while every lane pin
is within 7.7 ps (2.1 ps at 1.1 GHz) at SS. Paths from the top into those lanes
lose that much hold margin at FF. Flat timing of the tile with its four lanes
reads setup at SS +28.9 ps and hold at FF +10.1 ps in functional mode at
1.0 GHz, and +16.9 ps and +5.8 ps at 1.1 GHz.

The tile's worst slew at SS is 276.0 ps at 1.0 GHz and 279.0 ps at 1.1 GHz,
against 320 ps, at the far end of repeater wires across an inner lane. Such
wires cannot take a repeater over the lane, and the route stage routes any
of them that reads over 280 ps straight across on M6.

The lane's worst setup at SS is +15.7 ps at 1.0 GHz and +11.2 ps at 1.1 GHz,
and its worst hold at FF +10.1 and +5.8 ps. The tile's registers that drive
the lane's inputs are balanced to the lane's flops.
