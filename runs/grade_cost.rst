What the 1.1 GHz grade costs on the release 1.2 layouts
=======================================================

Before we harden anything for the 1.1 GHz grade, we timed the routed release 1.2 lane and tile at the new
period without touching the layout, to see which path classes miss and why. Every figure below comes from
the release 1.2 layouts (commit 82691ea), timed at 0.909 ns, unless it is marked as the 1.0 GHz run of the
same script.

What was timed
--------------

``scripts/grade_cost.tcl`` runs OpenSTA (``sta``, 4 threads) in one session per level, mode and corner, as
``scripts/flat_timing.tcl`` does. Setup is timed at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - level
     - netlist
     - parasitics
     - constraints
   * - lane alone
     - ``build/signoff/btl_lane/layout/final.v``
     - ``build/signoff/btl_lane/parasitics/SS.spef`` and ``FF.spef``
     - ``constraints/btl_lane_g11.sdc`` (1.0 GHz: ``btl_lane.sdc``)
   * - tile flat with ``u_lane0`` to ``u_lane3``
     - ``build/signoff/btl_tile/layout/final.v`` and the lane's
     - the tile's ``SS.spef`` and ``FF.spef``, and the lane's read once per copy with ``read_spef -path``
     - ``constraints/btl_tile_g11.sdc`` (1.0 GHz: ``btl_tile.sdc``)

Both are sign-off's extraction. The grade's constraints are those of commit 741d0ec. Every loaded driver was annotated in all 16 sessions (415 drivers of the
lane and 2,434 of the tile have no load and no wire). The 1.0 GHz run of the same script reads tile setup
+18.9 ps and hold +8.9 ps in functional mode, the figures of the release's flat timing check, so the
script times the design as that check does.

Path classes
------------

Each constrained endpoint counts once, in the class of its worst setup path. The rules are tried in order,
and the first whose start pattern matches the start point or whose end pattern matches the end point takes
the path. Every pattern also matches behind ``u_laneN/``, so the lanes' own paths in the flat tile fall in
the same classes as in the lane alone.

.. list-table::
   :header-rows: 1

   * - class
     - level, mode
     - start points
     - end points
   * - crossings (8)
     - both, both
     - any path under a ``set_max_delay`` (``clk`` and ``cfg_clk`` crossings, ``rst_n`` and ``cfg_rst_n``)
     -
   * - tile inputs (7)
     - tile, func
     - ``query_*``, ``result_ready``, ``axi_*``
     -
   * - fill (5)
     - both, func
     - ``fill_in_*``, ``fill_*_q*``, ``u_tracker.fill_*``
     - ``u_tracker.fill_free_q*``
   * - lane ports (6)
     - lane, func
     - any input port
     - any output port
   * - crossbars (4)
     - tile, func
     - ``u_step_xbar.*``, ``u_reply_xbar.*``
     - ``u_step_xbar.*``, ``u_reply_xbar.*``
   * - tracker (3)
     - tile, func
     - ``u_tracker.*``
     - ``u_tracker.*``
   * - bank (1)
     - both, func
     - ``u_bank.*`` (node SRAMs, tags, compare array)
     - ``u_bank.*``
   * - picker (2)
     - both, func
     - ``u_picker.*``, ``u_context_store.context_state*``
     - ``u_picker.*``
   * - scan shift (9)
     - both, shift
     - everything else in shift mode
     -
   * - other
     - both, both
     - the rest
     -

"Other" holds the retire unit and the rest of the context store in the lane, and in the tile the intake,
result, register port and scan ports (``scan_in`` is budgeted 500 ps in functional mode). The Vt shares
count each cell once over the data paths of the class's 20 worst endpoints, macros left out. "Within 91 ps"
counts the class's endpoints whose slack is within 91 ps of the class's worst.

Setup at SS per class
---------------------

Lane alone, mode func (setup in ps):

.. list-table::
   :header-rows: 1

   * - class
     - 1.0 GHz
     - 1.1 GHz
     - within 91 ps
     - endpoints
     - RVT, LVT, SLVT
     - worst path at 1.1 GHz
   * - fill
     - +19.2
     - -53.3
     - 701
     - 3,511
     - 14, 86, 0%
     - ``fill_entry_q[0]`` -> ``u_bank.hold[15][7]``
   * - lane ports
     - +20.6
     - +2.6
     - 995
     - 998
     - 90, 5, 5%
     - ``disp_query[32]`` -> ``disp_query_q[32]``
   * - bank
     - +28.8
     - -62.2
     - 40
     - 2,550
     - 20, 80, 0%
     - ``u_bank.u_node_ram_1`` ``rd_out[65]`` -> ``u_bank.u_compare_array.last_covered_q``
   * - picker
     - +32.3
     - -58.7
     - 71
     - 1,283
     - 20, 80, 0%
     - ``u_picker.credit[2][1]`` -> ``u_picker.above_last[58]``
   * - other
     - +39.9
     - -51.1
     - 17
     - 5,042
     - 40, 60, 0%
     - ``u_context_store.bank[0][0]`` -> ``u_retire.reserved[1]``
   * - scan shift (mode shift)
     - +6693.9
     - +6693.9
     - 46
     - 5,096
     - 91, 9, 0%
     - ``fill_in_valid`` -> ``u_fill_gate.u_icg_copy_18`` enable

