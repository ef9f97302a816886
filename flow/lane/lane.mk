# Lane clock tree, routing, GDS and hand-off views, included by the top Makefile

.PHONY: lane-cts lane-route lane-eco lane-gds lane-views lane-clock-report lane-signoff lane-route-image \
  lane-congestion-image lane-corner lane-cell-kinds lane-spare-image

lane-cts: $(B)/lane/cts.odb
lane-route: $(B)/lane/finished.odb
lane-eco: $(B)/lane/final.odb
lane-gds: $(B)/lane/final.gds
lane-views: $(B)/lane/final_views.stamp
lane-clock-report: $(B)/lane/clock_report.log

$(B)/lane/cts.stamp: $(B)/lane/groute.odb FORCE
	$(call stamp,$(B)/lane/groute.def flow/lane/cts.tcl $(LANE_SDC) $(LANE_FLOW),$(LAYOUT_VERSION))

$(B)/lane/cts.odb: $(B)/lane/cts.stamp
	SDC=$(LANE_SDC) IN_DB=$(B)/lane/groute.odb OUT_DB=$@ OUT_DEF=$(@:.odb=.def) \
	  $(call layout,$(@:.odb=.log),flow/lane/cts.tcl)

$(B)/lane/clock_report.log: $(B)/lane/cts.odb flow/lane/clock_report.tcl
	CORNER=TT SDC=$(LANE_SDC) IN_DB=$(B)/lane/cts.odb $(call layout,$@,flow/lane/clock_report.tcl)

# Routing, then the repair of what the router left, antenna check and fill
$(B)/lane/route.stamp: $(B)/lane/cts.odb FORCE
	$(call stamp,$(B)/lane/cts.def flow/lane/route.tcl flow/lane/extract.tcl $(LANE_SDC) $(LANE_FLOW),$(LAYOUT_VERSION))

$(B)/lane/routed.odb: $(B)/lane/route.stamp
	SDC=$(LANE_SDC) IN_DB=$(B)/lane/cts.odb OUT_DB=$@ OUT_DEF=$(@:.odb=.def) \
	  $(call layout,$(B)/lane/route.log,flow/lane/route.tcl)

$(B)/lane/finish.stamp: $(B)/lane/routed.odb FORCE
	$(call stamp,$(B)/lane/routed.def flow/lane/finish.tcl flow/lane/markers.tcl $(LANE_SDC) $(LANE_FLOW),$(LAYOUT_VERSION))

$(B)/lane/finished.odb: $(B)/lane/finish.stamp
	SDC=$(LANE_SDC) IN_DB=$(B)/lane/routed.odb OUT_DB=$@ OUT_DEF=$(@:.odb=.def) \
	  $(call layout,$(B)/lane/finish.log,flow/lane/finish.tcl)

# Timing ECO on the finished layout: changes of threshold voltage for the last slew, setup and hold misses
$(B)/lane/eco.stamp: $(B)/lane/finished.odb FORCE
	$(call stamp,$(B)/lane/finished.def flow/lane/eco.tcl $(LANE_SDC) $(LANE_FLOW),$(LAYOUT_VERSION))

$(B)/lane/final.odb: $(B)/lane/eco.stamp
	SDC=$(LANE_SDC) IN_DB=$(B)/lane/finished.odb OUT_DB=$@ OUT_DEF=$(@:.odb=.def) OUT_NETLIST=$(@:.odb=.v) \
	  $(call layout,$(B)/lane/eco.log,flow/lane/eco.tcl)

# The memories have no layout in the kit, so the merge allows them empty.
$(B)/lane/final.gds: $(B)/lane/final.odb flow/lane/gds.py
	klayout -zz -rd in_def=$(B)/lane/final.def -rd out_gds=$@ -r flow/lane/gds.py > $(B)/lane/gds.log 2>&1 \
	  || { tail -20 $(B)/lane/gds.log; exit 1; }

# One session a corner, each with its own parasitics. The slow session also writes the abstract and the
# netlist. The tile reads btl_lane.lib for SS.
lane_views = CORNER=$(1) SDC=$(LANE_SDC) IN_DB=$(B)/lane/final.odb OUT_LIB=$(B)/lane/$(2).lib \
  OUT_SPEF=$(B)/lane/final_$(1).spef OUT_INSERTION=$(B)/lane/$(2).insertion $(3) \
  $(call layout,$(B)/lane/$(2).log,flow/lane/views.tcl)

