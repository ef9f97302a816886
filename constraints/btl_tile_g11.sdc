# Tile btl_tile at the 1.1 GHz grade (times in ps, loads in fF)
#
# The same constraints as the 1.0 GHz grade's with clk at 909 ps. Every set_max_delay is one clk period.
# The port budgets stay in ps, since the dispatcher's and the router's delays are wire and logic of fixed
# length.

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}

# Main clock
set clk_period [expr {$mode eq "shift" ? 10000 : 909}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register port clock
set cfg_period [expr {$mode eq "shift" ? 10000 : 5000}]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Crossings between clk and cfg_clk
# The two clocks are asynchronous. Control levels cross through btl_sync, and the register port's address,
# write data and read data are held steady by its handshake while the other side samples them. We bound every
# path between the clocks to one clk period, so a synchronizer gets a whole cycle to resolve and held data
# settle long before they are used, and drop the hold check, which means nothing between unrelated edges.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memory macros come with one typical view only, so they get 10% each way.
set macros [get_lib_cells {*/fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# Test mode
# scan_en is low in functional mode and high while the chains shift, so each mode holds it at its own value.
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# Drivers and loads
# The hand-off views leave them out, since a view would count the clock port's driver into every arc.
if {![info exists ::env(SDC_FOR_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
# The dispatcher's 4 fF load on the query and result ports holds in functional mode only.
set host_outputs [get_ports {query_ready result_valid result_data[*]}]
set_load [expr {$mode eq "shift" ? 10 : 4}] $host_outputs
set_load 10 [delete_from_list [all_outputs] $host_outputs]

# Mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Resets
# rst_n and cfg_rst_n assert asynchronously and are released through btl_reset_sync. We bound both to one clk
# period instead of giving them a budget, so the wires to the synchronizers' clear pins stay timed, and drop
# the hold check, which means nothing for an asynchronous assertion.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Port budgets
# Outside the tile the query and result ports get 400 ps (the dispatcher abuts), AXI gets 500 ps (one router
# hop) and the register port 2 ns of cfg_clk. In shift mode every port gets 3 ns of the 10 ns period.
proc budget {outside delay inputs outputs} {
  set_input_delay {*}$outside -max $delay $inputs
  set_input_delay {*}$outside -min 0 $inputs
  set_output_delay {*}$outside -max $delay $outputs
  set_output_delay {*}$outside -min 0 $outputs
}

set shift [expr {$mode eq "shift"}]
budget $clk_outside [expr {$shift ? 3000 : 400}] \
  [get_ports {query_valid query_data[*] result_ready}] \
  [get_ports {query_ready result_valid result_data[*]}]
budget $clk_outside [expr {$shift ? 3000 : 500}] \
  [get_ports {axi_arready axi_rvalid axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast}] \
  [get_ports {axi_arvalid axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_rready}]
budget $cfg_outside [expr {$shift ? 3000 : 2000}] \
  [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}] \
  [get_ports {cfg_ack cfg_rdata[*]}]

# Scan ports
# Chains 0 to 19 shift on clk (16 in the lanes, 4 in the top) and chain 20 on cfg_clk.
set scan_clk_inputs [delete_from_list [get_ports {scan_en scan_in[*]}] [get_ports {scan_in[20]}]]
set scan_clk_outputs [delete_from_list [get_ports {scan_out[*]}] [get_ports {scan_out[20]}]]
budget $clk_outside [expr {$shift ? 3000 : 500}] $scan_clk_inputs $scan_clk_outputs
budget $cfg_outside [expr {$shift ? 3000 : 500}] [get_ports {scan_in[20]}] [get_ports {scan_out[20]}]

# Scan port stages in functional mode
# With scan_en at 0 the stages at the scan pins carry nothing that a functional register or port reads:
# the input stages drive only scan-in pins, and the output stages only scan_out, which
# scripts/check_scan_stages.py proves on the routed netlists. The chain wires between the stages and the
# chains' far ends run up to 700 um and are timed in shift mode, so functional mode drops their setup check
# and keeps their hold check.
if {!$shift} {
  set scan_stages {}
  foreach cell [all_registers -cells] {
    if {[regexp {^scan_(in|out)(_q\[|_cfg_q)} [get_full_name $cell]]} {
      lappend scan_stages $cell
    }
  }
  # scan pins and chains' far ends into the stages: scan only
  set_false_path -setup -to $scan_stages
  # stages out to the chains' first scan-in pins and to scan_out: scan only
  set_false_path -setup -from $scan_stages
}