At 1.0 GHz the lane's fill class is led by the port path ``fill_in_data[60]`` -> ``fill_data_q[60]``, and at
1.1 GHz by the path behind it into the bank.

Tile flat with its four lanes, mode func (setup in ps):

.. list-table::
   :header-rows: 1

   * - class
     - 1.0 GHz
     - 1.1 GHz
     - within 91 ps
     - endpoints
     - RVT, LVT, SLVT
     - worst path at 1.1 GHz
   * - crossings
     - +237.9
     - +146.9
     - 38
     - 159
     - 94, 6, 0%
     - ``u_cfg_port.hold_address[12]`` -> ``u_tracker.preload_index[4]``
   * - tile inputs
     - +18.9
     - -72.1
     - 584
     - 1,160
     - 80, 19, 1%
     - ``axi_rvalid`` -> ``u_tracker.r_entry_q[3]``
   * - fill
     - +37.7
     - -53.3
     - 469
     - 14,667
     - 23, 75, 2%
     - ``u_lane0/fill_entry_q[0]`` -> ``u_lane0/u_bank.hold[15][7]``
   * - crossbars
     - +61.6
     - -29.4
     - 646
     - 14,762
     - 48, 50, 2%
     - ``u_step_xbar.queue_read_pointer[5]`` -> ``u_step_xbar.g_register[3].data_q[33]``
   * - tracker
     - +84.1
     - -6.9
     - 720
     - 3,288
     - 55, 38, 7%
     - ``u_tracker.ar_stage_node[0]`` -> ``u_tracker.axi_arpage_q[31]``
   * - bank
     - +39.7
     - -51.3
     - 196
     - 10,200
     - 34, 65, 2%
     - ``u_lane0/u_bank.u_node_ram_1`` ``rd_out[65]`` -> ``u_lane0/u_bank.u_compare_array.last_covered_q``
   * - picker
     - +32.3
     - -58.7
     - 284
     - 5,132
     - 24, 74, 1%
     - ``u_lane3/u_picker.credit[2][1]`` -> ``u_lane3/u_picker.above_last[58]``
   * - other
     - +24.1
     - -66.9
     - 79
     - 25,265
     - 53, 45, 2%
     - ``scan_in[10]`` -> ``scan_in_q[10]``
   * - crossings (mode shift)
     - +237.9
     - +146.9
     - 38
     - 159
     - 94, 6, 0%
     - the same path as in func
   * - scan shift (mode shift)
     - +6114.6
     - +6114.6
     - 42
     - 24,472
     - 94, 6, 0%
     - ``u_cfg_port.rdata_q[6]`` -> ``cfg_rdata[6]``

The crossings keep ``set_max_delay 909`` in shift mode as well, so they read the same in both modes and
set the tile's worst setup in shift mode.

Each level and mode
-------------------

.. list-table::
   :header-rows: 1

   * - level, mode
     - setup at SS, 1.0 GHz
     - setup at SS, 1.1 GHz (TNS)
     - hold at FF, 1.0 GHz
     - hold at FF, 1.1 GHz
   * - lane, func
     - +19.2
     - -62.2 (-3,958.5)
     - +8.9
     - +8.9
   * - lane, shift
     - +6693.9
     - +6693.9
     - +10.5
     - +10.5
   * - tile flat, func
     - +18.9
     - -72.1 (-37,084.2)
     - +8.9
     - +8.9
   * - tile flat, shift
     - +237.9
     - +146.9
     - +10.5
     - +10.5

Hold does not move. The grade's SDCs keep every hold budget in ps, and the only change that reaches a hold
check is the ``set_max_delay``, which has no hold side. The lane reads +19.2 ps here against +21.8 ps at
sign-off. We did not look into the difference, which is the same at both periods.

From the reports::

    lane func  setup SS WNS     -62.2 ps  TNS      -3958.5 ps
    tile func  setup SS WNS     -72.1 ps  TNS     -37084.2 ps
    tile func  hold  FF WNS       8.9 ps  TNS          0.0 ps
    input query_data*    setup SS slack    -69.0 ps  query_data[12] -> u_intake.g_half[0].g_column[0].u_rf.u_macro/wdata_in[12]
    input axi_rvalid     setup SS slack    -72.1 ps  axi_rvalid -> u_tracker.r_entry_q[3]$_DFFE_PP_/D
    input axi_rdata*     setup SS slack      4.5 ps  axi_rdata[124] -> u_tracker.r_data_q[124]$_DFF_P_/D
    input query_data*    hold  FF slack     42.3 ps  query_data[82] -> u_intake.g_half[1].g_column[1].u_rf.u_macro/wdata_in[18]
    input axi_rvalid     hold  FF slack     49.7 ps  axi_rvalid -> u_tracker.r_kind_q[0]$_DFFE_PP_/D

