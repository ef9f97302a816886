# Synthesis of btl_lane or btl_tile at the slow corner
# gatesyn tools/synth.tcl TOP RTL_DIR OUT_DIR [flat|hier]

lassign $argv top rtl_dir out_dir hierarchy
if {$hierarchy eq ""} {
  set hierarchy flat
}
file mkdir $out_dir/synth

set_thread_count 8

# Libraries
# The first file sets the units (ps and fF), which the SDC is written in, so the macros come last. SLVT is
# left to timing repair.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# Cell choice
# DFFHQx4 and DFFLQx4 have no scan twin, and the scan flops themselves are swapped in after the floorplan.
# The x1p and xp cells are barred as in the platform's own flow. DFFASRHQNx1 stays free because only
# btl_reset_sync has an asynchronous reset.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}

# Registers
# Every register of the RTL keeps its own cell and polarity, so the sign-off RTL check and the ECO can follow
# them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources
set sources [list $rtl_dir/btl_pkg.sv]
foreach file [lsort [glob $rtl_dir/*.sv]] {
  if {$file ni $sources} {
    lappend sources $file
  }
}
if {$top eq "btl_tile"} {
  read_rtl -top $top -blackbox btl_lane $sources
} else {
  read_rtl -top $top $sources
}
if {$hierarchy eq "hier"} {
  set_keep_hierarchy -all -ports
}
link_design $top

# Kept cells
# Clock gates whose enable is constant would otherwise be removed. The lower-bound bit of the bank's compare
# stage is read by nothing until the ECO, which needs the register in place.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_dont_touch $clock_gates
if {$top eq "btl_lane"} {
  set lower_bound {}
  foreach cell [get_cells -hierarchical -filter "ref_name == register" *lower_bound_q*] {
    if {[string match {*u_compare_array[./]lower_bound_q*} [get_full_name $cell]]} {
      lappend lower_bound $cell
    }
  }
  if {![llength $lower_bound]} {
    error "no lower-bound register found in $top"
  }
  set_dont_touch $lower_bound
}

# The input stages of the top's chains are read by nothing until the chains are stitched in layout.
if {$top eq "btl_tile"} {
  set scan_stages [get_cells -filter "ref_name == register" {scan_in_q* scan_in_cfg_q}]
  if {[llength $scan_stages] != 21} {
    error "expected 21 scan input stages in $top, found [llength $scan_stages]"
  }
  set_dont_touch $scan_stages
}

# The speed grade's constraints carry its suffix (GRADE_SUFFIX).
set grade_suffix [expr {[info exists ::env(GRADE_SUFFIX)] ? $::env(GRADE_SUFFIX) : ""}]
read_sdc -read_dir /opt/signoff [file normalize constraints/$top$grade_suffix.sdc]

# Port budgets count from the mean clock arrival at the registers once the tree is built, so synthesis takes
# the clock as ideal at the registers instead of adding an estimated tree to every port path.
set_clock_latency 0 [all_clocks]

# High effort gave the lane 6% fewer cells at the same slack for three times the run time (20 s).
synthesize -effort high -stages $out_dir/synth/stages -removed $out_dir/synth/removed.txt

# Results
write_netlist $out_dir/synth.v
write_register_record $out_dir/synth/registers.tsv
report_results > $out_dir/synth/results.txt
report_cell_usage > $out_dir/synth/cells.txt
report_estimate -path_count 4 > $out_dir/synth/estimate.txt
report_checks -path_count 20 -format end > $out_dir/synth/endpoints.txt
report_checks -path_count 5 > $out_dir/synth/paths.txt
report_self_check > $out_dir/synth/self_check.txt
