# witham-btl: lane partition btl_lane and tile btl_tile

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk
-include model/murphi/model.mk
-include flow/lane/lane.mk
-include flow/tile/tile.mk
-include tools/sim.mk
-include scripts/checks.mk
-include $(wildcard eco/*.mk)
-include flow/handoff.mk

RTL := $(sort $(wildcard rtl/*.sv))
LANE_RTL ?= rtl
LANE_BUILD ?= build/lane
TILE_BUILD ?= build/tile

.PHONY: FORCE synth-lane synth-tile equiv-lane equiv-lane-place equiv-tile early-lane early-tile doc-image \
        lane-floorplan lane-place lane-detail lane-groute lane-check lane-image lane-lib \
        tile-floorplan tile-place tile-hold tile-timing tile-groute tile-ir tile-image ci ci-function ci-flow signoff

# Content stamps
# A stamp holds the checksums of a stage's inputs and is rewritten only when they change, so a stage runs
# again when the content of an input changes and never for a new date alone.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(2)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
synth-lane: $(LANE_BUILD)/synth.v
synth-tile: $(TILE_BUILD)/synth.v

$(LANE_BUILD)/synth.stamp: FORCE
	$(call stamp,$(sort $(wildcard $(LANE_RTL)/*.sv)) tools/synth.tcl constraints/btl_lane.sdc,$(SYNTH_VERSION))

$(LANE_BUILD)/synth.v: $(LANE_BUILD)/synth.stamp
	$(call synth,btl_lane,$(LANE_RTL),$(LANE_BUILD))

$(TILE_BUILD)/synth.stamp: FORCE
	$(call stamp,$(RTL) tools/synth.tcl constraints/btl_tile.sdc,$(SYNTH_VERSION))

$(TILE_BUILD)/synth.v: $(TILE_BUILD)/synth.stamp
	$(call synth,btl_tile,rtl,$(TILE_BUILD))

# Lane layout
# Each stage reads the database of the stage before it and writes its own database, DEF and reports.
LANE_SDC := constraints/btl_lane.sdc
LANE_FLOW := $(wildcard flow/common/*.tcl) flow/lane/config.tcl

lane-floorplan: build/lane/floorplan.odb
lane-place: build/lane/place.odb
lane-detail: build/lane/detail.odb
lane-groute: build/lane/groute.odb

build/lane/floorplan.stamp: build/lane/synth.v FORCE
	$(call stamp,build/lane/synth.v flow/lane/floorplan.tcl $(LANE_SDC) $(LANE_FLOW),$(LAYOUT_VERSION))

build/lane/floorplan.odb: build/lane/floorplan.stamp
	NETLIST=build/lane/synth.v SDC=$(LANE_SDC) OUT_DB=$@ OUT_DEF=$(@:.odb=.def) LANE_LEF=build/lane/btl_lane.lef \
	  $(call layout,$(@:.odb=.log),flow/lane/floorplan.tcl)

build/lane/place.stamp: build/lane/floorplan.odb FORCE
	$(call stamp,build/lane/floorplan.def flow/lane/place.tcl $(LANE_SDC) $(LANE_FLOW),$(LAYOUT_VERSION))

build/lane/place.odb: build/lane/place.stamp
	SDC=$(LANE_SDC) IN_DB=build/lane/floorplan.odb OUT_DB=$@ OUT_DEF=$(@:.odb=.def) OUT_NETLIST=$(@:.odb=.v) \
	  $(call layout,$(@:.odb=.log),flow/lane/place.tcl)

build/lane/detail.stamp: build/lane/place.odb FORCE
	$(call stamp,build/lane/place.def flow/lane/detail.tcl $(LANE_SDC) $(LANE_FLOW),$(LAYOUT_VERSION))

build/lane/detail.odb: build/lane/detail.stamp
	SDC=$(LANE_SDC) IN_DB=build/lane/place.odb OUT_DB=$@ OUT_DEF=$(@:.odb=.def) OUT_NETLIST=$(@:.odb=.v) \
	  $(call layout,$(@:.odb=.log),flow/lane/detail.tcl)

build/lane/groute.stamp: build/lane/detail.odb FORCE
	$(call stamp,build/lane/detail.def flow/lane/groute.tcl $(LANE_SDC) $(LANE_FLOW),$(LAYOUT_VERSION))

build/lane/groute.odb: build/lane/groute.stamp
	SDC=$(LANE_SDC) IN_DB=build/lane/detail.odb OUT_DB=$@ OUT_DEF=$(@:.odb=.def) \
	  $(call layout,$(@:.odb=.log),flow/lane/groute.tcl)

# The placed lane is checked for unconstrained endpoints, constraints that match nothing, illegal macros
# and open supplies, and against its floorplan and scan targets.
lane-check: build/lane/place.odb
	SDC=$(LANE_SDC) IN_DB=build/lane/place.odb $(call layout,build/lane/check.log,flow/lane/check.tcl)
	python3 scripts/check_floorplan.py build/lane/place.checked.def
	! python3 scripts/check_floorplan.py tests/cases/lane_floorplan_bad.def > build/lane/check_bad.log 2>&1

lane-image: build/lane/place.odb
	QT_QPA_PLATFORM=offscreen IN_DEF=build/lane/place.def IMAGE=build/lane/place.png \
	  openroad -no_init -no_splash -exit flow/lane/image.tcl

# Tile layout
# The tile places the hardened lane by its abstract and times it by the lane's views: those of the routed
# lane once they exist, else the placed lane's with the lane's clock tree added (flow/tile/tile.mk).
TILE_SDC := constraints/btl_tile.sdc
TILE_NETLIST ?= build/tile/synth.v
TILE_FLOW := $(wildcard flow/common/*.tcl) $(wildcard flow/tile/pins.tcl flow/tile/scan.tcl)
LANE_VIEWS = LANE_LEF=build/lane/btl_lane.lef LANE_LIB=$(TILE_LANE_SS)

lane-lib: build/lane/placed/btl_lane.lib build/lane/placed/btl_lane_tt.lib build/lane/placed/btl_lane_ff.lib
tile-floorplan: build/tile/floorplan.odb
tile-place: build/tile/place.odb
tile-hold: build/tile/hold.odb
tile-groute: build/tile/groute.odb
tile-ir: build/tile/ir.log
tile-image: build/tile/place.png
tile-timing: build/tile/timing_ss.log

# Placed lane views
# One Liberty view of the placed lane for each corner, each written in a session of its own. The routed
# lane's hand-off views are made by flow/lane/lane.mk.
lane_view = CORNER=$(1) SDC=$(LANE_SDC) IN_DB=build/lane/place.odb OUT_LIB=$@ \
  $(call layout,$(@:.lib=.log),flow/tile/lane_view.tcl)

build/lane/views.stamp: build/lane/place.odb FORCE
	$(call stamp,build/lane/place.def flow/tile/lane_view.tcl $(LANE_SDC) $(wildcard flow/common/*.tcl),$(LAYOUT_VERSION))

build/lane/placed/btl_lane.lib: build/lane/views.stamp
	@mkdir -p $(@D)
	$(call lane_view,SS)

build/lane/placed/btl_lane_tt.lib: build/lane/views.stamp
	@mkdir -p $(@D)
	$(call lane_view,TT)

build/lane/placed/btl_lane_ff.lib: build/lane/views.stamp
	@mkdir -p $(@D)
	$(call lane_view,FF)

build/tile/floorplan.stamp: $(TILE_NETLIST) $(TILE_LANE_PREREQUISITES) FORCE
	$(call stamp,$(TILE_NETLIST) build/lane/btl_lane.lef $(TILE_LANE_SS) flow/tile/floorplan.tcl $(TILE_SDC) $(TILE_FLOW),$(LAYOUT_VERSION))

build/tile/floorplan.odb: build/tile/floorplan.stamp
	NETLIST=$(TILE_NETLIST) SDC=$(TILE_SDC) $(LANE_VIEWS) OUT_DB=$@ OUT_DEF=$(@:.odb=.def) \
	  $(call layout,$(@:.odb=.log),flow/tile/floorplan.tcl)

build/tile/place.stamp: build/tile/floorplan.odb $(TILE_LANE_PREREQUISITES) FORCE
	$(call stamp,build/tile/floorplan.def build/lane/btl_lane.lef $(TILE_LANE_SS) flow/tile/place.tcl $(TILE_SDC) \
	  $(TILE_FLOW),$(LAYOUT_VERSION))

build/tile/place.odb: build/tile/place.stamp
	SDC=$(TILE_SDC) $(LANE_VIEWS) IN_DB=build/tile/floorplan.odb OUT_DB=$@ OUT_DEF=$(@:.odb=.def) OUT_NETLIST=$(@:.odb=.v) \
	  $(call layout,$(@:.odb=.log),flow/tile/place.tcl)

# Hold is repaired at FF and checked again at SS.
build/tile/hold.stamp: build/tile/place.odb $(TILE_LANE_PREREQUISITES) FORCE
	$(call stamp,build/tile/place.def $(TILE_LANE_FF) flow/tile/hold.tcl $(TILE_SDC) $(TILE_FLOW),$(LAYOUT_VERSION))

build/tile/hold.odb: build/tile/hold.stamp
	SDC=$(TILE_SDC) LANE_LEF=build/lane/btl_lane.lef LANE_LIB=$(TILE_LANE_FF) IN_DB=build/tile/place.odb \
	  OUT_DB=$@ OUT_DEF=$(@:.odb=.def) OUT_NETLIST=$(@:.odb=.v) $(call layout,$(@:.odb=.log),flow/tile/hold.tcl)

build/tile/timing_ss.stamp: build/tile/hold.odb FORCE
	$(call stamp,build/tile/hold.def $(TILE_LANE_SS) flow/tile/timing.tcl $(TILE_SDC) $(TILE_FLOW),$(LAYOUT_VERSION))

build/tile/timing_ss.log: build/tile/timing_ss.stamp
	CORNER=SS SDC=$(TILE_SDC) $(LANE_VIEWS) IN_DB=build/tile/hold.odb $(call layout,$@,flow/tile/timing.tcl)

build/tile/groute.stamp: build/tile/hold.odb FORCE
	$(call stamp,build/tile/hold.def $(TILE_LANE_SS) flow/tile/groute.tcl $(TILE_SDC) $(TILE_FLOW),$(LAYOUT_VERSION))

build/tile/groute.odb: build/tile/groute.stamp
	SDC=$(TILE_SDC) $(LANE_VIEWS) IN_DB=build/tile/hold.odb OUT_DB=$@ OUT_DEF=$(@:.odb=.def) \
	  $(call layout,$(@:.odb=.log),flow/tile/groute.tcl)

# The drop estimate loads each lane with its full power at its M5 supply pins.
build/tile/ir.stamp: build/tile/hold.odb FORCE
	$(call stamp,build/tile/hold.def flow/tile/ir.tcl $(TILE_SDC) $(TILE_FLOW),$(LAYOUT_VERSION))

build/tile/ir.log: build/tile/ir.stamp
	SDC=$(TILE_SDC) $(LANE_VIEWS) IN_DB=build/tile/hold.odb $(call layout,$@,flow/tile/ir.tcl)

build/tile/place.png: build/tile/hold.odb flow/tile/image.tcl
	QT_QPA_PLATFORM=offscreen IN_DEF=build/tile/hold.def LANE_LEF=build/lane/btl_lane.lef IMAGE=$@ \
	  openroad -no_init -no_splash -exit -log build/tile/image.log flow/tile/image.tcl

# Equivalence
# Only a proof passes. The synthesized netlists are checked against the RTL, and the lane's placed netlist
# with its scan chains too (scan_en held low, scan outputs left out).
equiv-lane: $(LANE_BUILD)/equiv/synth/passed
equiv-lane-place: build/lane/equiv/place/passed
equiv-tile: $(TILE_BUILD)/equiv/synth/passed

$(LANE_BUILD)/equiv/synth/passed: $(LANE_BUILD)/synth.v
	@rm -f $@; mkdir -p $(@D)
	$(EQUIV) btl_lane $< $(LANE_BUILD)/synth/stages $(LANE_RTL) $(@D) > $(@D).log 2>&1 || { tail -5 $(@D).log; exit 1; }
	@tail -1 $(@D).log | tee $@

build/lane/equiv/place/passed: build/lane/place.odb
	@rm -f $@; mkdir -p $(@D)
	$(EQUIV) btl_lane build/lane/place.v build/lane/synth/stages rtl $(@D) > $(@D).log 2>&1 || { tail -5 $(@D).log; exit 1; }
	@tail -1 $(@D).log | tee $@

$(TILE_BUILD)/equiv/synth/passed: $(TILE_BUILD)/synth.v
	@rm -f $@; mkdir -p $(@D)
	$(EQUIV) btl_tile $< $(TILE_BUILD)/synth/stages rtl $(@D) > $(@D).log 2>&1 || { tail -5 $(@D).log; exit 1; }
	@tail -1 $(@D).log | tee $@

# Early sign-off of constraints
early-lane: build/lane/synth.v
	signoff run signoff/btl_lane.toml --early $(or $(wildcard build/lane/place.def),build/lane/synth.v) \
	  --out build/signoff/btl_lane.early

early-tile: build/tile/synth.v
	signoff run signoff/btl_tile.toml -D lane_views=$(if $(LANE_ROUTED),build/lane,build/lane/placed) \
	  --early $(or $(wildcard build/tile/hold.def),build/tile/synth.v) --out build/signoff/btl_tile.early

# Continuous integration
# Two streams run side by side under make -j2: the sign-off command's checks of sources, bench, coverage and
# mutants at both levels, and the lane's flow through placement with its checks, equivalence and the early constraint checks.
# The function stream also runs the model's tests and the ECO revision's bench on the patched copies.
# The tile's early check reads the lane's views, which come from the placed lane.
ci: ci-function ci-flow

ci-function:
	python3 tb/make_tile_shell.py --check
	python3 -m unittest
	signoff run signoff/btl_lane.toml --only lock,design,bench,coverage,mutants --out build/signoff/btl_lane.ci
	signoff run signoff/btl_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff/btl_tile.ci
	$(MAKE) eco-rtl eco-tb
	signoff run signoff/btl_lane_eco.toml --only lock,design,bench --out build/signoff/btl_lane_eco.ci
	signoff run signoff/btl_tile_eco.toml --only lock,design,bench --out build/signoff/btl_tile_eco.ci

ci-flow:
	$(MAKE) lane-check
	$(MAKE) equiv-lane-place
	$(MAKE) early-lane
	$(MAKE) lane-lib
	$(MAKE) equiv-tile
	$(MAKE) early-tile

# Sign-off
# Both revisions are built, each level from its sources to GDS, and then judged by the sign-off command and
# by the project's own checks. The tile reads the views of the routed lane, and the ECO revision patches the
# routed base lane. The sign-off runs go one at a time, and the next level is built, or the project's checks
# run, beside each of them. Every run records its figures in runs/signoff.csv. Each step runs to its end, so
# that one miss hides no other. This runs outside CI.
signoff:
	$(MAKE) lane-gds lane-views lane-clock-report
	@mkdir -p build/signoff; failed=""; \
	{ $(MAKE) tile-gds tile-clock-report && $(MAKE) eco-build; } > build/signoff/build.log 2>&1 & build=$$!; \
	signoff run signoff/btl_lane.toml --record --out build/signoff/btl_lane || failed="$$failed btl_lane"; \
	wait $$build || { tail -20 build/signoff/build.log; echo "make signoff: the tile or the ECO revision did not build"; exit 1; }; \
	signoff run signoff/btl_tile.toml --record --out build/signoff/btl_tile || failed="$$failed btl_tile"; \
	$(MAKE) --no-print-directory checks CHECK_BENCH_REPORT=build/signoff/btl_tile/report.json \
	  > build/signoff/checks.log 2>&1 & checks=$$!; \
	signoff run signoff/btl_lane_eco.toml --record --out build/signoff/btl_lane_eco || failed="$$failed btl_lane_eco"; \
	wait $$checks || failed="$$failed checks"; cat build/signoff/checks.log; \
	signoff run signoff/btl_tile_eco.toml --record --out build/signoff/btl_tile_eco || failed="$$failed btl_tile_eco"; \
	$(MAKE) --no-print-directory eco-checks || failed="$$failed eco-checks"; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi

# README picture, made from the placed tile's full-size picture
doc-image: build/tile/place.png
	convert build/tile/place.png -resize 1200x -colors 64 doc/images/tile_placed.png
