# Picture of a lane layout: IN_DEF and IMAGE in; LAYERS, NETS, AREA (x0 y0 x1 y1 in um) and RESOLUTION optional

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_64x256 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(IN_DEF)

# Rails and straps would hide the cells, so by default only M4 is drawn with the cells, pins and macros.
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
# On a routed lane the M4 and M5 straps cover the signal wires, so NETS can leave the supplies out.
if {[info exists ::env(NETS)]} {
  foreach type {Signal Power Ground Clock Reset {Tie off} Scan Analog} {
    lappend display -display_option [list Nets/$type [expr {$type in $::env(NETS)}]]
  }
}

set area {}
set resolution 0.15
if {[info exists ::env(AREA)]} {
  set area [list -area $::env(AREA)]
  set resolution 0.03
}
if {[info exists ::env(RESOLUTION)]} {
  set resolution $::env(RESOLUTION)
}
save_image -resolution $resolution {*}$area {*}$display $::env(IMAGE)