What misses and why
-------------------

Every register-to-register class loses the whole 91 ps, since nothing in the layout changed, and every
class that had less than 91 ps at 1.0 GHz now misses. Only the lane's port paths hold (+2.6 ps), because
their budgets are shares of the period and shrink with it. The tracker misses by 6.9 ps and the crossbars
by 29.4 ps, and the rest miss by 51 to 72 ps.

The tile's input ports miss by 62 to 72 ps (``axi_rvalid`` into ``u_tracker.r_entry_q`` -72.1 ps,
``query_data`` into the intake regfile -69.0 ps). At 1.0 GHz they had +18.9 and +22.0 ps in this flat
timing (+16.4 ps in sign-off's timing of the tile alone), and with the port budgets in ps they lose the whole
period's 91 ps. The ``axi_rvalid`` path is an input buffer, three gates and five hold cells, and the hold cells
take 203 ps of its 340 ps at SS. They are there for the 0 ps minimum input delay at FF. The capture clock at
``r_entry_q`` also arrives 84 ps before the mean that the budget counts from. Only ``axi_rdata``, which goes
straight into ``r_data_q``, passes (+4.5 ps). We do not expect these paths to meet 0.909 ns without the
register at the inputs in the RTL, but this run does not prove it. At FF they still show 42 to 50 ps of hold
slack, and a hold cell there is worth about 12 ps at FF (run record "Tile hold at FF") and 30 to 66 ps at
SS. Keeping the route stage's 15 ps floor, a trim could give back two cells or so, 60 to 100 ps at SS on
the ``axi_rvalid`` path. We did not time hold at SS, which the trim also holds to 15 ps, and did not try the
trim. On the intake regfile paths the regfile's 50 ps hold time is the same at every corner, so those keep
more of their cells. The scan inputs (``scan_in[10]`` -66.9 ps, in "other") miss in the same way.

For the other classes the worst paths show these causes:

* Bank (-62.2 ps alone, -51.3 ps flat). The SRAM's access time is 240 ps at SS with the macro derate, and
  17 levels of mostly LVT OA331 and OA332 gates follow in the compare array. The SRAM's clock pin in the
  lane is 83 ps later than the compare register's (17.5 ps of it comes back as reconvergence pessimism).
  The cells are already 80% LVT, so this is SRAM access time, clock skew at the macro and logic depth.
* Picker (-58.7 ps). About 20 levels from the credit registers to ``above_last``, 80% LVT, with one
  fan-out of 33 behind a buffer (13 ps of wire). Logic depth.
* Fill inside the lane (-53.3 ps). From the fill port register ``fill_entry_q`` through a chain of four
  full adders into the bank's hold counters, 22 levels, 86% LVT. Logic depth. The tile-to-lane fill wire
  was not the worst of any fill endpoint and is not shown on its own.
* Lane "other" (-51.1 ps). The retire unit's reservation from the context store's bank bits, 22 levels
  of LVT. Logic depth.
* Crossbars (-29.4 ps). The step crossbar's queue read pointer to a bank register, 15 gates and a buffer
  tree for fan-outs of 14, 29 and 22 (about 125 ps of buffers). Fan-out and logic depth, half of the cells
  RVT.
* Tracker (-6.9 ps). The AXI page adder from ``ar_stage_node`` to ``axi_arpage_q``, a ripple of full adders
  and majority cells, many RVT. Logic depth on RVT cells, and the cheapest class to mend by Vt alone.

What was not checked
--------------------

We timed setup only at SS and hold only at FF, as sign-off does, and TT not at all. The lane's ports
inside the flat tile are timed through the tile, so the tile-to-lane and lane-to-crossbar wires count in the
fill and crossbar classes only where they are an endpoint's worst path. The per-group input lines of the
1.1 GHz run in the log name the worst path of the first path group, not the worst of all groups, for
``scan_in``. The script sorts them now, and the 1.0 GHz run was made with the sorted version. After both
runs only the script's opening comment and the wrapping of one line changed. The script fails as it should
on the lane timed with the tile's SPEF (104,119 loaded drivers without parasitics, exit 1). The ECO
revision was not timed.

Reproducing
-----------

From the top of a checkout with the release 1.2 build in ``build/``::

    mkdir -p build/grade_cost
    GRADE=1.1 sta -no_init -exit -threads 4 scripts/grade_cost.tcl > build/grade_cost/grade_1.1.log 2>&1
    GRADE=1.0 sta -no_init -exit -threads 4 scripts/grade_cost.tcl > build/grade_cost/grade_1.0.log 2>&1

Each run takes about 15 minutes and ends with ``GRADE COST DONE`` and exit 0. It exits with 1 when a
netlist, SPEF or SDC is missing, when a level's parasitics are incomplete, or when a session did not time.
