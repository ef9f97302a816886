# The project's own sign-off checks, included by the top Makefile

.PHONY: scan-stages scan-shift-lane scan-shift-tile four-state flat-timing check-targets check-targets-moved-macro checks \
        checks-self-test spares-lane spares-lane-moved spares-tile spares-tile-moved

# Inputs
# Each check takes the routed views once they exist and the placed ones until then.
CHECK_LANE_NETLIST ?= $(firstword $(wildcard $(B)/lane/final.v) $(B)/lane/place.v)
CHECK_TILE_NETLIST ?= $(firstword $(wildcard $(B)/tile/final.v) $(B)/tile/hold.v)
CHECK_LANE_DEF ?= $(firstword $(wildcard $(B)/lane/final.def) $(B)/lane/place.def)
CHECK_TILE_DEF ?= $(firstword $(wildcard $(B)/tile/final.def) $(B)/tile/hold.def)
CHECK_BENCH_REPORT ?= $(B)/signoff/btl_tile$(G).ci/report.json
CHECK_DIR := $(B)/checks

# An ECO revision names the base layouts, whose macros and supply wiring the target check holds it to.
CHECK_FROZEN_LANE_DEF ?=
CHECK_FROZEN_TILE_DEF ?=
CHECK_UNCHANGED_TILE_DEF ?=
CHECK_FROZEN = $(if $(CHECK_FROZEN_LANE_DEF),--frozen-lane-def $(CHECK_FROZEN_LANE_DEF)) \
  $(if $(CHECK_FROZEN_TILE_DEF),--frozen-tile-def $(CHECK_FROZEN_TILE_DEF)) \
  $(if $(CHECK_UNCHANGED_TILE_DEF),--unchanged-tile-def $(CHECK_UNCHANGED_TILE_DEF))

scan-shift-lane:
	python3 scripts/scan_shift.py --top btl_lane --out $(CHECK_DIR)/scan_shift/lane $(CHECK_LANE_NETLIST)

scan-shift-tile:
	python3 scripts/scan_shift.py --top btl_tile --out $(CHECK_DIR)/scan_shift/tile \
	  $(CHECK_TILE_NETLIST) $(CHECK_LANE_NETLIST)

# Spare cells of the lane, held to the placement stage that fixed them
SPARE_ARRAY_LANE := u_bank.u_compare_array*

# An ECO revision names the spares that it rewired and keeps its report apart.
SPARE_REPORT ?= $(B)/lane/spares.txt
SPARE_USED ?=

spares-lane:
	python3 scripts/spare_report.py $(CHECK_LANE_DEF) --placed $(B)/lane/place.def --array '$(SPARE_ARRAY_LANE)' \
	  --report $(SPARE_REPORT) $(if $(SPARE_USED),--used $(SPARE_USED))

# The lane with one spare inverter a site east of its place must fail the placement part of the check.
spares-lane-moved:
	@mkdir -p $(CHECK_DIR)
	awk '$$2 ~ /^spare_i00_inv$$/ { for (i = 3; i < NF; i++) if ($$i == "(") { $$(i + 1) += 54; break } } { print }' \
	  $(CHECK_LANE_DEF) > $(CHECK_DIR)/spare_moved.def
	! python3 scripts/spare_report.py $(CHECK_DIR)/spare_moved.def --placed $(B)/lane/place.def \
	  --array '$(SPARE_ARRAY_LANE)' > $(CHECK_DIR)/spare_moved.log 2>&1
	grep "^MISS: spare_i00_inv moved" $(CHECK_DIR)/spare_moved.log

# Spare cells of the top, with islands of their own for the tracker and each crossbar
SPARE_ARRAYS_TILE := --array 'u_tracker.*' --array 'u_step_xbar.*' --array 'u_reply_xbar.*'

spares-tile:
	python3 scripts/spare_report.py $(CHECK_TILE_DEF) --placed $(B)/tile/place.def $(SPARE_ARRAYS_TILE) \
	  --lef $(B)/lane/btl_lane.lef --report $(B)/tile/spares.txt

# The tile with one spare inverter a site east of its place must fail the placement part of the check.
spares-tile-moved:
	@mkdir -p $(CHECK_DIR)
	awk '$$2 ~ /^spare_i00_inv$$/ { for (i = 3; i < NF; i++) if ($$i == "(") { $$(i + 1) += 54; break } } { print }' \
	  $(CHECK_TILE_DEF) > $(CHECK_DIR)/spare_tile_moved.def
	! python3 scripts/spare_report.py $(CHECK_DIR)/spare_tile_moved.def --placed $(B)/tile/place.def \
	  $(SPARE_ARRAYS_TILE) --lef $(B)/lane/btl_lane.lef > $(CHECK_DIR)/spare_tile_moved.log 2>&1
	grep "^MISS: spare_i00_inv moved" $(CHECK_DIR)/spare_tile_moved.log

# The grade's functional-mode exceptions on the scan port stages rest on this check.
scan-stages:
	python3 scripts/check_scan_stages.py $(CHECK_TILE_NETLIST) $(CHECK_LANE_NETLIST)

