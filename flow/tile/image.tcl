# Picture of the tile layout: IN_DEF, LANE_LEF and IMAGE in; LAYERS, NETS, AREA (x0 y0 x1 y1 in um) and
# RESOLUTION optional

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $::env(LANE_LEF)
read_def $::env(IN_DEF)

# The default picture shows cells, macros and pins. The rails and straps would hide them.
set shown {M4}
if {[info exists ::env(LAYERS)]} {
  set shown $::env(LAYERS)
}
set display {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend display -display_option [list Layers/[$layer getName] [expr {[$layer getName] in $shown}]]
  }
}

# Net types
# On the routed tile the M6 and M7 straps cover the top's wires, so NETS can leave the supplies out.
if {[info exists ::env(NETS)]} {
  foreach type {Signal Power Ground Clock Reset {Tie off} Scan Analog} {
    lappend display -display_option [list Nets/$type [expr {$type in $::env(NETS)}]]
  }
}

set area {}
set resolution 0.25
if {[info exists ::env(AREA)]} {
  set area [list -area $::env(AREA)]
  set resolution 0.05
}
if {[info exists ::env(RESOLUTION)]} {
  set resolution $::env(RESOLUTION)
}
save_image -resolution $resolution {*}$area {*}$display $::env(IMAGE)
