# Lane partition btl_lane at the 1.1 GHz grade (times in ps, loads in fF)
#
# The same constraints as the 1.0 GHz grade's with clk at 909 ps. The port budgets are shares of the
# period (80% outside, 65% for the clock gate enables), so they follow it; the hold budget of 50 ps stays,
# since hold is checked on one edge and does not depend on the period.

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}

# Clock
set period [expr {$mode eq "shift" ? 10000 : 909}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memory macros come with one typical view only, so they get 10% each way.
set macros [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# Test mode
# scan_en is low in functional mode and high while the chains shift, so each mode holds it at its own value.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# Drivers and loads
# Timing views of the hardened lane are written without these drivers, since the tile times its own.
if {![info exists ::env(SDC_FOR_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets
# Every lane port meets a flop or a clock gate at the pin, so the outside gets 80% of the period in functional
# mode (727 ps) and 3 ns of the 10 ns shift period. Every input is driven by a register in the top, whose
# clock is balanced to the lane's registers. Hold at the inputs is shared: the lane holds data that changes 50
# ps after the mean clock arrival, and the tile makes up what its register's clock-to-output (71 ps at SS, 33
# ps at FF for SDFHx1) and wire leave short of that. With 25 ps the lane needed 3,600 hold buffers, most of
# them beside its pins.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {$mode eq "shift" ? 3000 : 727}]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 50 $inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Clock gate enables
# Four valid inputs enable a clock gate at the pin. The gate needs 64 ps of setup at SS and is clocked about
# 120 ps before the mean of its registers, so 182 ps inside the lane is not enough. These inputs get 65% of
# the period outside instead, 591 ps. Their drivers in the top are registers within 470 um (fill) or 300 um
# (crossbars) of the pin, which take about 435 ps.
if {$mode eq "func"} {
  set_input_delay {*}$outside -max 591 [get_ports {disp_valid bank_valid reply_valid fill_in_valid}]
}
