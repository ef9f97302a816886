# ECO revision: the patched RTL synthesized, the lane patched on its routed base database, the base tile
# with the ECO lane, and the sign-off of both

.PHONY: eco-synth lane-eco lane-eco-gds lane-eco-views tile-eco-gds eco-build lane-eco-signoff tile-eco-signoff \
        eco-signoff eco-checks metal-only-lane metal-only-tile metal-only-self-test

ECO_LANE := $(B)/lane_eco
ECO_TILE := $(B)/tile_eco

# Synthesis and equivalence of the patched RTL, by the base rules in a build folder of their own
eco-synth: $(B)/eco/rtl.stamp
	$(MAKE) --no-print-directory synth-lane equiv-lane LANE_RTL=$(B)/eco/rtl LANE_BUILD=$(ECO_LANE)

lane-eco: $(ECO_LANE)/final.odb
lane-eco-gds: $(ECO_LANE)/final.gds
lane-eco-views: $(ECO_LANE)/final_views.stamp
tile-eco-gds: $(ECO_TILE)/final.gds

# Lane patch on the base lane's spare cells, in metal and vias, on its final database
$(ECO_LANE)/eco.stamp: $(B)/lane/final.odb FORCE
	$(call stamp,$(B)/lane/final.def flow/eco/lane.tcl flow/lane/eco.tcl flow/lane/markers.tcl $(LANE_SDC) $(LANE_FLOW),$(LAYOUT_VERSION))

$(ECO_LANE)/final.odb: $(ECO_LANE)/eco.stamp
	SDC=$(LANE_SDC) IN_DB=$(B)/lane/final.odb OUT_DB=$@ OUT_DEF=$(@:.odb=.def) OUT_NETLIST=$(@:.odb=.v) \
	  $(call layout,$(ECO_LANE)/eco.log,flow/eco/lane.tcl)

$(ECO_LANE)/final.gds: $(ECO_LANE)/final.odb flow/lane/gds.py
	klayout -zz -rd in_def=$(ECO_LANE)/final.def -rd out_gds=$@ -r flow/lane/gds.py > $(ECO_LANE)/gds.log 2>&1 \
	  || { tail -20 $(ECO_LANE)/gds.log; exit 1; }

# Views, one corner a session as for the base lane. The abstract must equal the base lane's, which the tile
# was placed with.
eco_lane_views = CORNER=$(1) SDC=$(LANE_SDC) IN_DB=$(ECO_LANE)/final.odb OUT_LIB=$(ECO_LANE)/$(2).lib \
  OUT_SPEF=$(ECO_LANE)/final_$(1).spef OUT_INSERTION=$(ECO_LANE)/$(2).insertion $(3) \
  $(call layout,$(ECO_LANE)/$(2).log,flow/lane/views.tcl)

$(ECO_LANE)/final_views.stamp: $(ECO_LANE)/final.odb flow/lane/views.tcl
	$(call eco_lane_views,SS,btl_lane,OUT_LEF=$(ECO_LANE)/btl_lane.lef OUT_NETLIST=$(ECO_LANE)/final.v)
	$(call eco_lane_views,TT,btl_lane_tt)
	$(call eco_lane_views,FF,btl_lane_ff)
	cmp $(B)/lane/btl_lane.lef $(ECO_LANE)/btl_lane.lef
	touch $@

# Tile: the base tile's layout, copied so that its sign-off can hold it to the base, with the ECO lane's GDS
# merged in
$(ECO_TILE)/final.def: $(B)/tile/final.odb
	@mkdir -p $(@D)
	cp $(B)/tile/final.def $@

$(ECO_TILE)/final.gds: $(ECO_TILE)/final.def $(ECO_LANE)/final.gds $(ECO_LANE)/final_views.stamp flow/tile/gds.py
	$(PYTHON_EXE) flow/tile/gds.py $(ECO_TILE)/final.def $(ECO_LANE)/btl_lane.lef $(ECO_LANE)/final.gds $@ \
	  > $(ECO_TILE)/gds.log 2>&1 || { tail -20 $(ECO_TILE)/gds.log; exit 1; }

