# Parasitics of a routed layout: IN_DEF and OUT_SPEF, with EXTRA_LEF for a hardened block in it

# The layout tool's own extraction read the long clock wires over the lanes 7% faster than this one, which
# sign-off runs, so every SPEF that a view or a check times with comes from here.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(EXTRA_LEF)]} {
  read_lef $::env(EXTRA_LEF)
}
read_def $::env(IN_DEF)

# The technology LEF gives the cuts no resistance, so they take the platform's values. Those are written in
# the units of the kit's Liberty files, which one of them sets.
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
