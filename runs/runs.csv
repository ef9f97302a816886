run,level,stage,cells,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
lane synthesis,btl_lane,synthesis,23401,-0.002,,,,,13219,runs/synth_first.rst
lane synthesis at 8 separators,btl_lane,synthesis,22900,-0.003,,,,,13136,runs/synth_first.rst
lane synthesis with hierarchy,btl_lane,synthesis,24456,-0.004,,,,,13281,runs/synth_first.rst
tile synthesis,btl_tile,synthesis,27195,0.006,,,,,7533,runs/synth_first.rst
tile two regfile rows,btl_tile,global route,,,,,1532,,,runs/tile_floorplan.rst
tile one regfile row,btl_tile,global route,,,,,31,,,runs/tile_floorplan.rst
tile placement,btl_tile,placement,43005,-0.274,-3.559,0.003,,,10325,runs/tile_place.rst
tile global route,btl_tile,global route,43005,-0.151,-1.066,0.002,27,,10325,runs/tile_place.rst
lane first global route,btl_lane,global route,,,,,10720,,,runs/lane_floorplan.rst
lane regfiles in the north-west,btl_lane,global route,,,,,11,,,runs/lane_floorplan.rst
lane strip sized by its wires,btl_lane,global route,,,,,0,,,runs/lane_floorplan.rst
lane detailed placement,btl_lane,placement,28711,-0.046,-17.710,-0.010,,,14426,runs/lane_place.rst
lane global route,btl_lane,global route,28946,-0.091,-38.321,-0.010,0,,14496,runs/lane_place.rst
tile synthesis with input stages kept,btl_tile,synthesis,27294,0.007,,,,,7564,runs/tile_scan_stages.rst
tile scan stages with free inverters,btl_tile,placement,40373,-0.393,-6.328,0.003,,,,runs/tile_scan_stages.rst
tile scan stages with held inverters,btl_tile,placement,39214,0.059,0.000,0.012,,,,runs/tile_scan_stages.rst
tile scan stages with held inverters,btl_tile,global route,39214,0.053,0.000,0.010,76,,,runs/tile_spread.rst
tile hold repair at SS with margin,btl_tile,placement,39358,0.059,0.000,0.040,,,,runs/tile_hold_ff.rst
tile padding in global placement,btl_tile,global route,,0.055,0.000,0.011,30,,,runs/tile_spread.rst
tile placement with second lane abstract,btl_tile,placement,40444,0.066,0.000,0.013,,,9946,runs/tile_scan_stages.rst
tile hold repair at FF,btl_tile,placement,40934,0.066,0.000,0.045,,,9983,runs/tile_hold_ff.rst
tile global route with second lane abstract,btl_tile,global route,40934,0.063,0.000,0.044,67,,9983,runs/tile_spread.rst
tile placement with latest lane database,btl_tile,placement,41379,0.077,0.000,0.011,,,9977,runs/tile_scan_stages.rst
tile hold repair at FF with latest lane database,btl_tile,placement,41814,0.077,0.000,0.031,,,10011,runs/tile_hold_ff.rst
tile global route with latest lane database,btl_tile,global route,41814,0.057,0.000,0.034,9,,10011,runs/tile_scan_stages.rst
tile with top chain output stages as scan flops,btl_tile,placement,,0.074,0.000,0.012,,,,runs/tile_scan_stages.rst
tile with top chain output stages as scan flops,btl_tile,global route,,0.051,0.000,0.025,13,,,runs/tile_scan_stages.rst
lane both fill copies at fill_in,btl_lane,global route,,-0.094,-3.314,-0.010,9,,,runs/lane_timing.rst
lane fill_out copy left to the placer,btl_lane,global route,,-0.111,-6.412,-0.010,3,,,runs/lane_timing.rst
lane straps every 2.52 um,btl_lane,global route,,-0.162,-11.343,-0.010,11,,,runs/lane_timing.rst
lane timing fixes,btl_lane,synthesis,24771,0.002,,,,,13414,runs/lane_timing.rst
lane timing fixes,btl_lane,placement,28896,0.013,0.000,-0.010,,,14555,runs/lane_timing.rst
lane timing fixes,btl_lane,global route,30750,-0.123,-4.475,-0.010,10,,14724,runs/lane_timing.rst
lane load enables at the port registers,btl_lane,global route,,-0.337,-88.736,-0.010,6713,,,runs/lane_route.rst
lane placement density 0.45,btl_lane,global route,31518,-0.214,-4.884,-0.010,1892,,,runs/lane_route.rst
lane clock tree with extra memory hold margin,btl_lane,detailed route,,,,,,180207,,runs/lane_route.rst
lane clock tree,btl_lane,clock tree,33151,-0.100,-29.465,0.001,,,14912,runs/lane_route.rst
lane clock tree,btl_lane,global route,,-0.199,-66.855,0.001,,,,runs/lane_route.rst
lane clock tree,btl_lane,detailed route,,,,,,69749,,runs/lane_route.rst
lane first sign-off,btl_lane,sign-off,34884,-0.173,,-0.070,,5492,14991,runs/lane_signoff.rst
lane port buffers,btl_lane,placement,,0.024,0.000,0.011,,,,runs/lane_route.rst
lane port buffers,btl_lane,global route,,-0.148,-6.531,0.011,583,,,runs/lane_route.rst
lane port buffers,btl_lane,clock tree,,-0.120,-86.915,0.001,,,,runs/lane_route.rst
lane port buffers,btl_lane,detailed route,,-0.336,-100.918,,,107606,,runs/lane_route.rst
tile clock tree on the placed lane views,btl_tile,clock tree,,-0.186,,-0.395,,,,runs/tile_route.rst
tile clock tree with the lane tree in its views,btl_tile,clock tree,51801,0.002,0.000,0.008,,,,runs/tile_route.rst
tile clock tree with level balance,btl_tile,clock tree,49342,0.001,0.000,0.008,,,,runs/tile_route.rst
tile first detailed route,btl_tile,detailed route,,0.017,0.000,0.012,41,807,,runs/tile_route.rst
tile regfile pin columns centred on M5 tracks,btl_tile,detailed route,,,,,,1520,,runs/tile_route.rst
tile regfile pin edges 30 nm from M5 tracks,btl_tile,placement,41882,0.053,0.000,0.005,,,10058,runs/tile_route.rst
tile regfile pin edges 30 nm from M5 tracks,btl_tile,clock tree,48566,0.004,0.000,0.008,,,10623,runs/tile_route.rst
tile regfile pin edges 30 nm from M5 tracks,btl_tile,detailed route,,,,,,55,,runs/tile_route.rst
tile route with M5 kept off the regfile pin edges,btl_tile,global route,,0.027,0.000,0.012,97,,,runs/tile_route.rst
tile route with M5 kept off the regfile pin edges,btl_tile,detailed route,55973,0.025,0.000,0.009,97,0,11260,runs/tile_route.rst
lane clean checkout at 2e2c42c,btl_lane,placement,29765,0.024,0.000,0.011,,,14634,runs/lane_route.rst
lane clean checkout at 2e2c42c,btl_lane,global route,31455,-0.148,-6.531,0.011,419,,,runs/lane_route.rst
tile clean checkout at 2e2c42c,btl_tile,placement,41237,0.043,0.000,0.003,,,,runs/tile_route.rst
tile clean checkout at 2e2c42c,btl_tile,global route,,0.051,0.000,0.034,44,,,runs/tile_route.rst
tile with rst_n port buffer at 7a45e21,btl_tile,detailed route,,0.026,0.000,0.008,,0,,runs/tile_signoff.rst
lane direct fill bus,btl_lane,synthesis,23559,0.006,,,,,13222,runs/lane_direct_fill.rst
lane direct fill bus with band pins interleaved,btl_lane,global route,,-0.064,-0.361,0.011,259,,,runs/lane_direct_fill.rst
lane pins spread over the whole edge,btl_lane,global route,,-0.052,-0.175,0.013,24,,,runs/lane_direct_fill.rst
lane core sized for routed growth,btl_lane,global route,,-0.087,-0.993,0.014,0,,,runs/lane_direct_fill.rst
lane core sized for routed growth,btl_lane,detailed route,,,,,,3891,,runs/lane_direct_fill.rst
lane inputs held from 25 ps,btl_lane,detailed route,,,,,,3638,,runs/lane_direct_fill.rst
lane inputs held from 50 ps,btl_lane,detailed route,,,,,,2020,,runs/lane_direct_fill.rst
lane east strip sized for pointer outputs,btl_lane,detailed route,,,,,,27,,runs/lane_direct_fill.rst
lane gaps between memories,btl_lane,detailed route,,,,,,1,,runs/lane_direct_fill.rst
tile on the abstract of lane run with band pins,btl_tile,global route,,-0.408,,0.020,7503,,,runs/lane_direct_fill.rst
tile with M6 reserve 10% over lanes,btl_tile,global route,,-0.191,,0.020,3,,,runs/lane_direct_fill.rst
lane routed with gaps closed to routing,btl_lane,detailed route,31220,-0.014,-0.375,-0.013,0,0,14633,runs/lane_direct_fill.rst
lane second whole sign-off,btl_lane,sign-off,31220,-0.007,,-0.003,,0,14536,runs/lane_signoff.rst
tile on the routed lane views,btl_tile,detailed route,,-0.015,-0.230,0.008,,0,,runs/tile_signoff.rst
tile whole sign-off on the routed lane,btl_tile,sign-off,62254,-0.004,,0.009,,0,,runs/tile_signoff.rst
tile route with slew and setup margins,btl_tile,detailed route,,0.031,0.000,0.006,,0,,runs/tile_signoff.rst
tile whole sign-off with route margins,btl_tile,sign-off,62027,0.037,,0.009,,0,,runs/tile_signoff.rst
lane timing ECO by threshold voltage,btl_lane,eco,,0.008,0.000,0.008,,0,,runs/lane_eco.rst
lane ECO with slew buffers and the whole lane routed again,btl_lane,eco,,-0.051,-0.136,0.001,,0,,runs/lane_eco.rst
lane with a soft blockage at the pointer column's corner,btl_lane,eco,,-0.083,,-0.014,,0,,runs/lane_eco.rst
lane whole sign-off after the timing ECO,btl_lane,sign-off,31220,0.008,,0.007,,0,,runs/lane_signoff.rst
tile on the new power grid,btl_tile,detailed route,,0.009,0.000,0.009,,0,,runs/tile_signoff.rst
tile whole sign-off on the new power grid,btl_tile,sign-off,63863,0.014,,0.008,,0,,runs/tile_signoff.rst
lane corner G1: pointer memories turned 180 degrees,btl_lane,global route,,,,,0,,,runs/lane_corner.rst
lane corner G2: key memories split behind the placed driver,btl_lane,global route,,0.010,0.000,0.042,0,,,runs/lane_corner.rst
lane corner G3: as G2 with the buffers before the split taken out,btl_lane,global route,,-0.046,-0.046,0.042,0,,,runs/lane_corner.rst
lane corner G4: fill bits split at the port flops (BUFx4),btl_lane,global route,,0.042,0.000,0.041,0,,,runs/lane_corner.rst
lane corner G5: as G4 with BUFx8,btl_lane,global route,,0.027,0.000,0.042,0,,,runs/lane_corner.rst
lane corner G6: as G4 with the buffers left to the repairs,btl_lane,global route,,0.001,0.000,0.045,0,,,runs/lane_corner.rst
lane corner G7: as G5 with port regions sized for the split,btl_lane,global route,,0.041,0.000,0.042,0,,,runs/lane_corner.rst
lane corner G8: as G7 with the key buffers released after placement,btl_lane,global route,,0.006,0.000,0.044,0,,,runs/lane_corner.rst
lane corner G9: as G7 with buffers in front of the pointer memories,btl_lane,global route,,0.044,0.000,0.043,0,,,runs/lane_corner.rst
lane corner R1: route of G5,btl_lane,detailed route,,,,,,2008,,runs/lane_corner.rst
lane corner R2: route of G7,btl_lane,detailed route,,-0.088,-2.463,-0.014,,0,,runs/lane_corner.rst
lane corner R3: R2 with the clock leaf fix and released key buffers,btl_lane,eco,,0.008,0.000,0.006,,0,,runs/lane_corner.rst
lane corner R4: R3 with a second repair after the route stage's hold repair,btl_lane,eco,,0.008,0.000,0.011,,0,,runs/lane_corner.rst
lane corner R5: route of G9 with the clock leaf fix,btl_lane,eco,,0.008,0.000,0.009,,0,,runs/lane_corner.rst
lane whole sign-off of R5,btl_lane,sign-off,32192,0.009,,0.008,,0,,runs/lane_corner.rst
flat timing of the tile of commit ba3c16a (func at SS) traced again,btl_tile,flat timing,,-0.0394,-1.377,,,,,runs/tile_flat_timing.rst
tile on the corrected lane views with the scan stage branch at +3 ps (nets named as their buffers),btl_tile,detailed route,,-0.0028,,0.0077,,0,130017,runs/tile_port_skew.rst
tile with the scan stage branch aimed at +21 ps,btl_tile,detailed route,,-0.0356,,0.0071,,0,130301,runs/tile_port_skew.rst
tile with the scan stage branch aimed at -10 ps,btl_tile,detailed route,,-0.0369,,-0.0194,,0,,runs/tile_port_skew.rst
tile without the scan stage branch,btl_tile,detailed route,,-0.1603,,0.0085,,0,130415,runs/tile_port_skew.rst
tile with the scan stage branch aimed at 0 (commit 1ab846c),btl_tile,detailed route,60665,-0.0028,,0.0077,,0,130017,runs/tile_flat_timing.rst
flat timing of the tile of commit 1ab846c on both levels' sign-off parasitics,btl_tile,flat timing,,0.0224,0.000,0.0068,,,,runs/tile_flat_timing.rst
tile whole sign-off on the corrected lane views with the scan stage branch (commit 1ab846c),btl_tile,sign-off,61427,0.0316,,0.0068,,0,,runs/tile_port_skew.rst
lower-bound ECO stage on the routed base lane,btl_lane,ECO,31222,0.008,0.000,0.008,,0,,runs/eco_lower_bound.rst
ECO lane whole sign-off,btl_lane_eco,sign-off,31222,0.012,,0.009,,0,,runs/eco_lower_bound.rst
ECO tile whole sign-off,btl_tile_eco,sign-off,63863,-0.041,-0.783,0.008,,0,,runs/eco_lower_bound.rst
tile route with a second slew repair before hold (tree of commit 1ab846c),btl_tile,detailed route,60734,-0.0077,-0.0232,0.0082,,0,130026,runs/tile_signoff.rst
tile route with M6 reserve 0.25 over the lanes (tree of commit 1ab846c),btl_tile,detailed route,,-0.0360,,0.0090,,0,,runs/tile_signoff.rst
tile route with M6 reserve 0.40 over the lanes (stopped after global route),btl_tile,global route,,-0.1476,,,,,,runs/tile_signoff.rst
ECO stage on the rebuilt base lane with an INVx3 beside the register (working build),btl_lane,ECO,31964,0.008,0.000,0.009,,0,,runs/eco_lower_bound.rst
ECO stage on the rebuilt base lane with an INVx8 beside the register (working build),btl_lane,ECO,31964,0.008,0.000,0.009,,0,,runs/eco_lower_bound.rst
ECO stage with a repeater halfway (release run of commit 0b0b474),btl_lane_eco,ECO,31965,0.008,0.000,0.009,,0,,runs/eco_lower_bound.rst
release: lane whole sign-off (make signoff of commit 0b0b474),btl_lane,sign-off,32192,0.009,,0.008,,0,,runs/release.rst
release: tile whole sign-off,btl_tile,sign-off,60116,0.012,,0.009,,0,,runs/release.rst
release: flat timing of the base revision (func; setup at SS and hold at FF),btl_tile,flat timing,,-0.0028,-0.0032,0.0081,,,,runs/release.rst
release: ECO lane whole sign-off,btl_lane_eco,sign-off,32195,0.010,,0.008,,0,,runs/release.rst
release: ECO tile whole sign-off,btl_tile_eco,sign-off,60116,0.012,,0.009,,0,,runs/release.rst
closure: tile on lane views from sign-off's extractor (not kept),btl_tile,route,,-0.1326,-2.155,0.0059,,0,,runs/tile_closure.rst
closure: branch aim +36 and lane pins 21 ps earlier (slack electrical and clocks at sign-off),btl_tile,sign-off partial,,0.009,,0.010,,0,,runs/tile_closure.rst
closure: same with the last global route's rip-up passes off (not kept),btl_tile,route,,0.0068,0,0.0094,,0,,runs/tile_closure.rst
closure: branch aim +36 and lane pins 10 ps earlier,btl_tile,route,,-0.0033,,0.0101,,0,,runs/tile_closure.rst
closure: branch aim +36 and lane pins as before (slack electrical and clocks at sign-off),btl_tile,sign-off partial,,-0.0097,,,,0,,runs/tile_closure.rst
closure: lane pins as before and input stages out of the tree stage's hold repair,btl_tile,route,,-0.0245,,0.0095,,0,,runs/tile_closure.rst
closure: lane pins 21 ps earlier and input stages out of the tree stage's hold repair,btl_tile,route,,-0.039,,0.0101,,0,,runs/tile_closure.rst
closure: lane pins as before with the route stage's hold trim (slack electrical and clocks at sign-off),btl_tile,sign-off partial,,0.0152,,0.0090,,0,,runs/tile_closure.rst
closure: lane pins 21 ps earlier with the route stage's hold trim (slack electrical and clocks at sign-off),btl_tile,sign-off partial,,0.0100,,0.0095,,0,,runs/tile_closure.rst
closure: flat timing of the kept tile (func; setup at SS and hold at FF),btl_tile,flat timing,,0.0181,0,0.0081,,,,runs/tile_closure.rst
sign-off run of commit ccaf8ef: lane whole sign-off,btl_lane,sign-off,32192,0.009,,0.008,,0,,runs/tile_closure.rst
sign-off run of commit ccaf8ef: tile whole sign-off,btl_tile,sign-off,60932,0.010,,0.0095,,0,,runs/tile_closure.rst
sign-off run of commit ccaf8ef: flat timing of the base revision (func; setup at SS and hold at FF),btl_tile,flat timing,,0.0181,0,0.0081,,,,runs/tile_closure.rst
sign-off run of commit ccaf8ef: ECO lane whole sign-off,btl_lane_eco,sign-off,32195,0.010,,0.008,,0,,runs/tile_closure.rst
sign-off run of commit ccaf8ef: ECO tile whole sign-off,btl_tile_eco,sign-off,60932,0.010,,0.0095,,0,,runs/tile_closure.rst
hold repair limited to missed ends (10 after the tree and on global routes): stopped at the ECO,btl_lane,eco,,-0.0038,-0.0140,-0.0028,,,,runs/lane_port_flops.rst
"hold repair limited to missed ends (10 after the tree, 20 on global routes): stopped at the ECO",btl_lane,eco,,-0.0009,,0.0145,,,,runs/lane_port_flops.rst
make handoff with the scripts of commit d31de72 on the release 1.0.1 build: lane package timed alone (func; setup at SS and hold at FF; both revisions),btl_lane,hand-off,,0.0108,,0.0087,,,,runs/handoff_constraints.rst
make handoff with the scripts of commit d31de72 on the release 1.0.1 build: tile package timed alone (func; setup at SS and hold at FF; both revisions),btl_tile,hand-off,,0.0087,,0.0100,,,,runs/handoff_constraints.rst
hold trim on sign-off's extraction (loss 2.5 times the FF delay): sign-off slack and electrical,btl_lane,sign-off,,0.0097,,0.0081,,,,runs/lane_hold_trim.rst
hold trim with the loss read per corner: sign-off slack and electrical,btl_lane,sign-off,,0.0107,,0.0081,,,,runs/lane_hold_trim.rst
hold trim and faster flavours on late inputs: whole sign-off (record check failed on the cell area),btl_lane,sign-off,30871,0.0206,,0.0081,,0,14600,runs/lane_hold_trim.rst
hold trim and input flavours with a slew aim of 300 ps in the ECO: whole sign-off,btl_lane,sign-off,30871,0.0206,,0.0081,,0,14600,runs/lane_hold_trim.rst
tile scan chains by gate and leaf with leaves by arrival (not kept),btl_tile,clock tree,51403,0.0004,0.000,0.0065,,,,runs/tile_scan_order.rst
tile scan chains by gate and leaf with leaves by place within 10 ps,btl_tile,clock tree,51269,0.0009,0.000,0.0104,,,,runs/tile_scan_order.rst
tile scan chains by gate and leaf with leaves by arrival (not kept),btl_tile,route,55502,0.0115,0,0.0161,,0,,runs/tile_scan_order.rst
tile scan chains by gate and leaf with leaves by place within 10 ps,btl_tile,route,55912,0.0000,0,0.0129,,0,,runs/tile_scan_order.rst
"route stage trial T1: delay cells for hold and hold trim on sign-off's extraction (8,159 hold cells; worst slew 319.2 ps)",btl_tile,route,,0.0132,,0.0029,,,,runs/tile_hold_buffers.rst
"route stage trial T2: T1 with the constraints read again on that extraction and 10 wires widened (8,285 hold cells; worst slew 300.6 ps)",btl_tile,route,,0.0138,,0.0056,,,,runs/tile_slew.rst
"route stage trial T3: chains by gate and leaf and 336 wires widened after routing (2,944 hold cells; 51 pins over 300 ps)",btl_tile,route,,-0.0068,,0.0116,,,,runs/tile_slew.rst
"route stage trial T4: chains by gate and leaf and M7 closed over the lanes in global route (2,971 hold cells; 18 pins over 300 ps)",btl_tile,route,,-0.0070,,0.0129,,,,runs/tile_slew.rst
"route stage trial T6: T4 with a fresh global route after repair (3,031 hold cells; 19 pins over 300 ps)",btl_tile,route,,-0.0037,,0.0131,,,,runs/tile_slew.rst
"route stage trial T7: T6 with leaves by place inside a gate (3,438 hold cells; 17 pins over 300 ps)",btl_tile,route,,0.0120,,0.0133,,,,runs/tile_hold_buffers.rst
"route stage trial C1: T6's route stage without the new chain order (9,334 hold cells; 32 pins over 300 ps)",btl_tile,route,,0.0122,,0.0072,,,,runs/tile_hold_buffers.rst
"route stage trial T8: chains by gate and leaf and 1,554 wires widened before routing (2,962 hold cells; 45 pins over 300 ps)",btl_tile,route,,-0.0102,,0.0118,,,,runs/tile_slew.rst
"route stage trial C2: T8's route stage without the new chain order (9,077 hold cells; 23 pins over 300 ps)",btl_tile,route,,0.0131,,0.0051,,,,runs/tile_hold_buffers.rst
"route stage trial F1: chains by gate and leaf, trim then repair at 12 ps on a second extraction (5,005 hold cells; 213 pins over 300 ps)",btl_tile,route,,-0.0057,,0.0181,,,,runs/tile_hold_buffers.rst
"route stage trial F0: F1's route stage without the new chain order (11,937 hold cells; 6 pins over 300 ps)",btl_tile,route,,0.0136,,0.0185,,,,runs/tile_hold_buffers.rst
"route stage trial F1b: F1 with repair at 10 ps and straight crossings (4,659 hold cells; 6 pins over 300 ps)",btl_tile,route,,-0.0068,,0.0164,,,,runs/tile_hold_buffers.rst
"route stage trial F0b: F1b's route stage without the new chain order (10,822 hold cells; no pin over 300 ps)",btl_tile,route,,0.0117,,0.0166,,,,runs/tile_hold_buffers.rst
"route stage trial F1c: F1b with SLVT twins for the last setup misses (4,659 hold cells; no pin over 300 ps)",btl_tile,route,,0.0155,,0.0157,,,,runs/tile_hold_buffers.rst
"route stage trial F0c: F1c's route stage without the new chain order (10,822 hold cells; no pin over 300 ps)",btl_tile,route,,0.0151,,0.0166,,,,runs/tile_hold_buffers.rst
"route stage trial F1c, slack and electrical at sign-off (worst slew 293.1 ps)",btl_tile,sign-off partial,,0.0142,,0.0159,,,,runs/tile_hold_buffers.rst
"route stage trial RC1: release 1.1 tile flow on the trimmed lane's views (5,303 hold cells; 3 pins over 300 ps)",btl_tile,route,,-0.0260,,0.0153,,,,runs/lane_hold_trim.rst
make handoff of commit 738577d: tile package timed alone (func; setup at SS and hold at FF; both revisions),btl_tile,handoff,,0.0005,,0.0126,,,,runs/handoff_constraints.rst
"lower-bound ECO on spare cells, stage timing (3 spares rewired; no cell added, moved, removed or resized)",btl_lane,eco,,0.0085,0.000,0.0090,,0,,runs/eco_metal_only.rst
"lower-bound ECO on spare cells, frozen, equiv and timing at sign-off",btl_lane,sign-off partial,,0.0192,,0.0089,,,,runs/eco_metal_only.rst
"base lane with spare cells (second routed lane with spares), slack and electrical at sign-off",btl_lane,sign-off partial,,0.0218,,0.0089,,,,runs/eco_metal_only.rst
"make handoff with sign-off's extraction in the package, reference register as before, on the release 1.1 build: tile package timed alone (func; setup at SS and hold at FF; both revisions)",btl_tile,handoff,,0.0172,,0.0137,,,,runs/handoff_parasitics.rst
"make handoff with sign-off's extraction in the package, reference register as before, on the release 1.1 build: lane package timed alone (func; setup at SS and hold at FF; both revisions)",btl_lane,handoff,,0.0110,,0.0081,,,,runs/handoff_parasitics.rst
trial: separate reference registers for -max and -min delays (OpenSTA keeps one pin per port and clock): tile package (func; setup at SS and hold at FF),btl_tile,handoff,,0.0227,,0.0150,,,,runs/handoff_parasitics.rst
"make handoff with sign-off's extraction and any register as functional reference, on the release 1.1 build: lane package timed alone (func; setup at SS and hold at FF; both revisions)",btl_lane,handoff,,0.0088,,0.0081,,,,runs/handoff_parasitics.rst
"make handoff with sign-off's extraction and any register as functional reference, on the release 1.1 build: tile package timed alone (func; setup at SS and hold at FF; both revisions)",btl_tile,handoff,,0.0150,,0.0151,,,,runs/handoff_parasitics.rst
"make handoff with sign-off's extraction, on the release 1.1 build: tile package timed alone (shift; setup at SS and hold at FF; both revisions)",btl_tile,handoff,,0.2511,,0.0137,,,,runs/handoff_parasitics.rst
tile package of the base revision on lane views written from sign-off's extraction (func; setup at SS and hold at FF; hold at SS 25.4 ps),btl_tile,handoff,,0.0150,,0.0151,,,,runs/handoff_parasitics.rst
"spare cells placed: 27 islands of 13 cells, every cell off the macros within 22.1 um of an island",btl_lane,place,27868,,,,,,,runs/lane_spares.rst
"spare cells and hold trim, third attempt: sign-off slack, electrical and clocks (worst slew 301.8 ps)",btl_lane,sign-off partial,,0.0219,,0.0065,,,,runs/lane_hold_trim.rst
"and a hold floor of 10 ps on sign-off's extraction: sign-off slack, electrical and clocks (worst slew 302.0 ps)",btl_lane,sign-off partial,,0.0218,,0.0089,,,,runs/lane_hold_trim.rst
spare cells with hold trim and floor: whole sign-off (record check failed on the cell area),btl_lane,sign-off,30561,0.0218,,0.0089,,0,14690,runs/lane_spares.rst
spare cells with hold trim and floor: whole sign-off with --record,btl_lane,sign-off,30561,0.0218,,0.0089,,0,14690,runs/lane_spares.rst
"spare cells with hold trim and floor: whole sign-off after the record (SIGNOFF PASS, 28 checks)",btl_lane,sign-off,30561,0.0218,,0.0089,,0,14690,runs/lane_spares.rst
"tree loop run A, release lane: offsets only, two passes, stopped (SS off by up to 52.5 ps at the scan port stages)",btl_tile,route,,,,,,,,runs/tile_tree_loop.rst
"tree loop run B, release lane: tree buffers fixed and pins sized, three passes, stopped (SS off by up to 53.7 ps at the scan port stages)",btl_tile,route,,,,,,,,runs/tile_tree_loop.rst
"tree loop run C, release lane: spares and clock trim, pass 3 (stopped, u_lane3/clk 10.9 ps off at SS)",btl_tile,route,,0.0283,,0.0127,,,,runs/tile_tree_loop.rst
"tree loop run D, spared lane, builder margin 50 ps: pass 2 shipped at SS, tree 160 ps longer, setup missed at inputs; not kept",btl_tile,route,,-0.0391,,0.0141,,,,runs/tile_tree_loop.rst
"tree loop run E, spared lane, builder margin 35 ps, stages aimed at SS: sign-off slack and electrical pass, clocks fail (port skew 57.2 ps at FF, spare flop clock slew 231 ps at TT); not kept",btl_tile,sign-off partial,52353,0.0338,,0.0126,,0,,runs/tile_tree_loop.rst
"tree loop run F, spared lane, stages aimed at the mean of SS and FF: pass 2 shipped; sign-off electrical fails (350.1 ps across u_lane2), clocks fail (spare flop clock slew 167 ps at TT); not kept",btl_tile,sign-off partial,,0.0210,,0.0152,,,,runs/tile_tree_loop.rst
"tree loop run H, spared lane: pass 1 ships, lane pins within 2.8 ps at SS, stages 0.0 ps on the mean; sign-off slack and electrical pass, hold at FF 3.5 ps under the aim of 8 ps, worst slew 304.2 ps; 793 spare cells, 3735 hold cells",btl_tile,sign-off partial,52254,0.0156,,0.0035,,,,runs/tile_tree_loop.rst
"release 1.2: tree loop pass 1 (ships; lane pins within 5.3 ps at SS, FF misses up to 29.2 ps; route stage on sign-off's extraction)",btl_tile,route,52390,0.0177,,0.0164,,0,,runs/tile_tree_loop.rst
"release 1.2: tree loop pass 2 (misses grew from 62.7 to 102.5 ps beyond the tolerance; not shipped)",btl_tile,route,,,,,,,,runs/tile_tree_loop.rst
release 1.2: lane whole sign-off (make signoff of commit 82691ea),btl_lane,sign-off,30561,0.0218,,0.0089,,0,4554,runs/release.rst
release 1.2: tile whole sign-off,btl_tile,sign-off,52390,0.0164,,0.0164,,0,8441,runs/release.rst
release 1.2: flat timing of the base revision (func; setup at SS and hold at FF),btl_tile,flat timing,,0.0189,0,0.0089,,,,runs/release.rst
release 1.2: flat timing of the base revision (shift; setup at SS and hold at FF),btl_tile,flat timing,,0.2379,0,0.0105,,,,runs/release.rst
"release 1.2: ECO lane whole sign-off (metal only, 3 spares used, 0 cells changed)",btl_lane_eco,sign-off,30561,0.0192,,0.0089,,0,4554,runs/release.rst
release 1.2: ECO tile whole sign-off,btl_tile_eco,sign-off,52390,0.0164,,0.0164,,0,8441,runs/release.rst
"release 1.2: make handoff, lane package timed alone (func; setup at SS and hold at FF; both revisions)",btl_lane,handoff,,0.0191,,0.0089,,,,runs/release.rst
"release 1.2: make handoff, tile package timed alone (func; setup at SS and hold at FF; both revisions)",btl_tile,handoff,,0.0176,,0.0164,,,,runs/release.rst
"release 1.1 rebuilt from commit 738577d: tile slack, electrical and clocks at sign-off, equal to the release 1.1 run",btl_tile,sign-off partial,,0.0142,,0.0159,,,,runs/release.rst
"release 1.1 rebuilt, first try: lane and tile targets in one make call, tile on the placed lane's views (not kept)",btl_tile,sign-off partial,,-0.1655,-18.15,-0.0025,,,,runs/release.rst
"grade 1.1: release 1.2 lane timed at 0.909 ns on sign-off's extraction (func, SS)",btl_lane,timing only,30561,-0.0622,-3.9585,0.0089,,,,runs/grade_cost.rst
"grade 1.1: release 1.2 tile flat with its lanes timed at 0.909 ns (func, SS)",btl_tile,timing only,,-0.0721,-37.0842,0.0089,,,,runs/grade_cost.rst
"grade 1.1: lane run 1, synthesis at 909 ps, setup aims scaled",btl_lane_g11,sign-off,30518,0.0073,,0.0084,,,29413,runs/grade_layout.rst
"grade 1.1: lane run 2, flow's port budgets from the register nearest the mean at SS (not kept)",btl_lane_g11,sign-off partial,31186,0.0071,,0.0055,,,29413,runs/grade_layout.rst
"grade 1.1: ECO lane on lane run 1, three spares rewired",btl_lane_g11_eco,sign-off,30518,0.0103,,0.0102,,,29413,runs/grade_layout.rst
"grade 1.1: tile run 1, first RTL change",btl_tile_g11,sign-off partial,56376,0.0012,,0.0052,,,160710,runs/grade_layout.rst
"grade 1.1: tile run 2, second RTL change, pass 2 shipped (flow's figure)",btl_tile_g11,route,,-0.0985,,,,,160710,runs/grade_layout.rst
"grade 1.1: tile run 3, scan port stages timed for hold only in functional mode; port skew 50.8 ps at SS",btl_tile_g11,sign-off,,0.0126,,0.0132,,,160710,runs/grade_layout.rst
"grade 1.1: release 1.3 build, lane (commit ea10062)",btl_lane_g11,sign-off,30775,0.0073,,0.0084,,,29413,runs/release.rst
"grade 1.1: release 1.3 build, tile, port registers trimmed on sign-off extraction",btl_tile_g11,sign-off,58973,0.0139,,0.0132,,,160710,runs/release.rst
"grade 1.1: release 1.3 build, ECO lane",btl_lane_g11_eco,sign-off,30775,0.0103,,0.0102,,,29413,runs/release.rst
"grade 1.0: release 1.3 build, lane, tile and ECO lane DEFs equal to release 1.2",btl_tile,sign-off,52390,0.0164,,0.0164,,,160710,runs/release.rst
"port faults: 1.0 GHz lane at its content-sized outline 174.1 x 172.8 um, new RTL (commit 8cf27ca)",btl_lane,route,,0.0109,,0.0144,0,,,runs/port_faults.rst
"port faults: 1.0 GHz tile around the larger lane, 40 V6 cut spacing markers on VSS",btl_tile,route,,-0.0196,,0.0046,,40,162764,runs/port_faults.rst
"port faults: 1.0 GHz lane in the release outline, detailed route diverged",btl_lane,route,,,,,0,77216,29413,runs/port_faults.rst
"port faults: 1.1 GHz lane, new RTL",btl_lane_g11,route,,0.0072,,0.0049,0,,29413,runs/port_faults.rst
"port faults: 1.0 GHz lane, clock tree stage repair free to split the key memories' nets (734 pins), route stage global route",btl_lane,route,,-0.4007,-29.6804,-0.0415,,254002,29413,runs/port_faults.rst
"port faults: 1.0 GHz lane, key memories' nets kept whole (commit 96c4f21)",btl_lane,route,,0.0085,,0.0101,,0,29413,runs/port_faults.rst
"port faults: 1.1 GHz ECO lane, lower-bound register at the pin strip, one repeater",btl_lane_g11_eco,eco,,-0.0199,,,,,29413,runs/port_faults.rst
"port faults: 1.1 GHz ECO lane, repeaters every 70 um (not kept)",btl_lane_g11_eco,eco,,-0.0597,,,,,29413,runs/port_faults.rst
"port faults: 1.1 GHz ECO lane, gate in place of the chain's last cell (not kept)",btl_lane_g11_eco,eco,,-0.0323,,,,,29413,runs/port_faults.rst
"release 1.4: 1.1 GHz lane, lower-bound register at the carry-in loads (commit 0e6e58f), sign-off",btl_lane_g11,signoff,33578,0.011233,,0.005789,,0,29413,runs/release.rst
"release 1.4: 1.1 GHz ECO lane, two spares, sign-off",btl_lane_g11_eco,signoff,33578,0.007745,,0.005789,,0,29413,runs/release.rst
"port faults: 1.1 GHz tile, pass 1, before the timing ECO stage, sign-off slack check",btl_tile_g11,signoff,,-0.009336,,0.010332,,,160707,runs/port_faults.rst
"release 1.4: 1.1 GHz tile with the timing ECO stage (commit 89b2320), sign-off",btl_tile_g11,signoff,61162,0.006136,,0.009692,,0,160707,runs/release.rst
"release 1.4: 1.1 GHz ECO tile, sign-off",btl_tile_g11_eco,signoff,61162,0.006136,,0.009692,,0,160707,runs/release.rst
"release 1.4: 1.0 GHz lane, sign-off",btl_lane,signoff,33005,0.015688,,0.010074,,0,29413,runs/release.rst
"release 1.4: 1.0 GHz ECO lane, sign-off",btl_lane_eco,signoff,33005,0.015688,,0.010074,,0,29413,runs/release.rst
"port faults: 1.0 GHz tile before the clock leaf step, sign-off clocks check failed (64.1 ps at TT)",btl_tile,signoff,,,,,,,160707,runs/port_faults.rst
"release 1.4: 1.0 GHz tile with the clock leaf step (commit 6cc0dab), sign-off",btl_tile,signoff,54774,0.011496,,0.014957,,0,160707,runs/release.rst
"release 1.4: 1.0 GHz ECO tile, sign-off",btl_tile_eco,signoff,54774,0.011496,,0.014957,,0,160707,runs/release.rst
"present marks: 1.0 GHz tile, tree loop pass 1, timing ECO stage without change, flow's extraction",btl_tile,route,61532,0.0255,,0.0169,,0,160707,runs/present_marks.rst
"present marks: 1.1 GHz tile, tree loop pass 1, flow's extraction",btl_tile_g11,route,69939,0.0139,,0.0138,,0,160707,runs/present_marks.rst
"present marks: 1.1 GHz tile, sign-off failed static drop alone (1.663% on VDD)",btl_tile_g11,signoff,,0.019504,,0.015393,,0,160707,runs/present_marks.rst
"present marks: 1.1 GHz tile, regfile clock buffers on VDD straps (commit 26e1a06), tree loop pass 3, flow's extraction",btl_tile_g11,route,70617,0.0103,,0.0133,,0,160707,runs/present_marks.rst
"release 1.5: 1.0 GHz lane (release 1.4 layout), sign-off",btl_lane,signoff,33005,0.015688,,0.010074,,0,29413,runs/release.rst
"release 1.5: 1.0 GHz tile, sign-off",btl_tile,signoff,62359,0.029982,,0.016886,,0,160707,runs/release.rst
"release 1.5: 1.0 GHz ECO lane (release 1.4 layout), sign-off",btl_lane_eco,signoff,33005,0.015688,,0.010074,,0,29413,runs/release.rst
"release 1.5: 1.0 GHz ECO tile, sign-off",btl_tile_eco,signoff,62359,0.029982,,0.016886,,0,160707,runs/release.rst
"release 1.5: 1.1 GHz lane (release 1.4 layout), sign-off",btl_lane_g11,signoff,33578,0.011233,,0.005789,,0,29413,runs/release.rst
"release 1.5: 1.1 GHz tile (commit 26e1a06), sign-off",btl_tile_g11,signoff,71447,0.010341,,0.013283,,0,160707,runs/release.rst
"release 1.5: 1.1 GHz ECO lane (release 1.4 layout), sign-off",btl_lane_g11_eco,signoff,33578,0.007745,,0.005789,,0,29413,runs/release.rst
"release 1.5, clean clone, bench 2992df0: 1.0 GHz lane, sign-off",btl_lane,signoff,33005,0.015688,,0.010074,,0,29413,runs/release.rst
"release 1.5, clean clone, bench 2992df0: 1.0 GHz tile, sign-off",btl_tile,signoff,62359,0.029982,,0.016886,,0,160707,runs/release.rst
"release 1.5, clean clone, bench 2992df0: 1.1 GHz lane, sign-off",btl_lane_g11,signoff,33578,0.011233,,0.005789,,0,29413,runs/release.rst
"release 1.5, clean clone, bench 2992df0: 1.1 GHz tile, sign-off",btl_tile_g11,signoff,71447,0.010341,,0.013283,,0,160707,runs/release.rst
"release 1.5, clean clone, bench 2992df0: 1.1 GHz ECO lane, sign-off",btl_lane_g11_eco,signoff,33578,0.007745,,0.005789,,0,29413,runs/release.rst
"release 1.5, clean clone, bench 2992df0: 1.1 GHz ECO tile, sign-off",btl_tile_g11_eco,signoff,71447,0.010341,,0.013283,,0,160707,runs/release.rst
"release 1.5, clean clone, bench 2992df0: 1.0 GHz ECO lane, sign-off",btl_lane_eco,signoff,33005,0.015688,,0.010074,,0,29413,runs/release.rst
"release 1.5, clean clone, bench 2992df0: 1.0 GHz ECO tile, sign-off",btl_tile_eco,signoff,62359,0.029982,,0.016886,,0,160707,runs/release.rst