$(B)/lane/final_views.stamp: $(B)/lane/final.odb flow/lane/views.tcl
	$(call lane_views,SS,btl_lane,OUT_LEF=$(B)/lane/btl_lane.lef OUT_NETLIST=$(B)/lane/final.v)
	$(call lane_views,TT,btl_lane_tt)
	$(call lane_views,FF,btl_lane_ff)
	touch $@

lane-signoff: $(B)/lane/final.gds $(B)/lane/final_views.stamp
	signoff run signoff/btl_lane$(G).toml --out $(B)/signoff/btl_lane$(G)

# Pictures for the records
# The full-size pictures stay in $(B)/lane, and the committed copies in doc/images are cut to at most 1200
# pixels and a few colours. Supply nets are left out, since the M4 and M5 straps would cover the signal wires.
lane_routed_image = QT_QPA_PLATFORM=offscreen IN_DEF=$(B)/lane/final.def IMAGE=$@ LAYERS="M4 M5" \
  NETS="Signal Clock Reset {Tie off} Scan Analog" $(1) \
  openroad -no_init -no_splash -threads 1 -exit -log $(@:.png=_image.log) flow/lane/image.tcl

$(B)/lane/final.png: $(B)/lane/final.odb flow/lane/image.tcl
	$(call lane_routed_image)

# The top of the pointer column, where the pointer memories' wires turn from the east strip into the band
$(B)/lane/final_corner.png: $(B)/lane/final.odb flow/lane/image.tcl
	$(call lane_routed_image,AREA="110 80 140 115")

# The map after the repair on global routes, four pixels a gcell, which the copy samples down to three
$(B)/lane/groute_congestion.png: $(B)/lane/groute.odb flow/lane/congestion_map.py
	python3 flow/lane/congestion_map.py $(B)/lane/groute.repaired.congestion.csv $(B)/lane/groute.def $@

lane-route-image: $(B)/lane/final.png $(B)/lane/final_corner.png
	convert $(B)/lane/final.png -resize "1200x>" +dither -colors 8 doc/images/lane_routed$(G).png
	convert $(B)/lane/final_corner.png -resize "1200x>" +dither -colors 8 doc/images/lane_corner$(G).png

lane-congestion-image: $(B)/lane/groute_congestion.png
	convert $< -sample 75% +dither -colors 16 doc/images/lane_congestion$(G).png

# Wires through the top of the pointer column, at global route and on the final wires
lane-corner: $(B)/lane/groute.odb $(B)/lane/final.odb flow/lane/corner_report.tcl flow/lane/corner_cuts.py
	ROUTE=global IN_DB=$(B)/lane/groute.odb REPORT=$(B)/lane/groute.corner.csv \
	  $(call layout,$(B)/lane/groute.corner.log,flow/lane/corner_report.tcl) > /dev/null
	IN_DB=$(B)/lane/final.odb REPORT=$(B)/lane/final.corner.csv \
	  $(call layout,$(B)/lane/final.corner.log,flow/lane/corner_report.tcl) > /dev/null
	grep -hE '^(corner at|nets through|half-perimeter|layer use)' $(B)/lane/groute.corner.log $(B)/lane/final.corner.log
	python3 flow/lane/corner_cuts.py $(B)/lane/final.def

# Cells of the lane by kind after each stage, with the source and loads of every inserted buffer
lane-cell-kinds: $(B)/lane/place_cells.txt $(B)/lane/detail_cells.txt $(B)/lane/cts_cells.txt \
  $(B)/lane/final_cells.txt

$(B)/lane/%_cells.txt: THREADS := 1
$(B)/lane/%_cells.txt: $(B)/lane/%.odb flow/tile/cell_kinds.tcl
	IN_DB=$< REPORT=$@ $(call layout,$(@:.txt=.log),flow/tile/cell_kinds.tcl)

# Map of the spare islands over the routed lane's logic, for the integration notes
KIT_LEFS = $(foreach lef,asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a \
  fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64,--lef $(FLOW_HOME)/platforms/asap7/lef/$(lef).lef)

$(B)/lane/spare_map.svg: $(B)/lane/final.odb scripts/spare_map.py
	python3 scripts/spare_map.py $(B)/lane/final.def $@ $(KIT_LEFS)

lane-spare-image: $(B)/lane/spare_map.svg
	convert -font DejaVu-Sans $< +dither -colors 16 doc/images/lane_spares$(G).png
