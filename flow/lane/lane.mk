# Lane clock tree, routing, GDS and hand-off views, included by the top Makefile

.PHONY: lane-cts lane-route lane-eco lane-gds lane-views lane-clock-report lane-signoff lane-route-image \
  lane-congestion-image lane-corner lane-cell-kinds

lane-cts: build/lane/cts.odb
lane-route: build/lane/finished.odb
lane-eco: build/lane/final.odb
lane-gds: build/lane/final.gds
lane-views: build/lane/final_views.stamp
lane-clock-report: build/lane/clock_report.log

build/lane/cts.stamp: build/lane/groute.odb FORCE
	$(call stamp,build/lane/groute.def flow/lane/cts.tcl $(LANE_SDC) $(LANE_FLOW),$(LAYOUT_VERSION))

build/lane/cts.odb: build/lane/cts.stamp
	SDC=$(LANE_SDC) IN_DB=build/lane/groute.odb OUT_DB=$@ OUT_DEF=$(@:.odb=.def) \
	  $(call layout,$(@:.odb=.log),flow/lane/cts.tcl)

build/lane/clock_report.log: build/lane/cts.odb flow/lane/clock_report.tcl
	CORNER=TT SDC=$(LANE_SDC) IN_DB=build/lane/cts.odb $(call layout,$@,flow/lane/clock_report.tcl)

# Routing, then the repair of what the router left, antenna check and fill
build/lane/route.stamp: build/lane/cts.odb FORCE
	$(call stamp,build/lane/cts.def flow/lane/route.tcl flow/lane/extract.tcl $(LANE_SDC) $(LANE_FLOW),$(LAYOUT_VERSION))

build/lane/routed.odb: build/lane/route.stamp
	SDC=$(LANE_SDC) IN_DB=build/lane/cts.odb OUT_DB=$@ OUT_DEF=$(@:.odb=.def) \
	  $(call layout,build/lane/route.log,flow/lane/route.tcl)

build/lane/finish.stamp: build/lane/routed.odb FORCE
	$(call stamp,build/lane/routed.def flow/lane/finish.tcl flow/lane/markers.tcl $(LANE_SDC) $(LANE_FLOW),$(LAYOUT_VERSION))

build/lane/finished.odb: build/lane/finish.stamp
	SDC=$(LANE_SDC) IN_DB=build/lane/routed.odb OUT_DB=$@ OUT_DEF=$(@:.odb=.def) \
	  $(call layout,build/lane/finish.log,flow/lane/finish.tcl)

# Timing ECO on the finished layout: changes of threshold voltage for the last slew, setup and hold misses
build/lane/eco.stamp: build/lane/finished.odb FORCE
	$(call stamp,build/lane/finished.def flow/lane/eco.tcl $(LANE_SDC) $(LANE_FLOW),$(LAYOUT_VERSION))

build/lane/final.odb: build/lane/eco.stamp
	SDC=$(LANE_SDC) IN_DB=build/lane/finished.odb OUT_DB=$@ OUT_DEF=$(@:.odb=.def) OUT_NETLIST=$(@:.odb=.v) \
	  $(call layout,build/lane/eco.log,flow/lane/eco.tcl)

# The memories have no layout in the kit, so the merge allows them empty.
build/lane/final.gds: build/lane/final.odb flow/lane/gds.py
	klayout -zz -rd in_def=build/lane/final.def -rd out_gds=$@ -r flow/lane/gds.py > build/lane/gds.log 2>&1 \
	  || { tail -20 build/lane/gds.log; exit 1; }

# One session a corner, each with its own parasitics. The slow session also writes the abstract and the
# netlist. The tile reads btl_lane.lib for SS.
lane_views = CORNER=$(1) SDC=$(LANE_SDC) IN_DB=build/lane/final.odb OUT_LIB=build/lane/$(2).lib \
  OUT_SPEF=build/lane/final_$(1).spef OUT_INSERTION=build/lane/$(2).insertion $(3) \
  $(call layout,build/lane/$(2).log,flow/lane/views.tcl)

build/lane/final_views.stamp: build/lane/final.odb flow/lane/views.tcl
	$(call lane_views,SS,btl_lane,OUT_LEF=build/lane/btl_lane.lef OUT_NETLIST=build/lane/final.v)
	$(call lane_views,TT,btl_lane_tt)
	$(call lane_views,FF,btl_lane_ff)
	touch $@

lane-signoff: build/lane/final.gds build/lane/final_views.stamp
	signoff run signoff/btl_lane.toml --out build/signoff/btl_lane

# Pictures for the records
# The full-size pictures stay in build/lane, and the committed copies in doc/images are cut to at most 1200
# pixels and a few colours. Supply nets are left out, since the M4 and M5 straps would cover the signal wires.
lane_routed_image = QT_QPA_PLATFORM=offscreen IN_DEF=build/lane/final.def IMAGE=$@ LAYERS="M4 M5" \
  NETS="Signal Clock Reset {Tie off} Scan Analog" $(1) \
  openroad -no_init -no_splash -threads 1 -exit -log $(@:.png=_image.log) flow/lane/image.tcl

build/lane/final.png: build/lane/final.odb flow/lane/image.tcl
	$(call lane_routed_image)

# The top of the pointer column, where the pointer memories' wires turn from the east strip into the band
build/lane/final_corner.png: build/lane/final.odb flow/lane/image.tcl
	$(call lane_routed_image,AREA="110 80 140 115")

# The map after the repair on global routes, four pixels a gcell, which the copy samples down to three
build/lane/groute_congestion.png: build/lane/groute.odb flow/lane/congestion_map.py
	python3 flow/lane/congestion_map.py build/lane/groute.repaired.congestion.csv build/lane/groute.def $@

lane-route-image: build/lane/final.png build/lane/final_corner.png
	convert build/lane/final.png -resize "1200x>" +dither -colors 8 doc/images/lane_routed.png
	convert build/lane/final_corner.png -resize "1200x>" +dither -colors 8 doc/images/lane_corner.png

lane-congestion-image: build/lane/groute_congestion.png
	convert $< -sample 75% +dither -colors 16 doc/images/lane_congestion.png

# Wires through the top of the pointer column, at global route and on the final wires
lane-corner: build/lane/groute.odb build/lane/final.odb flow/lane/corner_report.tcl flow/lane/corner_cuts.py
	ROUTE=global IN_DB=build/lane/groute.odb REPORT=build/lane/groute.corner.csv \
	  $(call layout,build/lane/groute.corner.log,flow/lane/corner_report.tcl) > /dev/null
	IN_DB=build/lane/final.odb REPORT=build/lane/final.corner.csv \
	  $(call layout,build/lane/final.corner.log,flow/lane/corner_report.tcl) > /dev/null
	grep -hE '^(corner at|nets through|half-perimeter|layer use)' build/lane/groute.corner.log build/lane/final.corner.log
	python3 flow/lane/corner_cuts.py build/lane/final.def

# Cells of the lane by kind after each stage, with the source and loads of every inserted buffer
lane-cell-kinds: build/lane/place_cells.txt build/lane/detail_cells.txt build/lane/cts_cells.txt \
  build/lane/final_cells.txt

build/lane/%_cells.txt: THREADS := 1
build/lane/%_cells.txt: build/lane/%.odb flow/tile/cell_kinds.tcl
	IN_DB=$< REPORT=$@ $(call layout,$(@:.txt=.log),flow/tile/cell_kinds.tcl)
