# Tile clock tree, routing, GDS and sign-off, included by the top Makefile

# Lane views with the lane's clock tree
# The routed lane's views carry its clock tree in their arcs. Until they are newer than the routed lane's
# DEF, the tile takes the placed lane's views with the tree added: the mean insertion delay of the lane's
# flops after its own clock tree stage (ps at SS, TT and FF) and the root buffer's input as the clock pin
# load. The routed lane's views are read here, never made, so that a tile target does not start the lane's
# routing.
LANE_ROUTED := $(shell [ build/lane/btl_lane.lib -nt build/lane/final.def ] && [ -f build/lane/final.v ] && echo yes)
LANE_TREE_SS := 334
LANE_TREE_TT := 236
LANE_TREE_FF := 181
LANE_CLOCK_PIN_FF := 2.18

ifeq ($(LANE_ROUTED),yes)
TILE_LANE_SS := build/lane/btl_lane.lib
TILE_LANE_TT := build/lane/btl_lane_tt.lib
TILE_LANE_FF := build/lane/btl_lane_ff.lib
TILE_LANE_PREREQUISITES :=
else
TILE_LANE_SS := build/tile/lane_views/btl_lane_ss.lib
TILE_LANE_TT := build/tile/lane_views/btl_lane_tt.lib
TILE_LANE_FF := build/tile/lane_views/btl_lane_ff.lib
TILE_LANE_PREREQUISITES := $(TILE_LANE_SS) $(TILE_LANE_TT) $(TILE_LANE_FF)
endif
TILE_LANE_VIEWS := LANE_LEF=build/lane/btl_lane.lef LANE_LIB=$(TILE_LANE_SS) LANE_LIB_FF=$(TILE_LANE_FF)

.PHONY: tile-lane-views tile-cts tile-clock-report tile-route tile-gds tile-signoff tile-route-image tile-cell-kinds \
  tile-spare-image

tile-lane-views: $(TILE_LANE_PREREQUISITES)
tile-cts: build/tile/cts_1.odb
tile-clock-report: build/tile/clock_report_ss.log build/tile/clock_report_tt.log build/tile/clock_report_ff.log \
  build/tile/final_clock_report_ss.log build/tile/final_clock_report_tt.log
tile-route: build/tile/final.odb
tile-gds: build/tile/final.gds

lane_tree_view = python3 flow/tile/lane_tree_view.py $(1) $@ $(2) $(LANE_CLOCK_PIN_FF)

build/tile/lane_views.stamp: build/lane/placed/btl_lane.lib build/lane/placed/btl_lane_tt.lib \
  build/lane/placed/btl_lane_ff.lib FORCE
	@mkdir -p build/tile/lane_views
	$(call stamp,build/lane/placed/btl_lane.lib build/lane/placed/btl_lane_tt.lib build/lane/placed/btl_lane_ff.lib \
	  flow/tile/lane_tree_view.py,$(LANE_TREE_SS) $(LANE_TREE_TT) $(LANE_TREE_FF) $(LANE_CLOCK_PIN_FF))

build/tile/lane_views/btl_lane_ss.lib: build/tile/lane_views.stamp
	$(call lane_tree_view,build/lane/placed/btl_lane.lib,$(LANE_TREE_SS))

build/tile/lane_views/btl_lane_tt.lib: build/tile/lane_views.stamp
	$(call lane_tree_view,build/lane/placed/btl_lane_tt.lib,$(LANE_TREE_TT))

build/tile/lane_views/btl_lane_ff.lib: build/tile/lane_views.stamp
	$(call lane_tree_view,build/lane/placed/btl_lane_ff.lib,$(LANE_TREE_FF))

# Tree loop
# Each pass builds the tree, with setup and hold repaired after it, and routes the tile. The tree stage aims
# each lane pin and the scan port stages by offsets that the previous pass measured on sign-off's extraction
# (none in the first pass), and tree_loop.py judges each routed pass, asks for the next or stops the build.
# Every pass keeps its own databases and reports. The pass that ships is copied to cts.* and final.*.
TREE_FILES := flow/tile/cts.tcl flow/tile/scan_clock.tcl flow/tile/scan_order.tcl flow/tile/tree_aim.tcl
tree_offsets = $(if $(filter-out 1,$(1)),build/tile/tree_offsets_$(1).txt)

define tree_pass
build/tile/cts_$(1).stamp: build/tile/hold.odb $$(TILE_LANE_PREREQUISITES) $(call tree_offsets,$(1)) FORCE
	$$(call stamp,build/tile/hold.def build/lane/btl_lane.lef $$(TILE_LANE_SS) $$(TILE_LANE_FF) $(TREE_FILES) \
	  $(call tree_offsets,$(1)) $$(TILE_SDC) $$(TILE_FLOW),$$(LAYOUT_VERSION))

build/tile/cts_$(1).odb: build/tile/cts_$(1).stamp
	SDC=$$(TILE_SDC) $$(TILE_LANE_VIEWS) IN_DB=build/tile/hold.odb OUT_DB=$$@ OUT_DEF=$$(@:.odb=.def) \
	  OUT_NETLIST=$$(@:.odb=.v) TREE_AIM=build/tile/cts_$(1).tree \
	  $(if $(call tree_offsets,$(1)),TREE_OFFSETS=$(call tree_offsets,$(1))) \
	  $$(call layout,$$(@:.odb=.log),flow/tile/cts.tcl)

build/tile/route_$(1).stamp: build/tile/cts_$(1).odb FORCE
	$$(call stamp,build/tile/cts_$(1).def $$(TILE_LANE_SS) $$(TILE_LANE_FF) flow/tile/route.tcl flow/tile/extract.tcl \
	  flow/tile/tree_aim.tcl $$(TILE_SDC) $$(TILE_FLOW),$$(LAYOUT_VERSION))

