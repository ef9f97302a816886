# Hand-off views of both revisions, included by the top Makefile
# build/handoff/REVISION/LEVEL/ gets the GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF at each
# corner and an SDC for each mode. The lane's Liberty views are those its own flow wrote; the tile's are
# written here, one corner a session, on the lane views of the same revision. The ECO revision's tile is the
# base tile's layout. Each revision's package is then timed on its own files (timing.txt).
.PHONY: handoff handoff-base handoff-eco
handoff: handoff-base handoff-eco

# Timing sessions share the machine with layout runs. The setting is private, so that a layout stage that
# the hand-off has to build first keeps the flow's thread count and its results.
build/handoff/%: private THREADS := 4

HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_SDC_TOOLS := flow/handoff/arrivals.tcl flow/handoff/write_sdc.tcl
lower = $(shell echo $(1) | tr A-Z a-z)

# Package SPEF: $(call handoff_spef,DEF,LEVEL_FOLDER,LEVEL,SESSION_VARIABLES)
# OpenROAD extracts the routed DEF as sign-off does, so that the package is timed on sign-off's wires. There
# is one extraction model, which sign-off uses at every corner, so the three corner files are the same.
handoff_spef = $(4) IN_DEF=$(1) OUT_SPEF=$(2)/$(3)_ss.spef openroad -no_init -no_splash -exit -threads $(THREADS) \
    flow/handoff/extract.tcl > $(2)/../$(3)_extract.log 2>&1 || { tail -5 $(2)/../$(3)_extract.log; exit 1; }; \
  cp $(2)/$(3)_ss.spef $(2)/$(3)_tt.spef && cp $(2)/$(3)_ss.spef $(2)/$(3)_ff.spef

# Package SDC of each mode: $(call handoff_sdc,REVISION,LEVEL,SESSION_VARIABLES)
# The project SDC reads the port budgets' reference from the layout at run time. The package's SDC has it
# written out, from the clock arrivals of the routed database on the package's own SPEF at each corner.
handoff_sdc = mkdir -p build/handoff/$(1)/arrivals && \
  $(foreach corner,$(HANDOFF_CORNERS),CORNER=$(corner) SDC=constraints/$(2).sdc $(3) \
    SPEF=build/handoff/$(1)/$(2)/$(2)_$(call lower,$(corner)).spef \
    OUT_ARRIVALS=build/handoff/$(1)/arrivals/$(2)_$(call lower,$(corner)).txt \
    $(call layout,build/handoff/$(1)/arrivals/$(2)_$(call lower,$(corner)).log,flow/handoff/arrivals.tcl) &&) \
  $(foreach mode,$(HANDOFF_MODES),tclsh flow/handoff/write_sdc.tcl constraints/$(2).sdc $(mode) \
    build/handoff/$(1)/$(2)/$(2)_$(mode).sdc \
    $(foreach corner,$(HANDOFF_CORNERS),$(corner)=build/handoff/$(1)/arrivals/$(2)_$(call lower,$(corner)).txt) &&) true

# $(1) revision, $(2) lane build folder, $(3) tile GDS, $(4) tile DEF
define handoff_revision
handoff-$(1): build/handoff/$(1)/manifest.txt build/handoff/$(1)/timing.txt

build/handoff/$(1)/btl_lane.stamp: $(2)/final_views.stamp $(2)/final.gds constraints/btl_lane.sdc $(HANDOFF_SDC_TOOLS) \
  flow/handoff/extract.tcl
	@rm -rf build/handoff/$(1)/btl_lane && mkdir -p build/handoff/$(1)/btl_lane
	cp $(2)/final.gds build/handoff/$(1)/btl_lane/btl_lane.gds
	cp $(2)/btl_lane.lef build/handoff/$(1)/btl_lane/btl_lane.lef
	cp $(2)/btl_lane.lib build/handoff/$(1)/btl_lane/btl_lane_ss.lib
	cp $(2)/btl_lane_tt.lib build/handoff/$(1)/btl_lane/btl_lane_tt.lib
	cp $(2)/btl_lane_ff.lib build/handoff/$(1)/btl_lane/btl_lane_ff.lib
	cp $(2)/final.v build/handoff/$(1)/btl_lane/btl_lane.v
	$$(call handoff_spef,$(2)/final.def,build/handoff/$(1)/btl_lane,btl_lane)
	$$(call handoff_sdc,$(1),btl_lane,IN_DB=$(2)/final.odb)
	touch $$@

build/handoff/$(1)/btl_tile.stamp: build/handoff/$(1)/btl_lane.stamp build/tile/final.odb $(3) $(4) flow/tile/views.tcl \
  constraints/btl_tile.sdc $(HANDOFF_SDC_TOOLS) flow/handoff/extract.tcl
	@rm -rf build/handoff/$(1)/btl_tile && mkdir -p build/handoff/$(1)/btl_tile
	cp $(3) build/handoff/$(1)/btl_tile/btl_tile.gds
	$$(call handoff_spef,$(4),build/handoff/$(1)/btl_tile,btl_tile,LANE_LEF=build/handoff/$(1)/btl_lane/btl_lane.lef)
	$$(foreach corner,$(HANDOFF_CORNERS),\
	  CORNER=$$(corner) SDC=constraints/btl_tile.sdc LANE_LEF=build/handoff/$(1)/btl_lane/btl_lane.lef \
	  LANE_LIB=build/handoff/$(1)/btl_lane/btl_lane_$$(call lower,$$(corner)).lib IN_DB=build/tile/final.odb \
	  OUT_LIB=build/handoff/$(1)/btl_tile/btl_tile_$$(call lower,$$(corner)).lib \
	  SPEF=build/handoff/$(1)/btl_tile/btl_tile_$$(call lower,$$(corner)).spef \
	  $$(if $$(filter SS,$$(corner)),OUT_LEF=build/handoff/$(1)/btl_tile/btl_tile.lef \
	    OUT_NETLIST=build/handoff/$(1)/btl_tile/btl_tile.v) \
	  $$(call layout,build/handoff/$(1)/btl_tile_$$(call lower,$$(corner)).log,flow/tile/views.tcl) &&) true
	$$(call handoff_sdc,$(1),btl_tile,IN_DB=build/tile/final.odb LANE_VIEWS=build/handoff/$(1)/btl_lane)
	touch $$@

build/handoff/$(1)/manifest.txt: build/handoff/$(1)/btl_lane.stamp build/handoff/$(1)/btl_tile.stamp
	cd build/handoff/$(1) && sha256sum btl_lane/* btl_tile/* > manifest.txt
	@echo "hand-off views of the $(1) revision in build/handoff/$(1)"

build/handoff/$(1)/timing.txt: build/handoff/$(1)/btl_lane.stamp build/handoff/$(1)/btl_tile.stamp flow/handoff/check.tcl
	HANDOFF=build/handoff/$(1) SUMMARY=$$@ sta -no_init -exit flow/handoff/check.tcl \
	  | tee build/handoff/$(1)/timing.log; exit $$$${PIPESTATUS[0]}
endef

$(eval $(call handoff_revision,base,build/lane,build/tile/final.gds,build/tile/final.def))
$(eval $(call handoff_revision,eco,build/lane_eco,build/tile_eco/final.gds,build/tile_eco/final.def))
