# Tile clock tree, routing, GDS and sign-off, included by the top Makefile

# Lane views with the lane's clock tree
# The routed lane's views carry its clock tree in their arcs. Until they are newer than the routed lane's
# DEF, the tile takes the placed lane's views with the tree added: the mean insertion delay of the lane's
# flops after its own clock tree stage (ps at SS, TT and FF) and the root buffer's input as the clock pin
# load. The routed lane's views are read here, never made, so that a tile target does not start the lane's
# routing.
LANE_ROUTED := $(shell [ $(B)/lane/btl_lane.lib -nt $(B)/lane/final.def ] && [ -f $(B)/lane/final.v ] && echo yes)
LANE_TREE_SS := 334
LANE_TREE_TT := 236
LANE_TREE_FF := 181
LANE_CLOCK_PIN_FF := 2.18

ifeq ($(LANE_ROUTED),yes)
TILE_LANE_SS := $(B)/lane/btl_lane.lib
TILE_LANE_TT := $(B)/lane/btl_lane_tt.lib
TILE_LANE_FF := $(B)/lane/btl_lane_ff.lib
TILE_LANE_PREREQUISITES :=
else
TILE_LANE_SS := $(B)/tile/lane_views/btl_lane_ss.lib
TILE_LANE_TT := $(B)/tile/lane_views/btl_lane_tt.lib
TILE_LANE_FF := $(B)/tile/lane_views/btl_lane_ff.lib
TILE_LANE_PREREQUISITES := $(TILE_LANE_SS) $(TILE_LANE_TT) $(TILE_LANE_FF)
endif
TILE_LANE_VIEWS := LANE_LEF=$(B)/lane/btl_lane.lef LANE_LIB=$(TILE_LANE_SS) LANE_LIB_FF=$(TILE_LANE_FF)

.PHONY: tile-lane-views tile-cts tile-clock-report tile-route tile-gds tile-signoff tile-route-image tile-cell-kinds \
  tile-spare-image

tile-lane-views: $(TILE_LANE_PREREQUISITES)
tile-cts: $(B)/tile/cts_1.odb
tile-clock-report: $(B)/tile/clock_report_ss.log $(B)/tile/clock_report_tt.log $(B)/tile/clock_report_ff.log \
  $(B)/tile/final_clock_report_ss.log $(B)/tile/final_clock_report_tt.log
tile-route: $(B)/tile/final.odb
tile-gds: $(B)/tile/final.gds

lane_tree_view = python3 flow/tile/lane_tree_view.py $(1) $@ $(2) $(LANE_CLOCK_PIN_FF)

$(B)/tile/lane_views.stamp: $(B)/lane/placed/btl_lane.lib $(B)/lane/placed/btl_lane_tt.lib \
  $(B)/lane/placed/btl_lane_ff.lib FORCE
	@mkdir -p $(B)/tile/lane_views
	$(call stamp,$(B)/lane/placed/btl_lane.lib $(B)/lane/placed/btl_lane_tt.lib $(B)/lane/placed/btl_lane_ff.lib \
	  flow/tile/lane_tree_view.py,$(LANE_TREE_SS) $(LANE_TREE_TT) $(LANE_TREE_FF) $(LANE_CLOCK_PIN_FF))

$(B)/tile/lane_views/btl_lane_ss.lib: $(B)/tile/lane_views.stamp
	$(call lane_tree_view,$(B)/lane/placed/btl_lane.lib,$(LANE_TREE_SS))

$(B)/tile/lane_views/btl_lane_tt.lib: $(B)/tile/lane_views.stamp
	$(call lane_tree_view,$(B)/lane/placed/btl_lane_tt.lib,$(LANE_TREE_TT))

$(B)/tile/lane_views/btl_lane_ff.lib: $(B)/tile/lane_views.stamp
	$(call lane_tree_view,$(B)/lane/placed/btl_lane_ff.lib,$(LANE_TREE_FF))

# Tree loop
# Each pass builds the tree, with setup and hold repaired after it, and routes the tile. The tree stage aims
# each lane pin and the scan port stages by offsets that the previous pass measured on sign-off's extraction
# (none in the first pass), and tree_loop.py judges each routed pass, asks for the next or stops the build.
# Every pass keeps its own databases and reports. The pass that ships is copied to cts.* and final.*.
TREE_FILES := flow/tile/cts.tcl flow/tile/scan_clock.tcl flow/tile/scan_order.tcl flow/tile/tree_aim.tcl
tree_offsets = $(if $(filter-out 1,$(1)),$(B)/tile/tree_offsets_$(1).txt)

