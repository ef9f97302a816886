Layouts of the 1.1 GHz grade
============================

The grade was laid out in ``build/g11`` with ``make GRADE=11``, at 8 threads, from the grade's
constraints and RTL. Each run below changed one cause, read at placement, global route or on sign-off's
extraction, and the figures of the last column come from the sign-off command on that layout unless they
are marked as the flow's. The 1.0 GHz grade was rebuilt beside them at commit 9283977 and gave the release
1.2 DEFs byte for byte (lane ``59d69e42...``, tile ``b55c014a...``, ECO lane ``a965e0fa...``).

Lane
----

The first lane took the grade's constraints and the flow of the 1.0 GHz grade with its setup aims scaled
to the period. Synthesis met its estimate (23,734 cells, +1 ps at 909 ps). The register-to-register
classes that missed by 51 to 62 ps on the release 1.2 lane closed in the normal course: global route read
-24.3 ps before repair and +29.7 ps after, and the tree stage -5.3 ps with 9.3% SLVT. Sign-off read
setup +7.3 ps at SS and hold +10.2 ps at FF, with every group passing but the record. The lane ports
bind::

   Startpoint: disp_query[128] (input port clocked by clk)
   Endpoint: disp_query_q[128]$_DFF_P_
      0.3629 ^ fill_data_q[55]$_DFF_P_/CLK (reference register)
      0.7270    1.0899 ^ input external delay
      0.0421    1.1383 ^ input5465/Y (HB1xp67_ASAP7_75t_R)
      1.2124 ^ disp_query_q[128]$_DFF_P_/CLK
                                        0.0073   slack (MET)

Of the 182 ps that 20% of the period leaves inside, the uncertainty takes 30 ps, the flop 36 ps, a hold
buffer 42 ps, and the capture flop's clock, on a clock gate copy beside the pins, arrives about 60 ps
before the reference register. A later clock at those flops buys setup only by the hold it costs, and the
hold buffer costs more at SS than it gives at FF, so the lane was kept.

Two things were tried and not kept. Naming LVT ahead of RVT in synthesis gave the identical netlist,
since synthesis picks each cell's flavour by timing. The flow's repair sessions take the register nearest
the mean at every loaded corner at once, while sign-off takes the one nearest the mean at SS, and the two
stood about 55 ps apart (``high_key_q[63]`` at 307.8 ps against ``fill_data_q[55]`` at 362.9 ps). With
the SS register in the flow's sessions the flow agreed with sign-off within 3 ps, but sign-off read
+7.1 ps of setup and only +5.5 ps of hold at FF (``bank_reply_data[47]`` to ``reply_data_q[53]``), so the
constraint went back.

The ECO stage rewired ``spare_i01_and2``, ``spare_i15_buf`` and ``spare_i20_buf`` on the first lane (the
AND branch of the patch this time), with 0 cells added, moved, removed or resized, and sign-off of
``btl_lane_g11_eco`` read +10.3 ps and +10.2 ps.

Tile
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - flow at the route stage, SS
     - sign-off
   * - 1
     - first RTL change (query register, AXI read skid)
     - -1.7 ps after 854 SLVT swaps
     - setup +1.2 ps at SS (``scan_in[1]``, functional mode), hold +5.2 ps at FF (``result_ready`` into
       a result regfile)
   * - 2
     - second RTL change (no port at a clock gate's enable, result port stage)
     - pass 1 -10.7 ps (``scan_in[5]``, four hold buffers behind a stage clocked 136 ps early); pass 2
       -98.5 ps, which shipped
     - not run
   * - 3
     - functional mode drops the setup check of the scan port stages
     - +13.7 ps, pass 1 ships
     - setup +12.6 ps, hold +13.2 ps; port skew at SS 50.8 ps, over 45.45 ps
       (``u_result.port_skid_valid`` at 530 ps against a mean of 580.8 ps, 94 of 1,353 port
       registers over)
   * - 4
     - port registers more than 20 ps before their mean at SS get a delay buffer on their clock, and
       late ones faster leaf buffers (release 1.3 build, commit ea10062)
     - +13.7 ps; 8 leaf nets given a delay buffer, port registers within 23.9 ps of their mean in the
       flow's reading
     - setup +13.9 ps at SS, hold +13.2 ps at FF, port skew 25.4, 18.1 and 16.3 ps at SS, TT and FF;
       ``SIGNOFF PASS btl_tile_g11``

In run 2 the scan chains, which are stitched again in every tree pass, ran from ``u_lane3``'s
``scan_out[0]`` across the tile to ``scan_out_q[12]`` through 1.1 ns of repeaters, timed in functional
mode at 909 ps (-398 ps after the tree of pass 3). The stages at the scan pins carry only scan, so the
grade's functional mode keeps only their hold check, and ``scripts/check_scan_stages.py`` proves on the
routed netlists that the input stages reach only scan-in pins and the output stages only ``scan_out``.

The result port stage of the second RTL change made its flops port registers, and they hang on an early
leaf near the result pins, while the AXI read places behind their clock gates pull the mean late. The
leaf buffer was RVT already, so a change of flavour could not delay it, and the route stage now inserts a
delay buffer among the early port registers of each leaf, on sign-off's extraction.
