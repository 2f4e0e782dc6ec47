SHELL := /bin/bash
include tools/flow.mk

# DESIGN
BUILD := build/levee_rnk
DESIGN_JSON ?= design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
FUNC_SDC ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
SDC_FILES := $(FUNC_SDC) $(wildcard constraints/*.tcl)
PICTURE := runs/levee_rnk_place.png
ROUTE_PICTURE := runs/levee_rnk_route.png
PLATFORM := $(FLOW_HOME)/platforms/asap7

export FLOW_HOME
export STAGE_DIR := $(BUILD)
export STAGE_SDC := $(FUNC_SDC)
export RTL_FILES

.PHONY: flow synth floorplan scan place report cts route eco final gds picture checks check-floorplan check-layout check-route \
  check check-function check-equiv check-test check-early signoff clean FORCE
flow: report $(BUILD)/eco_func.odb
synth: $(BUILD)/synth.v
floorplan: $(BUILD)/scan_swap.odb
scan: $(BUILD)/scan_stitch.odb
place: $(BUILD)/place.odb
report: $(BUILD)/reports/place_timing.rpt
cts: $(BUILD)/test_hold.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco_func.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
picture: $(PICTURE) $(ROUTE_PICTURE)

# CONTENT STAMPS
# A stage is redone when the content of one of its inputs, or its command line,
# has changed. The stamp is rewritten only then, so make's time order follows it.
$(BUILD)/%.inputs: FORCE
	@mkdir -p $(BUILD)/logs
	@{ sha256sum $(filter-out FORCE,$^) || echo missing; echo '$(RUN_$*)'; echo '$(TOOL_VERSIONS)'; } > $@.new
	@if grep -qx missing $@.new; then rm -f $@.new; echo "$*: an input is missing"; exit 1; fi
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# Runs one stage into its log and keeps its wall time.
define run_stage
	@echo "[$(1)] $(RUN_$(1))"
	@start=$$(date +%s); \
	if $(RUN_$(1)) > $(BUILD)/logs/$(1).log 2>&1; then \
	  echo "$(1) $$(( $$(date +%s) - start )) s" > $(BUILD)/logs/$(1).time; \
	else \
	  tail -20 $(BUILD)/logs/$(1).log; echo "[$(1)] failed, see $(BUILD)/logs/$(1).log"; exit 1; \
	fi
endef

# STAGES
# The builds of the later releases and of the grade's back end take their
# stages from their own make files, so the base's stage rules stay out of a
# make run whose BUILD is one of them (a test run on their netlists, say).
# The grade's own runs set LEVEE_GRADE and use these rules.
OWN_STAGE_BUILDS := build/eco1 build/spares build/eco2 $(if $(LEVEE_GRADE),,build/grade)
ifeq ($(filter $(BUILD),$(OWN_STAGE_BUILDS)),)
RUN_synth = $(SYNTH_RUN)
$(BUILD)/synth.inputs: tools/synth.tcl flow/settings.tcl $(RTL_FILES) $(SDC_FILES) $(wildcard tools/hooks/synth_*.tcl)
$(BUILD)/synth.v: $(BUILD)/synth.inputs
	$(call run_stage,synth)

# The derivative draws its floorplan with a script of its own.
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
RUN_floorplan = $(PNR_RUN) $(FLOORPLAN_SCRIPT)
$(BUILD)/floorplan.inputs: $(FLOORPLAN_SCRIPT) flow/settings.tcl $(BUILD)/synth.v $(SDC_FILES) $(wildcard tools/hooks/floorplan_*.tcl)
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.inputs
	$(call run_stage,floorplan)

RUN_tapcells = $(PNR_RUN) flow/tapcells.tcl
$(BUILD)/tapcells.inputs: flow/tapcells.tcl flow/settings.tcl $(BUILD)/floorplan.odb $(wildcard tools/hooks/tapcells_*.tcl)
$(BUILD)/tapcells.odb: $(BUILD)/tapcells.inputs
	$(call run_stage,tapcells)

RUN_pdn = $(PNR_RUN) flow/pdn.tcl
$(BUILD)/pdn.inputs: flow/pdn.tcl flow/settings.tcl $(BUILD)/tapcells.odb $(wildcard tools/hooks/pdn_*.tcl)
$(BUILD)/pdn.odb: $(BUILD)/pdn.inputs
	$(call run_stage,pdn)

RUN_pins = $(PNR_RUN) flow/pins.tcl
$(BUILD)/pins.inputs: flow/pins.tcl flow/settings.tcl $(BUILD)/pdn.odb $(wildcard tools/hooks/pins_*.tcl)
$(BUILD)/pins.odb: $(BUILD)/pins.inputs
	$(call run_stage,pins)

RUN_scan_swap = $(PNR_RUN) flow/scan_swap.tcl
$(BUILD)/scan_swap.inputs: flow/scan_swap.tcl flow/settings.tcl $(BUILD)/pins.odb $(wildcard tools/hooks/scan_swap_*.tcl)
$(BUILD)/scan_swap.odb: $(BUILD)/scan_swap.inputs
	$(call run_stage,scan_swap)

RUN_scan_stitch = $(PNR_RUN) flow/scan_stitch.tcl
$(BUILD)/scan_stitch.inputs: flow/scan_stitch.tcl flow/settings.tcl $(BUILD)/scan_swap.odb $(SDC_FILES) $(wildcard tools/hooks/scan_stitch_*.tcl) tools/hooks/parasitics.tcl
$(BUILD)/scan_stitch.odb: $(BUILD)/scan_stitch.inputs
	$(call run_stage,scan_stitch)

RUN_place = $(PNR_RUN) flow/place.tcl
$(BUILD)/place.inputs: flow/place.tcl flow/settings.tcl $(BUILD)/scan_stitch.odb $(SDC_FILES) $(wildcard tools/hooks/place_*.tcl) tools/hooks/parasitics.tcl
$(BUILD)/place.odb: $(BUILD)/place.inputs
	$(call run_stage,place)

RUN_report = $(PNR_RUN) flow/report_place.tcl
$(BUILD)/report.inputs: flow/report_place.tcl flow/settings.tcl $(BUILD)/place.odb $(SDC_FILES) $(wildcard tools/hooks/report_*.tcl) tools/hooks/parasitics.tcl
$(BUILD)/reports/place_timing.rpt: $(BUILD)/report.inputs
	$(call run_stage,report)

RUN_cts = $(PNR_RUN) flow/cts.tcl
$(BUILD)/cts.inputs: flow/cts.tcl flow/settings.tcl $(BUILD)/place.odb $(SDC_FILES) $(wildcard tools/hooks/cts_*.tcl) tools/hooks/parasitics.tcl
$(BUILD)/cts.odb: $(BUILD)/cts.inputs
	$(call run_stage,cts)

RUN_test_hold = STAGE_SDC=$(SHIFT_SDC) $(PNR_RUN) flow/test_hold.tcl
$(BUILD)/test_hold.inputs: flow/test_hold.tcl flow/settings.tcl $(BUILD)/cts.odb $(SHIFT_SDC) $(SDC_FILES) $(wildcard tools/hooks/test_hold_*.tcl) tools/hooks/parasitics.tcl
$(BUILD)/test_hold.odb: $(BUILD)/test_hold.inputs
	$(call run_stage,test_hold)

RUN_global_route = $(PNR_RUN) flow/global_route.tcl
$(BUILD)/global_route.inputs: flow/global_route.tcl flow/settings.tcl $(BUILD)/test_hold.odb $(SDC_FILES) $(wildcard tools/hooks/global_route_*.tcl) tools/hooks/parasitics.tcl
$(BUILD)/global_route.odb: $(BUILD)/global_route.inputs
	$(call run_stage,global_route)

RUN_route = $(PNR_RUN) flow/route.tcl
$(BUILD)/route.inputs: flow/route.tcl flow/settings.tcl $(BUILD)/global_route.odb $(SDC_FILES) $(wildcard tools/hooks/route_*.tcl) tools/hooks/parasitics.tcl
$(BUILD)/route.odb: $(BUILD)/route.inputs
	$(call run_stage,route)

# The ECO stage repairs the last shift-mode hold misses on the routed design.
RUN_eco = STAGE_SDC=$(SHIFT_SDC) $(PNR_RUN) flow/eco.tcl
$(BUILD)/eco.inputs: flow/eco.tcl flow/settings.tcl $(BUILD)/route.odb $(SHIFT_SDC) $(SDC_FILES) tools/hooks/eco.tcl tools/hooks/parasitics.tcl
$(BUILD)/eco.odb: $(BUILD)/eco.inputs
	$(call run_stage,eco)

# Then the functional setup is repaired again, keeping the hold buffers.
RUN_eco_func = $(PNR_RUN) flow/eco_func.tcl
$(BUILD)/eco_func.inputs: flow/eco_func.tcl flow/settings.tcl $(BUILD)/eco.odb $(SDC_FILES) tools/hooks/eco_func.tcl tools/hooks/parasitics.tcl
$(BUILD)/eco_func.odb: $(BUILD)/eco_func.inputs
	$(call run_stage,eco_func)

RUN_final = $(PNR_RUN) flow/final.tcl
$(BUILD)/final.inputs: flow/final.tcl flow/settings.tcl $(BUILD)/eco_func.odb $(SDC_FILES) $(wildcard tools/hooks/final_*.tcl)
$(BUILD)/final.odb: $(BUILD)/final.inputs
	$(call run_stage,final)

# GDS
# KLayout streams the final DEF with the kit's cell layouts. The memory macros
# have no layout in the kit and stay empty cells.
GDS_VTS ?= R L
GDS_MACROS ?= fakeram_256x128 fakeregfile_128x64
GDS_TOP ?= levee_rnk
GDS_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(GDS_VTS),$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(GDS_MACROS),$(PLATFORM)/lef/$(macro).lef)
GDS_CELLS := $(foreach vt,$(GDS_VTS),$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(BUILD)/final.gds: $(BUILD)/final.odb flow/gds.py
	@echo "[gds] klayout flow/gds.py"
	@start=$$(date +%s); \
	if klayout -zz -r flow/gds.py -rd def_file=$(BUILD)/final.def -rd gds_file=$@ \
	  -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt -rd lef_files="$(GDS_LEFS)" -rd cell_gds="$(GDS_CELLS)" \
	  -rd allow_empty='fake(ram|regfile)_.*' -rd top=$(GDS_TOP) > $(BUILD)/logs/gds.log 2>&1; then \
	  echo "gds $$(( $$(date +%s) - start )) s" > $(BUILD)/logs/gds.time; \
	else tail -20 $(BUILD)/logs/gds.log; rm -f $@; exit 1; fi
endif

# PICTURES
# Written from the DEF by OpenROAD's own viewer, off screen.
$(PICTURE): $(BUILD)/place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=$@ PICTURE_DEF=$(BUILD)/place.def PICTURE_WIDTH=1000 openroad -no_init -exit flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1 < /dev/null
	@test -s $@

$(ROUTE_PICTURE): $(BUILD)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=$@ PICTURE_DEF=$(BUILD)/final.def PICTURE_WIDTH=700 openroad -no_init -exit flow/picture.tcl > $(BUILD)/logs/picture_route.log 2>&1 < /dev/null
	@test -s $@

# CHECKS
# Each script exits with 1 when its figure misses the limit or its input
# cannot be read. check-floorplan holds the placed design to the floorplan
# and scan targets, checks holds the final design to the rest.
CHECK = openroad -no_init -exit
# The 1.0 layout breaks the hop-length rule of the scan check, which came
# with release 1.1, and signoff/pending lists it.
CHECK_HOPS ?= CHECK_PENDING=signoff/pending CHECK_HOP_PENDING=scan-hops-1.0
check-floorplan: $(BUILD)/place.odb
	CHECK_DEF=$(BUILD)/place.def CHECK_FLOORPLAN_REPORT=$(BUILD)/floorplan.rpt CHECK_CHAINS=$(BUILD)/scan_chains.txt \
	  $(CHECK) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/reports/check_floorplan.rpt | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}
	CHECK_DEF=$(BUILD)/place.def CHECK_CHAINS=$(BUILD)/scan_chains.txt $(CHECK_HOPS) \
	  $(CHECK) scripts/check_scan.tcl 2>&1 | tee $(BUILD)/reports/check_scan_place.rpt | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}

# The layout part of CI: the flow through detailed routing and the floorplan checks.
check-layout: flow check-floorplan

# The routed block in every mode of the sign-off at both corners, with its
# macros, supply, routes and router violations. It reads the final views,
# because the route and ECO stages repair after their own extraction and write
# no netlist. Negative slack and router violations pass only where
# signoff/pending lists them.
check-route: $(BUILD)/final.odb
	CHECK_DEF=$(BUILD)/final.def CHECK_SPEF=$(BUILD)/final.spef CHECK_DRC_REPORT=$(BUILD)/reports/route_drc.rpt \
	  CHECK_PENDING=signoff/pending CHECK_CONFIG=$(SIGNOFF_CONFIG) \
	  $(CHECK) scripts/check_route.tcl 2>&1 | tee $(BUILD)/reports/check_route.rpt | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}

checks: $(BUILD)/final.odb
	CHECK_DEF=$(BUILD)/final.def $(CHECK) scripts/check_cells.tcl 2>&1 | tee $(BUILD)/reports/check_cells.rpt | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}
	CHECK_DEF=$(BUILD)/final.def CHECK_CHAINS=$(BUILD)/scan_chains.txt $(CHECK_HOPS) \
	  $(CHECK) scripts/check_scan.tcl 2>&1 | tee $(BUILD)/reports/check_scan.rpt | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}
	CHECK_DEF=$(BUILD)/final.def $(CHECK) scripts/check_scan_wire.tcl 2>&1 | tee $(BUILD)/reports/check_scan_wire.rpt | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}
	CHECK_DEF=$(BUILD)/final.def CHECK_SPEF=$(BUILD)/final.spef \
	  $(CHECK) scripts/check_clocks.tcl 2>&1 | tee $(BUILD)/reports/check_clocks.rpt | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}
	CHECK_DEF=$(BUILD)/final.def CHECK_POWER_CONFIG=signoff/levee_rnk.toml \
	  $(CHECK) scripts/check_bumps.tcl 2>&1 | tee $(BUILD)/reports/check_bumps.rpt | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}

# SIGN-OFF
# signoff exits with 0 on SIGNOFF OPEN and PARTIAL, and with 1 on FAIL.
SIGNOFF_CONFIG := signoff/levee_rnk.toml
SIGNOFF_JOBS := 8
SIGNOFF_OUT := build/signoff

# CI
# CI checks the function of the patched design (lock, design, bench with the
# 1.5 runs, coverage and mutants) beside the three parts' flows to GDS: the
# 1.41 GHz part and the 1.5 GHz grade at full size, each with its early run,
# route check and equivalence check, and the derivative with its patch proved
# at 16 documents, its model and function checks at 8, and the same checks of
# its layout. The grade's drop-in check against the 1.41 GHz part follows.
check: model-test
	$(MAKE) --no-print-directory eco2-src
	$(MAKE) --no-print-directory -j 4 ci-function ci-p1410 ci-grade ci-d8
	$(MAKE) --no-print-directory p1410-reference grade-check-frozen

.PHONY: ci-function ci-p1410 ci-grade ci-d8
ci-function:
	$(MAKE) --no-print-directory eco2-check-function

ci-p1410:
	$(MAKE) --no-print-directory p1410-gds
	$(MAKE) --no-print-directory p1410-check-early p1410-check-route p1410-check-equiv

ci-grade:
	$(MAKE) --no-print-directory grade-flow
	$(MAKE) --no-print-directory grade-check-early grade-check-route grade-check-equiv

# The derivative: its patch proved at 16 documents, its model, bench and
# function checks at 8, then its flow through GDS with the early run, the
# route check and equivalence.
ci-d8:
	$(MAKE) --no-print-directory d8-src d8-src16
	$(MAKE) --no-print-directory d8-model-test d8-check-equiv-16 d8-check-function
	$(MAKE) --no-print-directory d8-gds
	$(MAKE) --no-print-directory d8-check-early d8-check-route d8-check-equiv

# The test runs on the final netlist: scan capture with its fault grading, the
# vector replay and its failing copy, and the hand-off views with their check.
check-test: $(BUILD)/final.gds
	$(MAKE) --no-print-directory scan-capture test-vectors-fail views check-views

check-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci_function

check-equiv: $(BUILD)/final.odb
	$(MAKE) --no-print-directory equiv NETLIST=$(BUILD)/final.v

check-early: $(BUILD)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place.def -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci_early

# Everything again from an empty build folder: each part in service with
# every own script and its whole sign-off, first the 1.41 GHz part, whose
# final DEF is then the drop-in reference of the 1.5 GHz grade, then the
# grade and last the derivative.
signoff:
	rm -rf $(BUILD) $(SIM_DIR) $(ECO2) $(P1410) $(GRADE) $(D8)
	$(MAKE) --no-print-directory p1410-signoff
	$(MAKE) --no-print-directory p1410-reference
	$(MAKE) --no-print-directory grade-signoff
	$(MAKE) --no-print-directory d8-signoff

clean:
	rm -rf $(BUILD)

include tools/sim.mk
include tools/equiv.mk
include tools/scan.mk
include tools/vectors.mk
include tools/views.mk
include eco/eco2/eco2.mk
include eco/r15/r15.mk
include grade/grade.mk
include grade/checks.mk
include grade/netlist.mk

# RELEASE 1.4: THE EIGHT-DOCUMENT DERIVATIVE
-include d8/d8.mk
-include d8/function.mk
-include d8/flow.mk
-include d8/back.mk
-include d8/checks.mk
-include d8/netlist.mk
-include d8/views.mk