define tree_pass
$(B)/tile/cts_$(1).stamp: $(B)/tile/hold.odb $$(TILE_LANE_PREREQUISITES) $(call tree_offsets,$(1)) FORCE
	$$(call stamp,$(B)/tile/hold.def $(B)/lane/btl_lane.lef $$(TILE_LANE_SS) $$(TILE_LANE_FF) $(TREE_FILES) \
	  $(call tree_offsets,$(1)) $$(TILE_SDC) $$(TILE_FLOW),$$(LAYOUT_VERSION))

$(B)/tile/cts_$(1).odb: $(B)/tile/cts_$(1).stamp
	SDC=$$(TILE_SDC) $$(TILE_LANE_VIEWS) IN_DB=$(B)/tile/hold.odb OUT_DB=$$@ OUT_DEF=$$(@:.odb=.def) \
	  OUT_NETLIST=$$(@:.odb=.v) TREE_AIM=$(B)/tile/cts_$(1).tree \
	  $(if $(call tree_offsets,$(1)),TREE_OFFSETS=$(call tree_offsets,$(1))) \
	  $$(call layout,$$(@:.odb=.log),flow/tile/cts.tcl)

$(B)/tile/route_$(1).stamp: $(B)/tile/cts_$(1).odb FORCE
	$$(call stamp,$(B)/tile/cts_$(1).def $$(TILE_LANE_SS) $$(TILE_LANE_FF) flow/tile/route.tcl flow/tile/extract.tcl \
	  flow/tile/tree_aim.tcl $$(TILE_SDC) $$(TILE_FLOW),$$(LAYOUT_VERSION))

$(B)/tile/final_$(1).odb: $(B)/tile/route_$(1).stamp
	SDC=$$(TILE_SDC) $$(TILE_LANE_VIEWS) IN_DB=$(B)/tile/cts_$(1).odb OUT_DB=$$@ OUT_DEF=$$(@:.odb=.def) \
	  OUT_NETLIST=$$(@:.odb=.v) TREE_FIGURES=$(B)/tile/final_$(1).tree \
	  $$(call layout,$(B)/tile/route_$(1).log,flow/tile/route.tcl)
endef
$(foreach pass,1 2 3,$(eval $(call tree_pass,$(pass))))

$(B)/tile/routed.odb $(B)/tile/routed.def $(B)/tile/final.spef $(B)/tile/cts.odb $(B)/tile/cts.def &: \
  $(B)/tile/final_1.odb flow/tile/tree_loop.py
	@rm -f $(B)/tile/routed.odb $(B)/tile/routed.def $(B)/tile/final.spef $(B)/tile/cts.odb $(B)/tile/cts.def; \
	pass=1; while :; do \
	  python3 flow/tile/tree_loop.py $(B)/tile $$pass; status=$$?; \
	  [ $$status -eq 0 ] && break; \
	  [ $$status -eq 3 ] || { cat $(B)/tile/tree_loop.txt 2>/dev/null; exit 1; }; \
	  pass=$$((pass + 1)); \
	  $(MAKE) --no-print-directory $(B)/tile/final_$$pass.odb || exit 1; \
	done; \
	shipped=$$(cat $(B)/tile/tree_loop.pass); cat $(B)/tile/tree_loop.txt; \
	for suffix in odb def; do cp $(B)/tile/final_$$shipped.$$suffix $(B)/tile/routed.$$suffix; done; \
	cp $(B)/tile/final_$$shipped.spef $(B)/tile/final.spef; \
	for suffix in odb def; do cp $(B)/tile/cts_$$shipped.$$suffix $(B)/tile/cts.$$suffix; done

# Timing ECO on the shipped pass: threshold voltage steps for the last ends under their margins on
# sign-off's extraction. No wire changes, so the pass's extraction stays the tile's.
$(B)/tile/eco.stamp: $(B)/tile/routed.odb FORCE
	$(call stamp,$(B)/tile/routed.def $(TILE_LANE_SS) $(TILE_LANE_TT) $(TILE_LANE_FF) flow/tile/eco.tcl flow/lane/eco.tcl \
	  flow/tile/extract.tcl $(TILE_SDC) $(TILE_FLOW),$(LAYOUT_VERSION))