eco-build: eco-synth eco-tb
	$(MAKE) --no-print-directory lane-eco-gds lane-eco-views
	$(MAKE) --no-print-directory tile-eco-gds

# Sign-off
# The tile's run needs the lane's whole run on the same GDS, so the lane comes first.
lane-eco-signoff: eco-synth eco-tb $(ECO_LANE)/final.gds $(ECO_LANE)/final_views.stamp
	signoff run signoff/btl_lane$(G)_eco.toml --out $(B)/signoff/btl_lane$(G)_eco

tile-eco-signoff: eco-tb $(ECO_TILE)/final.gds
	signoff run signoff/btl_tile$(G)_eco.toml --out $(B)/signoff/btl_tile$(G)_eco

# The project's checks on the ECO revision: its lane and the base tile, with the ECO runs' parasitics and
# bench. The lane is compared with the base lane for what the frozen check can't express, and the tile's
# DEF must equal the base tile's.
ECO_CHECKS = CHECK_DIR=$(B)/checks/eco CHECK_LANE_NETLIST=$(ECO_LANE)/final.v CHECK_LANE_DEF=$(ECO_LANE)/final.def \
  SPARE_REPORT=$(ECO_LANE)/spares.txt SPARE_USED=$(ECO_LANE)/spares_used.txt \
  CHECK_TILE_NETLIST=$(B)/tile/final.v CHECK_TILE_DEF=$(ECO_TILE)/final.def \
  CHECK_BENCH_REPORT=$(B)/signoff/btl_tile$(G)_eco/report.json CHECK_FROZEN_LANE_DEF=$(B)/lane/final.def \
  CHECK_FROZEN_TILE_DEF=$(B)/tile/final.def CHECK_UNCHANGED_TILE_DEF=$(B)/tile/final.def \
  FLAT_LANE_NETLIST=$(B)/signoff/btl_lane$(G)_eco/layout/final.v FLAT_LANE_PARASITICS=$(B)/signoff/btl_lane$(G)_eco/parasitics \
  FLAT_TILE_NETLIST=$(B)/signoff/btl_tile$(G)_eco/layout/final.v FLAT_TILE_PARASITICS=$(B)/signoff/btl_tile$(G)_eco/parasitics

# Metal-only check
# Every layer below M1 of each ECO GDS must equal the base's. The self-test plants a moved cell and a
# widened diffusion shape in copies of the ECO lane's GDS, and both must fail.
METAL_ONLY_DIR := $(B)/checks/eco/metal_only
metal_only = @mkdir -p $(METAL_ONLY_DIR); \
  $(PYTHON_EXE) scripts/check_metal_only.py $(1) 2>&1 | tee $(METAL_ONLY_DIR)/$(2).log; exit $${PIPESTATUS[0]}

metal-only-lane:
	$(call metal_only,lane $(B)/lane/final.gds $(ECO_LANE)/final.gds,lane)

metal-only-tile:
	$(call metal_only,tile $(B)/tile/final.gds $(ECO_TILE)/final.gds,tile)

metal-only-self-test:
	$(call metal_only,--self-test --out $(METAL_ONLY_DIR) lane $(B)/lane/final.gds $(ECO_LANE)/final.gds,self_test)

eco-checks:
	@failed=""; \
	for target in checks metal-only-lane metal-only-tile metal-only-self-test; do \
	  $(MAKE) --no-print-directory $$target $(ECO_CHECKS) || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-checks failed:$$failed"; exit 1; fi

eco-signoff: eco-build
	@failed=""; \
	signoff run signoff/btl_lane$(G)_eco.toml --out $(B)/signoff/btl_lane$(G)_eco || failed="$$failed btl_lane_eco"; \
	signoff run signoff/btl_tile$(G)_eco.toml --out $(B)/signoff/btl_tile$(G)_eco || failed="$$failed btl_tile_eco"; \
	$(MAKE) --no-print-directory eco-checks || failed="$$failed eco-checks"; \
	if [ -n "$$failed" ]; then echo "make eco-signoff failed:$$failed"; exit 1; fi
