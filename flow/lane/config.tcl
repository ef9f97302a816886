# Lane layout settings, shared by the stage scripts and scripts/check_floorplan.py

# Floorplan
set lane_utilization 0.50
# The target holds for the routed lane. Port and hold buffers, repair and the clock tree added 6% to the
# cell and macro area between synthesis and the first routed layout, so the core is sized for that growth.
set cell_area_growth 0.06
# Placement adds buffers for slew, timing and the scan enable tree, which move utilization by up to
# about 3 points.
set utilization_tolerance 0.03
set die_grid_x 0.432
set die_grid_y 2.16
set core_margin 0
set tap_distance 25
set tap_row_min 14.0
set macro_halo_x 1.08
set macro_halo_y 0.54
set hold_buffers_per_input 5
set hold_buffer_cell BUFx2_ASAP7_75t_R
set hold_strip_fill 50

# Spare cells
# Islands stand on a 40 um grid over the logic and wherever a cell is left more than 24 um from one, which
# leaves 6 um of the 30 um reach for what the later stages move. From the point where the islands are
# made to the routed lane of release 1.1 the logic grew by 12%, and the count allows for 25%.
set spare_pitch 40
set spare_reach 24
set spare_share 0.01
set spare_growth 0.25
set spare_array {u_bank.u_compare_array*}

# Pins
set pin_layer M4
set supply_pin_layer M5

# Routing
set signal_layers M2-M5
set top_layer M5

# Scan
set scan_chains 4
set sync_first_stage {*stage_1*}
