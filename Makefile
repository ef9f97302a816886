# witham-btl: lane partition btl_lane and tile btl_tile

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

# Speed grade
# GRADE=10 builds the released 1.0 GHz grade in build/, GRADE=11 the 1.1 GHz grade in build/g11/, each with
# its own constraints, sign-off configurations and pictures (suffix _g11). The 1.1 GHz grade takes the frozen
# RTL with the modules of rtl/g11/ in place of their 1.0 GHz versions.
GRADE ?= 10
# The lane keeps the outline of release 1.2 at both grades, since the tile's floorplan, grid and tree aims are
# laid out around it.
export LANE_DIE := 172.368x170.640
ifeq ($(GRADE),10)
B := build
G :=
GRADE_RTL := rtl
GRADE_RTL_STAMP :=
export CLK_PERIOD := 1000
export GRADE_SUFFIX :=
else ifeq ($(GRADE),11)
B := build/g11
G := _g11
GRADE_RTL := $(B)/rtl
GRADE_RTL_STAMP := $(B)/rtl.stamp
export CLK_PERIOD := 909
export GRADE_SUFFIX := $(G)
# Port registers more than 20 ps before their mean at SS get a later clock (sign-off allows 45 ps; the flow read
# the worst of them 43.2 ps away with 36).
export PORT_SKEW_AIM := 20
export PORT_DELAY_BUFFER := BUFx4_ASAP7_75t_R
# The regfiles' clock buffers stand on a VDD strap, for the static drop at 1.1 GHz (tile clock tree stage).
export RF_CLOCK_ON_STRAP := 1
else
$(error GRADE must be 10 or 11)
endif

