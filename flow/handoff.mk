# Hand-off views of both revisions, included by the top Makefile
# $(B)/handoff/REVISION/LEVEL/ gets the GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF at each
# corner and an SDC for each mode. The lane's Liberty views are those its own flow wrote; the tile's are
# written here, one corner a session, on the lane views of the same revision. The ECO revision's tile is the
# base tile's layout. Each revision's package is then timed on its own files (timing.txt).
.PHONY: handoff handoff-base handoff-eco
handoff: handoff-base handoff-eco

# Timing sessions share the machine with layout runs. The setting is private, so that a layout stage that
# the hand-off has to build first keeps the flow's thread count and its results.
$(B)/handoff/%: private THREADS := 4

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
handoff_sdc = mkdir -p $(B)/handoff/$(1)/arrivals && \
  $(foreach corner,$(HANDOFF_CORNERS),CORNER=$(corner) SDC=constraints/$(2)$(G).sdc $(3) \
    SPEF=$(B)/handoff/$(1)/$(2)/$(2)_$(call lower,$(corner)).spef \
    OUT_ARRIVALS=$(B)/handoff/$(1)/arrivals/$(2)_$(call lower,$(corner)).txt \
    $(call layout,$(B)/handoff/$(1)/arrivals/$(2)_$(call lower,$(corner)).log,flow/handoff/arrivals.tcl) &&) \
  $(foreach mode,$(HANDOFF_MODES),tclsh flow/handoff/write_sdc.tcl constraints/$(2)$(G).sdc $(mode) \
    $(B)/handoff/$(1)/$(2)/$(2)_$(mode).sdc \
    $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(B)/handoff/$(1)/arrivals/$(2)_$(call lower,$(corner)).txt) &&) true

# $(1) revision, $(2) lane build folder, $(3) tile GDS, $(4) tile DEF
define handoff_revision
handoff-$(1): $(B)/handoff/$(1)/manifest.txt $(B)/handoff/$(1)/timing.txt

$(B)/handoff/$(1)/btl_lane.stamp: $(2)/final_views.stamp $(2)/final.gds constraints/btl_lane$(G).sdc $(HANDOFF_SDC_TOOLS) \
  flow/handoff/extract.tcl
	@rm -rf $(B)/handoff/$(1)/btl_lane && mkdir -p $(B)/handoff/$(1)/btl_lane
	cp $(2)/final.gds $(B)/handoff/$(1)/btl_lane/btl_lane.gds
	cp $(2)/btl_lane.lef $(B)/handoff/$(1)/btl_lane/btl_lane.lef
	cp $(2)/btl_lane.lib $(B)/handoff/$(1)/btl_lane/btl_lane_ss.lib
	cp $(2)/btl_lane_tt.lib $(B)/handoff/$(1)/btl_lane/btl_lane_tt.lib
	cp $(2)/btl_lane_ff.lib $(B)/handoff/$(1)/btl_lane/btl_lane_ff.lib
	cp $(2)/final.v $(B)/handoff/$(1)/btl_lane/btl_lane.v
	$$(call handoff_spef,$(2)/final.def,$(B)/handoff/$(1)/btl_lane,btl_lane)
	$$(call handoff_sdc,$(1),btl_lane,IN_DB=$(2)/final.odb)
	touch $$@

$(B)/handoff/$(1)/btl_tile.stamp: $(B)/handoff/$(1)/btl_lane.stamp $(B)/tile/final.odb $(3) $(4) flow/tile/views.tcl \
  constraints/btl_tile$(G).sdc $(HANDOFF_SDC_TOOLS) flow/handoff/extract.tcl
	@rm -rf $(B)/handoff/$(1)/btl_tile && mkdir -p $(B)/handoff/$(1)/btl_tile
	cp $(3) $(B)/handoff/$(1)/btl_tile/btl_tile.gds
	$$(call handoff_spef,$(4),$(B)/handoff/$(1)/btl_tile,btl_tile,LANE_LEF=$(B)/handoff/$(1)/btl_lane/btl_lane.lef)
	$$(foreach corner,$(HANDOFF_CORNERS),\
	  CORNER=$$(corner) SDC=constraints/btl_tile$(G).sdc LANE_LEF=$(B)/handoff/$(1)/btl_lane/btl_lane.lef \
	  LANE_LIB=$(B)/handoff/$(1)/btl_lane/btl_lane_$$(call lower,$$(corner)).lib IN_DB=$(B)/tile/final.odb \
	  OUT_LIB=$(B)/handoff/$(1)/btl_tile/btl_tile_$$(call lower,$$(corner)).lib \
	  SPEF=$(B)/handoff/$(1)/btl_tile/btl_tile_$$(call lower,$$(corner)).spef \
	  $$(if $$(filter SS,$$(corner)),OUT_LEF=$(B)/handoff/$(1)/btl_tile/btl_tile.lef \
	    OUT_NETLIST=$(B)/handoff/$(1)/btl_tile/btl_tile.v) \
	  $$(call layout,$(B)/handoff/$(1)/btl_tile_$$(call lower,$$(corner)).log,flow/tile/views.tcl) &&) true
	$$(call handoff_sdc,$(1),btl_tile,IN_DB=$(B)/tile/final.odb LANE_VIEWS=$(B)/handoff/$(1)/btl_lane)
	touch $$@

$(B)/handoff/$(1)/manifest.txt: $(B)/handoff/$(1)/btl_lane.stamp $(B)/handoff/$(1)/btl_tile.stamp
	cd $(B)/handoff/$(1) && sha256sum btl_lane/* btl_tile/* > manifest.txt
	@echo "hand-off views of the $(1) revision in $(B)/handoff/$(1)"

$(B)/handoff/$(1)/timing.txt: $(B)/handoff/$(1)/btl_lane.stamp $(B)/handoff/$(1)/btl_tile.stamp flow/handoff/check.tcl
	HANDOFF=$(B)/handoff/$(1) SUMMARY=$$@ sta -no_init -exit flow/handoff/check.tcl \
	  | tee $(B)/handoff/$(1)/timing.log; exit $$$${PIPESTATUS[0]}
endef

$(eval $(call handoff_revision,base,$(B)/lane,$(B)/tile/final.gds,$(B)/tile/final.def))
$(eval $(call handoff_revision,eco,$(B)/lane_eco,$(B)/tile_eco/final.gds,$(B)/tile_eco/final.def))