build/tile/final_$(1).odb: build/tile/route_$(1).stamp
	SDC=$$(TILE_SDC) $$(TILE_LANE_VIEWS) IN_DB=build/tile/cts_$(1).odb OUT_DB=$$@ OUT_DEF=$$(@:.odb=.def) \
	  OUT_NETLIST=$$(@:.odb=.v) TREE_FIGURES=build/tile/final_$(1).tree \
	  $$(call layout,build/tile/route_$(1).log,flow/tile/route.tcl)
endef
$(foreach pass,1 2 3,$(eval $(call tree_pass,$(pass))))

build/tile/final.odb build/tile/final.def build/tile/final.v build/tile/final.spef build/tile/cts.odb \
  build/tile/cts.def &: build/tile/final_1.odb flow/tile/tree_loop.py
	@rm -f build/tile/final.odb build/tile/final.def build/tile/final.v build/tile/final.spef build/tile/cts.odb \
	  build/tile/cts.def; \
	pass=1; while :; do \
	  python3 flow/tile/tree_loop.py build/tile $$pass; status=$$?; \
	  [ $$status -eq 0 ] && break; \
	  [ $$status -eq 3 ] || { cat build/tile/tree_loop.txt 2>/dev/null; exit 1; }; \
	  pass=$$((pass + 1)); \
	  $(MAKE) --no-print-directory build/tile/final_$$pass.odb || exit 1; \
	done; \
	shipped=$$(cat build/tile/tree_loop.pass); cat build/tile/tree_loop.txt; \
	for suffix in odb def v spef; do cp build/tile/final_$$shipped.$$suffix build/tile/final.$$suffix; done; \
	for suffix in odb def; do cp build/tile/cts_$$shipped.$$suffix build/tile/cts.$$suffix; done

tile_clock_report = CORNER=$(1) SDC=$(TILE_SDC) LANE_LEF=build/lane/btl_lane.lef LANE_LIB=$(2) \
  IN_DB=build/tile/cts.odb $(call layout,$@,flow/tile/clock_report.tcl)

build/tile/clock_report_ss.log: build/tile/cts.odb flow/tile/clock_report.tcl
	$(call tile_clock_report,SS,$(TILE_LANE_SS))

build/tile/clock_report_tt.log: build/tile/cts.odb flow/tile/clock_report.tcl
	$(call tile_clock_report,TT,$(TILE_LANE_TT))

build/tile/clock_report_ff.log: build/tile/cts.odb flow/tile/clock_report.tcl
	$(call tile_clock_report,FF,$(TILE_LANE_FF))

# The routed tree, on the extracted wires
tile_final_clock_report = CORNER=$(1) SDC=$(TILE_SDC) LANE_LEF=build/lane/btl_lane.lef LANE_LIB=$(2) \
  IN_DB=build/tile/final.odb SPEF=build/tile/final.spef $(call layout,$@,flow/tile/clock_report.tcl)

build/tile/final_clock_report_ss.log: build/tile/final.odb flow/tile/clock_report.tcl
	$(call tile_final_clock_report,SS,$(TILE_LANE_SS))

build/tile/final_clock_report_tt.log: build/tile/final.odb flow/tile/clock_report.tcl
	$(call tile_final_clock_report,TT,$(TILE_LANE_TT))

# GDS with the lanes' own GDS merged in
# The memories have no layout in the kit, so the merge allows them empty.
build/tile/final.gds: build/tile/final.odb flow/tile/gds.py
	$(PYTHON_EXE) flow/tile/gds.py build/tile/final.def build/lane/btl_lane.lef build/lane/final.gds $@ > build/tile/gds.log 2>&1 \
	  || { tail -20 build/tile/gds.log; exit 1; }

tile-signoff: build/tile/final.gds
	signoff run signoff/btl_tile.toml --out build/signoff/btl_tile

# Picture of the routed tile for the records
# Only the top's M6 and M7 wires are drawn, without the supply straps, over the cells, regfiles and lanes.
build/tile/final.png: build/tile/final.odb flow/tile/image.tcl
	QT_QPA_PLATFORM=offscreen IN_DEF=build/tile/final.def LANE_LEF=build/lane/btl_lane.lef IMAGE=$@ LAYERS="M6 M7" \
	  NETS="Signal Clock Reset {Tie off} Scan Analog" \
	  openroad -no_init -no_splash -threads 1 -exit -log build/tile/final_image.log flow/tile/image.tcl

tile-route-image: build/tile/final.png
	convert $< -resize "1200x>" +dither -colors 16 doc/images/tile_routed.png

# Cells of the top by kind after each stage, with the source and loads of every inserted buffer
tile-cell-kinds: build/tile/place_cells.txt build/tile/hold_cells.txt build/tile/cts_cells.txt \
  build/tile/final_cells.txt

build/tile/%_cells.txt: THREADS := 1
build/tile/%_cells.txt: build/tile/%.odb flow/tile/cell_kinds.tcl
	IN_DB=$< LANE_LEF=build/lane/btl_lane.lef REPORT=$@ $(call layout,$(@:.txt=.log),flow/tile/cell_kinds.tcl)

# Map of the spare islands over the routed top, for the integration notes
build/tile/spare_map.svg: build/tile/final.odb scripts/spare_map.py
	python3 scripts/spare_map.py build/tile/final.def $@ --scale 2 $(KIT_LEFS) --lef build/lane/btl_lane.lef

tile-spare-image: build/tile/spare_map.svg
	convert -font DejaVu-Sans $< +dither -colors 16 doc/images/tile_spares.png
