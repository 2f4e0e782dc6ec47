# RELEASE 1.4: THE DERIVATIVE'S LAYOUT
# The released stages with LEVEE_PART=d8, on the patched sources of
# build/d8/src. The front (synthesis to the placement report) runs in
# $(D8_FRONT), and the back end starts from its placed database.
D8 := build/d8
D8_FRONT := $(D8)/front
D8_DESIGN ?= d8/design.json
D8_FUNC_SDC := constraints/func_d8.sdc
D8_SHIFT_SDC := constraints/shift_d8.sdc
D8_MBIST_SDC := constraints/mbist_d8.sdc
D8_SDC_FILES := $(D8_FUNC_SDC) constraints/func.sdc $(wildcard constraints/*.tcl)
D8_THREADS ?= 4
D8_MAKE = $(MAKE) --no-print-directory LEVEE_PART=d8 LEVEE_THREADS=$(D8_THREADS) DESIGN_JSON=$(D8_DESIGN) \
  FUNC_SDC=$(D8_FUNC_SDC) SHIFT_SDC=$(D8_SHIFT_SDC) SDC_FILES="$(D8_SDC_FILES)" FLOORPLAN_SCRIPT=flow/d8_floorplan.tcl

# Placed paths within 5% of the period (35 ps), by class, on ideal clocks
# and wires estimated from placement.
D8_PATHS_LIMIT ?= 35

.PHONY: d8-place d8-front d8-place-paths d8-place-tiers d8-ir d8-check-bumps d8-bump-sources

# The rules below drive the derivative's own make runs, which set LEVEE_PART.
ifndef LEVEE_PART

# FRONT: SYNTHESIS TO PLACEMENT
d8-place: d8-src
	$(MAKE) --no-print-directory d8-front

d8-front:
	$(D8_MAKE) BUILD=$(D8_FRONT) place report
	@grep -h . $(D8_FRONT)/reports/floorplan_fit.rpt

# PATHS BY CLASS
d8-place-paths: $(D8_FRONT)/reports/place_paths_func.txt $(D8_FRONT)/reports/place_paths_mbist.txt

$(D8_FRONT)/reports/place_paths_%.txt: $(D8_FRONT)/place.odb scripts/report_paths.tcl constraints/%_d8.sdc
	@echo "[d8 placed paths, $*] scripts/report_paths.tcl"
	@PATHS_DEF=$(D8_FRONT)/place.def PATHS_SPEF=estimate PATHS_SDC=constraints/$*_d8.sdc PATHS_CORNER=SS PATHS_SIDE=max \
	  PATHS_LIMIT=$(D8_PATHS_LIMIT) PATHS_OUT=$@.new PATHS_CHECKS=$(D8_FRONT)/reports/place_paths_$*.rpt \
	  STAGE_DIR=$(D8_FRONT) LEVEE_PART=d8 \
	  $(CHECK) scripts/report_paths.tcl > $(D8_FRONT)/logs/place_paths_$*.log 2>&1 || { tail -5 $(D8_FRONT)/logs/place_paths_$*.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@grep '^#' $@ | sed -n '2,8p'

# TIERS
# Density of the south band and the tier middles, the registers of each unit
# by region, and the worst read of each feature store.
d8-place-tiers: $(D8_FRONT)/reports/place_tiers.rpt

$(D8_FRONT)/reports/place_tiers.rpt: $(D8_FRONT)/place.odb scripts/d8_place_report.tcl $(D8_FUNC_SDC)
	@echo "[d8 placed tiers] scripts/d8_place_report.tcl"
	@REPORT_DEF=$(D8_FRONT)/place.def REPORT_SDC=$(D8_FUNC_SDC) REPORT_OUT=$@.new \
	  REPORT_STORE_READ=$(D8_FRONT)/reports/place_store_read.rpt STAGE_DIR=$(D8_FRONT) LEVEE_PART=d8 \
	  $(CHECK) scripts/d8_place_report.tcl > $(D8_FRONT)/logs/place_tiers.log 2>&1 || { tail -5 $(D8_FRONT)/logs/place_tiers.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# BUMPS
# The feed points of the grid as built, for the [power] sources table of the
# sign-off configuration, and the check of that table against the grid.
d8-bump-sources: $(D8_FRONT)/place.odb
	CHECK_DEF=$(D8_FRONT)/place.def CHECK_BUMPS_LIST=$(D8_FRONT)/reports/bump_sources.toml LEVEE_PART=d8 STAGE_DIR=$(D8_FRONT) \
	  $(CHECK) scripts/check_bumps.tcl > $(D8_FRONT)/logs/bump_sources.log 2>&1 || { tail -5 $(D8_FRONT)/logs/bump_sources.log; exit 1; }
	@grep -c '\["M9"' $(D8_FRONT)/reports/bump_sources.toml

# IR ESTIMATE
# Static drop of the grid as placed, fed at the points of bump_sources.toml.
# The workload's power is the plan's 86 mW. The macros take the figures of
# the 1.2 workload (5.9 mW a bank, 3.75 mW a store, the half-width store
# counted as a full one) and the standard cells share the rest by area.
D8_IR_TOTAL_MW ?= 86
D8_IR_MACRO_MW ?= fakeregfile_128x64 5.9 fakeram_256x128 3.75 fakeram_256x64 3.75
d8-ir: $(D8_FRONT)/reports/place_ir.rpt

$(D8_FRONT)/reports/place_ir.rpt: $(D8_FRONT)/place.odb $(D8_FRONT)/reports/bump_sources.toml scripts/ir_estimate.tcl
	@echo "[d8 IR estimate] scripts/ir_estimate.tcl"
	@IR_DEF=$(D8_FRONT)/place.def IR_SOURCES=$(D8_FRONT)/reports/bump_sources.toml IR_TOTAL_MW=$(D8_IR_TOTAL_MW) \
	  IR_MACRO_MW="$(D8_IR_MACRO_MW)" IR_VOLTS=0.7 IR_OUT=$@.new STAGE_DIR=$(D8_FRONT) LEVEE_PART=d8 \
	  $(CHECK) scripts/ir_estimate.tcl > $(D8_FRONT)/logs/place_ir.log 2>&1 || { tail -5 $(D8_FRONT)/logs/place_ir.log; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

$(D8_FRONT)/reports/bump_sources.toml: $(D8_FRONT)/place.odb scripts/check_bumps.tcl
	$(MAKE) --no-print-directory d8-bump-sources

d8-check-bumps: $(D8_FRONT)/place.odb
	CHECK_DEF=$(D8_FRONT)/place.def CHECK_POWER_CONFIG=signoff/levee_rnk_d8.toml LEVEE_PART=d8 STAGE_DIR=$(D8_FRONT) \
	  $(CHECK) scripts/check_bumps.tcl 2>&1 | tee $(D8_FRONT)/reports/check_bumps.rpt | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}
endif