$(B)/tile/final.odb $(B)/tile/final.def $(B)/tile/final.v &: $(B)/tile/eco.stamp
	SDC=$(TILE_SDC) $(TILE_LANE_VIEWS) LANE_LIB_TT=$(TILE_LANE_TT) IN_DB=$(B)/tile/routed.odb OUT_DB=$(B)/tile/final.odb \
	  OUT_DEF=$(B)/tile/final.def OUT_NETLIST=$(B)/tile/final.v $(call layout,$(B)/tile/eco.log,flow/tile/eco.tcl)

tile_clock_report = CORNER=$(1) SDC=$(TILE_SDC) LANE_LEF=$(B)/lane/btl_lane.lef LANE_LIB=$(2) \
  IN_DB=$(B)/tile/cts.odb $(call layout,$@,flow/tile/clock_report.tcl)

$(B)/tile/clock_report_ss.log: $(B)/tile/cts.odb flow/tile/clock_report.tcl
	$(call tile_clock_report,SS,$(TILE_LANE_SS))

$(B)/tile/clock_report_tt.log: $(B)/tile/cts.odb flow/tile/clock_report.tcl
	$(call tile_clock_report,TT,$(TILE_LANE_TT))

$(B)/tile/clock_report_ff.log: $(B)/tile/cts.odb flow/tile/clock_report.tcl
	$(call tile_clock_report,FF,$(TILE_LANE_FF))

# The routed tree, on the extracted wires
tile_final_clock_report = CORNER=$(1) SDC=$(TILE_SDC) LANE_LEF=$(B)/lane/btl_lane.lef LANE_LIB=$(2) \
  IN_DB=$(B)/tile/final.odb SPEF=$(B)/tile/final.spef $(call layout,$@,flow/tile/clock_report.tcl)

$(B)/tile/final_clock_report_ss.log: $(B)/tile/final.odb flow/tile/clock_report.tcl
	$(call tile_final_clock_report,SS,$(TILE_LANE_SS))

$(B)/tile/final_clock_report_tt.log: $(B)/tile/final.odb flow/tile/clock_report.tcl
	$(call tile_final_clock_report,TT,$(TILE_LANE_TT))

# GDS with the lanes' own GDS merged in
# The memories have no layout in the kit, so the merge allows them empty.
$(B)/tile/final.gds: $(B)/tile/final.odb flow/tile/gds.py
	$(PYTHON_EXE) flow/tile/gds.py $(B)/tile/final.def $(B)/lane/btl_lane.lef $(B)/lane/final.gds $@ > $(B)/tile/gds.log 2>&1 \
	  || { tail -20 $(B)/tile/gds.log; exit 1; }

tile-signoff: $(B)/tile/final.gds
	signoff run signoff/btl_tile$(G).toml --out $(B)/signoff/btl_tile$(G)

# Picture of the routed tile for the records
# Only the top's M6 and M7 wires are drawn, without the supply straps, over the cells, regfiles and lanes.
$(B)/tile/final.png: $(B)/tile/final.odb flow/tile/image.tcl
	QT_QPA_PLATFORM=offscreen IN_DEF=$(B)/tile/final.def LANE_LEF=$(B)/lane/btl_lane.lef IMAGE=$@ LAYERS="M6 M7" \
	  NETS="Signal Clock Reset {Tie off} Scan Analog" \
	  openroad -no_init -no_splash -threads 1 -exit -log $(B)/tile/final_image.log flow/tile/image.tcl

tile-route-image: $(B)/tile/final.png
	convert $< -resize "1200x>" +dither -colors 16 doc/images/tile_routed$(G).png

# Cells of the top by kind after each stage, with the source and loads of every inserted buffer
tile-cell-kinds: $(B)/tile/place_cells.txt $(B)/tile/hold_cells.txt $(B)/tile/cts_cells.txt \
  $(B)/tile/final_cells.txt

$(B)/tile/%_cells.txt: THREADS := 1
$(B)/tile/%_cells.txt: $(B)/tile/%.odb flow/tile/cell_kinds.tcl
	IN_DB=$< LANE_LEF=$(B)/lane/btl_lane.lef REPORT=$@ $(call layout,$(@:.txt=.log),flow/tile/cell_kinds.tcl)

# Map of the spare islands over the routed top, for the integration notes
$(B)/tile/spare_map.svg: $(B)/tile/final.odb scripts/spare_map.py
	python3 scripts/spare_map.py $(B)/tile/final.def $@ --scale 2 $(KIT_LEFS) --lef $(B)/lane/btl_lane.lef

tile-spare-image: $(B)/tile/spare_map.svg
	convert -font DejaVu-Sans $< +dither -colors 16 doc/images/tile_spares$(G).png