four-state:
	python3 scripts/four_state.py --simulator '$(FOUR_STATE_SIM)' --out $(CHECK_DIR)/four_state \
	  $(CHECK_TILE_NETLIST) $(CHECK_LANE_NETLIST)

# A level's parasitics are read only with the netlist that sign-off extracted them from, because names that
# match in an older netlist take them silently.
signoff_layout = $(wildcard $(B)/signoff/$(1)/layout/final.v)
FLAT_LANE_NETLIST := $(or $(call signoff_layout,btl_lane$(G)),$(CHECK_LANE_NETLIST))
FLAT_TILE_NETLIST := $(or $(call signoff_layout,btl_tile$(G)),$(CHECK_TILE_NETLIST))
FLAT_LANE_PARASITICS := $(if $(call signoff_layout,btl_lane$(G)),$(B)/signoff/btl_lane$(G)/parasitics)
FLAT_TILE_PARASITICS := $(if $(call signoff_layout,btl_tile$(G)),$(B)/signoff/btl_tile$(G)/parasitics)

flat-timing:
	@mkdir -p $(CHECK_DIR)
	TILE_NETLIST=$(FLAT_TILE_NETLIST) LANE_NETLIST=$(FLAT_LANE_NETLIST) \
	  TILE_PARASITICS=$(FLAT_TILE_PARASITICS) LANE_PARASITICS=$(FLAT_LANE_PARASITICS) \
	  sta -no_init -exit -threads 4 scripts/flat_timing.tcl | tee $(CHECK_DIR)/flat_timing.log; \
	  exit $${PIPESTATUS[0]}

check-targets:
	python3 scripts/check_targets.py --lane-def $(CHECK_LANE_DEF) --tile-def $(CHECK_TILE_DEF) \
	  --lane-lef $(B)/lane/btl_lane.lef --bench-report $(CHECK_BENCH_REPORT) $(CHECK_FROZEN) \
	  --clock-report lane=$(B)/lane/clock_report.log --clock-report tile=$(B)/tile/final_clock_report_ss.log

# The lane with its memory 5 one site east of the base lane's place must fail the frozen part of the check.
MOVED_MACRO_BASE = $(or $(CHECK_FROZEN_LANE_DEF),$(CHECK_LANE_DEF))

check-targets-moved-macro:
	@mkdir -p $(CHECK_DIR)
	awk '$$2 == "u_bank.u_node_ram_5.u_macro" { for (i = 3; i < NF; i++) if ($$i == "(") { $$(i + 1) += 54; break } } \
	  { print }' $(MOVED_MACRO_BASE) > $(CHECK_DIR)/moved_macro.def
	! python3 scripts/check_targets.py --lane-def $(CHECK_DIR)/moved_macro.def --tile-def $(CHECK_TILE_DEF) \
	  --lane-lef $(B)/lane/btl_lane.lef --bench-report $(CHECK_BENCH_REPORT) --frozen-lane-def $(MOVED_MACRO_BASE) \
	  > $(CHECK_DIR)/moved_macro.log 2>&1
	grep "^MISS frozen lane macro u_bank.u_node_ram_5.u_macro" $(CHECK_DIR)/moved_macro.log

# Every check, each run to its end so that one miss hides no other
checks:
	@failed=""; \
	for target in scan-shift-lane scan-shift-tile scan-stages four-state flat-timing check-targets spares-lane spares-tile; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi

# Each script must fail on a broken input of its own making.
checks-self-test:
	python3 scripts/scan_shift.py --self-test --top btl_lane --out $(CHECK_DIR)/scan_shift/lane $(CHECK_LANE_NETLIST)
	python3 scripts/check_scan_stages.py --self-test $(CHECK_TILE_NETLIST) $(CHECK_LANE_NETLIST)
	python3 scripts/four_state.py --self-test --simulator '$(FOUR_STATE_SIM)' --out $(CHECK_DIR)/four_state \
	  $(CHECK_TILE_NETLIST) $(CHECK_LANE_NETLIST)
	python3 scripts/check_targets.py --self-test --lane-def $(CHECK_LANE_DEF) --tile-def $(CHECK_TILE_DEF) \
	  --lane-lef $(B)/lane/btl_lane.lef --bench-report $(CHECK_BENCH_REPORT) $(CHECK_FROZEN)
	$(MAKE) --no-print-directory check-targets-moved-macro
	$(MAKE) --no-print-directory spares-lane-moved
	$(MAKE) --no-print-directory spares-tile-moved
	! FLAT_MODE=func FLAT_CORNER=FF TILE_NETLIST=$(FLAT_TILE_NETLIST) LANE_NETLIST=$(FLAT_LANE_NETLIST) \
	  TILE_PARASITICS=$(FLAT_TILE_PARASITICS) LANE_PARASITICS=$(FLAT_TILE_PARASITICS) \
	  sta -no_init -exit -threads 4 scripts/flat_timing.tcl > $(CHECK_DIR)/flat_timing_bad.log 2>&1
	grep -q "parasitics incomplete" $(CHECK_DIR)/flat_timing_bad.log