include tools/tools.mk
-include model/murphi/model.mk
-include flow/lane/lane.mk
-include flow/tile/tile.mk
-include tools/sim.mk
-include scripts/checks.mk
-include $(wildcard eco/*.mk)
-include flow/handoff.mk

RTL := $(sort $(wildcard rtl/*.sv) $(if $(G),$(wildcard rtl/g11/*.sv)))
LANE_RTL ?= $(GRADE_RTL)
LANE_SOURCES = $(if $(filter $(GRADE_RTL),$(LANE_RTL)),$(RTL),$(sort $(wildcard $(LANE_RTL)/*.sv)))
LANE_BUILD ?= $(B)/lane
TILE_BUILD ?= $(B)/tile

.PHONY: FORCE synth-lane synth-tile equiv-lane equiv-lane-place equiv-tile early-lane early-tile doc-image \
        lane-floorplan lane-place lane-detail lane-groute lane-check lane-image lane-lib \
        tile-floorplan tile-place tile-hold tile-timing tile-groute tile-ir tile-image ci ci-function ci-flow signoff \
        signoff-grade signoff-10 signoff-11 ci-grade

# Content stamps
# A stamp holds the checksums of a stage's inputs and is rewritten only when they change, so a stage runs
# again when the content of an input changes and never for a new date alone.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(2)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Sources of the 1.1 GHz grade
build/g11/rtl.stamp: $(RTL)
	rm -rf build/g11/rtl && mkdir -p build/g11/rtl
	cp rtl/*.sv build/g11/rtl
	$(if $(wildcard rtl/g11/*.sv),cp rtl/g11/*.sv build/g11/rtl)
	touch $@

# Synthesis
synth-lane: $(LANE_BUILD)/synth.v
synth-tile: $(TILE_BUILD)/synth.v

$(LANE_BUILD)/synth.stamp: $(GRADE_RTL_STAMP) FORCE
	$(call stamp,$(LANE_SOURCES) tools/synth.tcl constraints/btl_lane$(G).sdc,$(SYNTH_VERSION))

$(LANE_BUILD)/synth.v: $(LANE_BUILD)/synth.stamp
	$(call synth,btl_lane,$(LANE_RTL),$(LANE_BUILD))

$(TILE_BUILD)/synth.stamp: $(GRADE_RTL_STAMP) FORCE
	$(call stamp,$(RTL) tools/synth.tcl constraints/btl_tile$(G).sdc,$(SYNTH_VERSION))

$(TILE_BUILD)/synth.v: $(TILE_BUILD)/synth.stamp
	$(call synth,btl_tile,$(GRADE_RTL),$(TILE_BUILD))

# Lane layout
# Each stage reads the database of the stage before it and writes its own database, DEF and reports.
LANE_SDC := constraints/btl_lane$(G).sdc
LANE_FLOW := $(wildcard flow/common/*.tcl) flow/lane/config.tcl

lane-floorplan: $(B)/lane/floorplan.odb
lane-place: $(B)/lane/place.odb
lane-detail: $(B)/lane/detail.odb
lane-groute: $(B)/lane/groute.odb

$(B)/lane/floorplan.stamp: $(B)/lane/synth.v FORCE
	$(call stamp,$(B)/lane/synth.v flow/lane/floorplan.tcl $(LANE_SDC) $(LANE_FLOW),$(LAYOUT_VERSION) lane outline $(LANE_DIE))

$(B)/lane/floorplan.odb: $(B)/lane/floorplan.stamp
	NETLIST=$(B)/lane/synth.v SDC=$(LANE_SDC) OUT_DB=$@ OUT_DEF=$(@:.odb=.def) LANE_LEF=$(B)/lane/btl_lane.lef \
	  $(call layout,$(@:.odb=.log),flow/lane/floorplan.tcl)

$(B)/lane/place.stamp: $(B)/lane/floorplan.odb FORCE
	$(call stamp,$(B)/lane/floorplan.def flow/lane/place.tcl $(LANE_SDC) $(LANE_FLOW),$(LAYOUT_VERSION))

$(B)/lane/place.odb: $(B)/lane/place.stamp
	SDC=$(LANE_SDC) IN_DB=$(B)/lane/floorplan.odb OUT_DB=$@ OUT_DEF=$(@:.odb=.def) OUT_NETLIST=$(@:.odb=.v) \
	  $(call layout,$(@:.odb=.log),flow/lane/place.tcl)

$(B)/lane/detail.stamp: $(B)/lane/place.odb FORCE
	$(call stamp,$(B)/lane/place.def flow/lane/detail.tcl $(LANE_SDC) $(LANE_FLOW),$(LAYOUT_VERSION))

$(B)/lane/detail.odb: $(B)/lane/detail.stamp
	SDC=$(LANE_SDC) IN_DB=$(B)/lane/place.odb OUT_DB=$@ OUT_DEF=$(@:.odb=.def) OUT_NETLIST=$(@:.odb=.v) \
	  $(call layout,$(@:.odb=.log),flow/lane/detail.tcl)

$(B)/lane/groute.stamp: $(B)/lane/detail.odb FORCE
	$(call stamp,$(B)/lane/detail.def flow/lane/groute.tcl $(LANE_SDC) $(LANE_FLOW),$(LAYOUT_VERSION))

$(B)/lane/groute.odb: $(B)/lane/groute.stamp
	SDC=$(LANE_SDC) IN_DB=$(B)/lane/detail.odb OUT_DB=$@ OUT_DEF=$(@:.odb=.def) \
	  $(call layout,$(@:.odb=.log),flow/lane/groute.tcl)

# The placed lane is checked for unconstrained endpoints, constraints that match nothing, illegal macros
# and open supplies, and against its floorplan and scan targets.
lane-check: $(B)/lane/place.odb
	SDC=$(LANE_SDC) IN_DB=$(B)/lane/place.odb $(call layout,$(B)/lane/check.log,flow/lane/check.tcl)
	python3 scripts/check_floorplan.py $(B)/lane/place.checked.def
	! python3 scripts/check_floorplan.py tests/cases/lane_floorplan_bad.def > $(B)/lane/check_bad.log 2>&1

lane-image: $(B)/lane/place.odb
	QT_QPA_PLATFORM=offscreen IN_DEF=$(B)/lane/place.def IMAGE=$(B)/lane/place.png \
	  openroad -no_init -no_splash -exit flow/lane/image.tcl

# Tile layout
# The tile places the hardened lane by its abstract and times it by the lane's views: those of the routed
# lane once they exist, else the placed lane's with the lane's clock tree added (flow/tile/tile.mk).
TILE_SDC := constraints/btl_tile$(G).sdc
TILE_NETLIST ?= $(B)/tile/synth.v
TILE_FLOW := $(wildcard flow/common/*.tcl) $(wildcard flow/tile/pins.tcl flow/tile/scan.tcl)
LANE_VIEWS = LANE_LEF=$(B)/lane/btl_lane.lef LANE_LIB=$(TILE_LANE_SS)

lane-lib: $(B)/lane/placed/btl_lane.lib $(B)/lane/placed/btl_lane_tt.lib $(B)/lane/placed/btl_lane_ff.lib
tile-floorplan: $(B)/tile/floorplan.odb
tile-place: $(B)/tile/place.odb
tile-hold: $(B)/tile/hold.odb
tile-groute: $(B)/tile/groute.odb
tile-ir: $(B)/tile/ir.log
tile-image: $(B)/tile/place.png
tile-timing: $(B)/tile/timing_ss.log

# Placed lane views
# One Liberty view of the placed lane for each corner, each written in a session of its own. The routed
# lane's hand-off views are made by flow/lane/lane.mk.
lane_view = CORNER=$(1) SDC=$(LANE_SDC) IN_DB=$(B)/lane/place.odb OUT_LIB=$@ \
  $(call layout,$(@:.lib=.log),flow/tile/lane_view.tcl)

$(B)/lane/views.stamp: $(B)/lane/place.odb FORCE
	$(call stamp,$(B)/lane/place.def flow/tile/lane_view.tcl $(LANE_SDC) $(wildcard flow/common/*.tcl),$(LAYOUT_VERSION))

$(B)/lane/placed/btl_lane.lib: $(B)/lane/views.stamp
	@mkdir -p $(@D)
	$(call lane_view,SS)

$(B)/lane/placed/btl_lane_tt.lib: $(B)/lane/views.stamp
	@mkdir -p $(@D)
	$(call lane_view,TT)

$(B)/lane/placed/btl_lane_ff.lib: $(B)/lane/views.stamp
	@mkdir -p $(@D)
	$(call lane_view,FF)

$(B)/tile/floorplan.stamp: $(TILE_NETLIST) $(TILE_LANE_PREREQUISITES) FORCE
	$(call stamp,$(TILE_NETLIST) $(B)/lane/btl_lane.lef $(TILE_LANE_SS) flow/tile/floorplan.tcl $(TILE_SDC) $(TILE_FLOW),$(LAYOUT_VERSION))

$(B)/tile/floorplan.odb: $(B)/tile/floorplan.stamp
	NETLIST=$(TILE_NETLIST) SDC=$(TILE_SDC) $(LANE_VIEWS) OUT_DB=$@ OUT_DEF=$(@:.odb=.def) \
	  $(call layout,$(@:.odb=.log),flow/tile/floorplan.tcl)

$(B)/tile/place.stamp: $(B)/tile/floorplan.odb $(TILE_LANE_PREREQUISITES) FORCE
	$(call stamp,$(B)/tile/floorplan.def $(B)/lane/btl_lane.lef $(TILE_LANE_SS) flow/tile/place.tcl $(TILE_SDC) \
	  $(TILE_FLOW),$(LAYOUT_VERSION))

$(B)/tile/place.odb: $(B)/tile/place.stamp
	SDC=$(TILE_SDC) $(LANE_VIEWS) IN_DB=$(B)/tile/floorplan.odb OUT_DB=$@ OUT_DEF=$(@:.odb=.def) OUT_NETLIST=$(@:.odb=.v) \
	  $(call layout,$(@:.odb=.log),flow/tile/place.tcl)

# Hold is repaired at FF and checked again at SS.
$(B)/tile/hold.stamp: $(B)/tile/place.odb $(TILE_LANE_PREREQUISITES) FORCE
	$(call stamp,$(B)/tile/place.def $(TILE_LANE_FF) flow/tile/hold.tcl $(TILE_SDC) $(TILE_FLOW),$(LAYOUT_VERSION))

$(B)/tile/hold.odb: $(B)/tile/hold.stamp
	SDC=$(TILE_SDC) LANE_LEF=$(B)/lane/btl_lane.lef LANE_LIB=$(TILE_LANE_FF) IN_DB=$(B)/tile/place.odb \
	  OUT_DB=$@ OUT_DEF=$(@:.odb=.def) OUT_NETLIST=$(@:.odb=.v) $(call layout,$(@:.odb=.log),flow/tile/hold.tcl)

$(B)/tile/timing_ss.stamp: $(B)/tile/hold.odb FORCE
	$(call stamp,$(B)/tile/hold.def $(TILE_LANE_SS) flow/tile/timing.tcl $(TILE_SDC) $(TILE_FLOW),$(LAYOUT_VERSION))

$(B)/tile/timing_ss.log: $(B)/tile/timing_ss.stamp
	CORNER=SS SDC=$(TILE_SDC) $(LANE_VIEWS) IN_DB=$(B)/tile/hold.odb $(call layout,$@,flow/tile/timing.tcl)

$(B)/tile/groute.stamp: $(B)/tile/hold.odb FORCE
	$(call stamp,$(B)/tile/hold.def $(TILE_LANE_SS) flow/tile/groute.tcl $(TILE_SDC) $(TILE_FLOW),$(LAYOUT_VERSION))

$(B)/tile/groute.odb: $(B)/tile/groute.stamp
	SDC=$(TILE_SDC) $(LANE_VIEWS) IN_DB=$(B)/tile/hold.odb OUT_DB=$@ OUT_DEF=$(@:.odb=.def) \
	  $(call layout,$(@:.odb=.log),flow/tile/groute.tcl)

# The drop estimate loads each lane with its full power at its M5 supply pins.
$(B)/tile/ir.stamp: $(B)/tile/hold.odb FORCE
	$(call stamp,$(B)/tile/hold.def flow/tile/ir.tcl $(TILE_SDC) $(TILE_FLOW),$(LAYOUT_VERSION))

$(B)/tile/ir.log: $(B)/tile/ir.stamp
	SDC=$(TILE_SDC) $(LANE_VIEWS) IN_DB=$(B)/tile/hold.odb $(call layout,$@,flow/tile/ir.tcl)

$(B)/tile/place.png: $(B)/tile/hold.odb flow/tile/image.tcl
	QT_QPA_PLATFORM=offscreen IN_DEF=$(B)/tile/hold.def LANE_LEF=$(B)/lane/btl_lane.lef IMAGE=$@ \
	  openroad -no_init -no_splash -exit -log $(B)/tile/image.log flow/tile/image.tcl

# Equivalence
# Only a proof passes. The synthesized netlists are checked against the RTL, and the lane's placed netlist
# with its scan chains too (scan_en held low, scan outputs left out).
equiv-lane: $(LANE_BUILD)/equiv/synth/passed
equiv-lane-place: $(B)/lane/equiv/place/passed
equiv-tile: $(TILE_BUILD)/equiv/synth/passed

$(LANE_BUILD)/equiv/synth/passed: $(LANE_BUILD)/synth.v
	@rm -f $@; mkdir -p $(@D)
	$(EQUIV) btl_lane $< $(LANE_BUILD)/synth/stages $(LANE_RTL) $(@D) > $(@D).log 2>&1 || { tail -5 $(@D).log; exit 1; }
	@tail -1 $(@D).log | tee $@

$(B)/lane/equiv/place/passed: $(B)/lane/place.odb
	@rm -f $@; mkdir -p $(@D)
	$(EQUIV) btl_lane $(B)/lane/place.v $(B)/lane/synth/stages $(GRADE_RTL) $(@D) > $(@D).log 2>&1 || { tail -5 $(@D).log; exit 1; }
	@tail -1 $(@D).log | tee $@

$(TILE_BUILD)/equiv/synth/passed: $(TILE_BUILD)/synth.v
	@rm -f $@; mkdir -p $(@D)
	$(EQUIV) btl_tile $< $(TILE_BUILD)/synth/stages $(GRADE_RTL) $(@D) > $(@D).log 2>&1 || { tail -5 $(@D).log; exit 1; }
	@tail -1 $(@D).log | tee $@

# Early sign-off of constraints
early-lane: $(B)/lane/synth.v
	signoff run signoff/btl_lane$(G).toml --early $(or $(wildcard $(B)/lane/place.def),$(B)/lane/synth.v) \
	  --out $(B)/signoff/btl_lane$(G).early

early-tile: $(B)/tile/synth.v
	signoff run signoff/btl_tile$(G).toml -D lane_views=$(if $(LANE_ROUTED),$(B)/lane,$(B)/lane/placed) \
	  --early $(or $(wildcard $(B)/tile/hold.def),$(B)/tile/synth.v) --out $(B)/signoff/btl_tile$(G).early

# Continuous integration
# Two streams run side by side under make -j2: the sign-off command's checks of sources, bench, coverage and
# mutants at both levels, and the lane's flow through placement with its checks, equivalence and the early constraint checks.
# The function stream also runs the model's tests and the ECO revision's bench on the patched copies.
# The tile's early check reads the lane's views, which come from the placed lane.
ci: ci-function ci-flow

ci-function:
	python3 tb/make_tile_shell.py --check
	python3 -m unittest
	signoff run signoff/btl_lane$(G).toml --only lock,design,bench,coverage,mutants --out $(B)/signoff/btl_lane$(G).ci
	signoff run signoff/btl_tile$(G).toml --only lock,design,bench,coverage,mutants --out $(B)/signoff/btl_tile$(G).ci
	$(MAKE) eco-rtl eco-tb
	signoff run signoff/btl_lane$(G)_eco.toml --only lock,design,bench --out $(B)/signoff/btl_lane$(G)_eco.ci
	signoff run signoff/btl_tile$(G)_eco.toml --only lock,design,bench --out $(B)/signoff/btl_tile$(G)_eco.ci
	$(if $(G),,$(MAKE) --no-print-directory ci-grade GRADE=11)

# The 1.1 GHz grade's sources and bench, in CI beside the 1.0 GHz grade's
ci-grade:
	signoff run signoff/btl_lane$(G).toml --only lock,design,bench --out $(B)/signoff/btl_lane$(G).ci
	signoff run signoff/btl_tile$(G).toml --only lock,design,bench --out $(B)/signoff/btl_tile$(G).ci

ci-flow:
	$(MAKE) lane-check
	$(MAKE) equiv-lane-place
	$(MAKE) early-lane
	$(MAKE) lane-lib
	$(MAKE) equiv-tile
	$(MAKE) early-tile

# Sign-off
# Each grade is signed off by its own run of signoff-grade, one after the other, since two tiles' sign-off at
# once ran out of memory (47 GB). In a grade, both revisions are built, each level from its sources to GDS,
# and then judged by the sign-off command and by the project's own checks. The tile reads the views of the
# routed lane, and the ECO revision patches the routed base lane. The sign-off runs go one at a time, and the
# next level is built, or the project's checks run, beside each of them. Every run records its figures in
# runs/signoff.csv. Each step runs to its end, so that one miss hides no other. This runs outside CI.
signoff:
	@failed=""; \
	$(MAKE) -j1 --no-print-directory signoff-grade GRADE=10 || failed="$$failed 1.0-GHz"; \
	$(MAKE) -j1 --no-print-directory signoff-grade GRADE=11 || failed="$$failed 1.1-GHz"; \
	if [ -n "$$failed" ]; then echo "make signoff failed at the grades:$$failed"; exit 1; fi

signoff-10 signoff-11:
	$(MAKE) -j1 --no-print-directory signoff-grade GRADE=$(@:signoff-%=%)

signoff-grade:
	$(MAKE) lane-gds lane-views lane-clock-report
	@mkdir -p $(B)/signoff; failed=""; \
	{ $(MAKE) tile-gds tile-clock-report && $(MAKE) eco-build; } > $(B)/signoff/build.log 2>&1 & build=$$!; \
	signoff run signoff/btl_lane$(G).toml --record --out $(B)/signoff/btl_lane$(G) || failed="$$failed btl_lane"; \
	wait $$build || { tail -20 $(B)/signoff/build.log; echo "make signoff: the tile or the ECO revision did not build"; exit 1; }; \
	signoff run signoff/btl_tile$(G).toml --record --out $(B)/signoff/btl_tile$(G) || failed="$$failed btl_tile"; \
	$(MAKE) --no-print-directory checks CHECK_BENCH_REPORT=$(B)/signoff/btl_tile$(G)/report.json \
	  > $(B)/signoff/checks.log 2>&1 & checks=$$!; \
	signoff run signoff/btl_lane$(G)_eco.toml --record --out $(B)/signoff/btl_lane$(G)_eco || failed="$$failed btl_lane_eco"; \
	wait $$checks || failed="$$failed checks"; cat $(B)/signoff/checks.log; \
	signoff run signoff/btl_tile$(G)_eco.toml --record --out $(B)/signoff/btl_tile$(G)_eco || failed="$$failed btl_tile_eco"; \
	$(MAKE) --no-print-directory eco-checks || failed="$$failed eco-checks"; \
	if [ -n "$$failed" ]; then echo "make signoff-grade GRADE=$(GRADE) failed:$$failed"; exit 1; fi

# README picture, made from the placed tile's full-size picture
doc-image: $(B)/tile/place.png
	convert $(B)/tile/place.png -resize 1200x -colors 64 doc/images/tile_placed$(G).png
