# HAND-OFF VIEWS
SHELL := /bin/bash
BUILD ?= build/levee_rnk
PLATFORM ?= $(FLOW_HOME)/platforms/asap7
VIEWS_DIR ?= $(BUILD)/views
VIEWS_WORK ?= $(BUILD)/views_work
VIEWS_JOBS ?= 4
VIEWS_DESIGN_JSON ?= $(or $(DESIGN_JSON),design.json)
# Read once, because every view name holds it and each read starts Python.
ifndef VIEWS_TOP
VIEWS_TOP := $(shell python3 -c 'import json; print(json.load(open("$(VIEWS_DESIGN_JSON)"))["top"])')
endif
VIEWS_MODES := func shift capture mbist
VIEWS_SIGNOFF_CONFIG ?= signoff/levee_rnk.toml
VIEWS_INTERFACE ?= doc/interface.rst
VIEWS_INPUTS = $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.gds $(BUILD)/final.v $(BUILD)/scan_chains.txt
VIEWS_CELL_LEFS ?= $(foreach vt,R L,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeregfile_128x64.lef

VIEW_BASE = $(VIEWS_DIR)/$(VIEWS_TOP)
VIEWS_FILES = $(VIEW_BASE).gds $(VIEW_BASE).lef $(VIEW_BASE).v $(VIEW_BASE).pg.v $(VIEW_BASE).spef \
  $(VIEW_BASE).scan_chains.txt $(foreach mode,$(VIEWS_MODES),$(VIEW_BASE).$(mode).sdc \
  $(foreach corner,ss ff,$(VIEW_BASE).$(mode).$(corner).lib $(VIEW_BASE).$(mode).$(corner).latency.txt))
VIEWS_SCRIPTS = flow/views.tcl flow/settings.tcl $(wildcard tools/hooks/views_*.tcl)
# Each mode's SDC is constraints/MODE.sdc unless VIEWS_SDC_MODE names another
# (a grade's own func and mbist files, say).
views_sdc = $(or $(VIEWS_SDC_$(1)),constraints/$(1).sdc)
VIEWS_SDC_PASS = $(foreach mode,$(VIEWS_MODES),$(if $(VIEWS_SDC_$(mode)),VIEWS_SDC_$(mode)=$(VIEWS_SDC_$(mode))))

# The routed database and stream are copied first, with their times, so that
# a flow run meanwhile cannot mix two layouts. The sessions then run in a
# make of their own, one thread each and VIEWS_JOBS at once.
.PHONY: views views-sessions check-views
views:
	@for file in $(VIEWS_INPUTS); do test -s $$file || { echo "views: no $$file"; exit 1; }; done
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)/in $(VIEWS_WORK)/logs
	@cp -p $(BUILD)/final.odb $(VIEWS_WORK)/in/final.odb
	@cp -p $(BUILD)/final.gds $(VIEW_BASE).gds
	@sha256sum $(VIEWS_INPUTS) > $(VIEWS_DIR)/inputs.sha256
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f tools/views.mk -j $(VIEWS_JOBS) views-sessions \
	  VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) VIEWS_TOP=$(VIEWS_TOP) PNR_RUN="$(PNR_RUN)" $(VIEWS_SDC_PASS) || exit 1; \
	echo "[views] $$(( $$(date +%s) - start )) s in $(VIEWS_DIR)"
	@$(views_readme) > $(VIEWS_DIR)/README.txt

views-sessions: $(VIEWS_FILES)

# One session of flow/views.tcl: step, mode and corner.
views_space := $(subst x, ,x)
define views_session
	@echo "[views] $(strip $(1) $(2) $(3))"
	@log=$(VIEWS_WORK)/logs/$(subst $(views_space),_,$(strip $(1) $(2) $(3))).log; start=$$(date +%s); \
	if STAGE_DIR=$(VIEWS_WORK)/in VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) VIEWS_THREADS=1 \
	  VIEWS_STEP=$(1) VIEWS_MODE=$(2) VIEWS_CORNER=$(3) STAGE_SDC=$(call views_sdc,$(2)) \
	  $(PNR_RUN) flow/views.tcl > $$log 2>&1; then \
	  echo "$(strip $(1) $(2) $(3)) $$(( $$(date +%s) - start )) s" > $${log%.log}.time; \
	else \
	  tail -20 $$log; echo "[views] $(strip $(1) $(2) $(3)) failed, see $$log"; exit 1; \
	fi
endef

$(VIEW_BASE).v $(VIEW_BASE).pg.v $(VIEW_BASE).lef $(VIEW_BASE).scan_chains.txt &: $(VIEWS_WORK)/in/final.odb $(VIEWS_SCRIPTS)
	$(call views_session,abstract)

$(VIEW_BASE).spef: $(VIEWS_WORK)/in/final.odb $(VIEWS_SCRIPTS)
	$(call views_session,parasitics)

$(VIEW_BASE).%.sdc $(VIEWS_WORK)/$(VIEWS_TOP).%.model.sdc: $(VIEW_BASE).spef constraints/%.sdc \
  $(wildcard constraints/*.tcl) $(VIEWS_SCRIPTS) $(foreach mode,$(VIEWS_MODES),$(VIEWS_SDC_$(mode)))
	$(call views_session,sdc,$*)

$(VIEW_BASE).%.ss.lib $(VIEW_BASE).%.ss.latency.txt: $(VIEWS_WORK)/$(VIEWS_TOP).%.model.sdc $(VIEW_BASE).spef $(VIEWS_SCRIPTS)
	$(call views_session,model,$*,slow)

$(VIEW_BASE).%.ff.lib $(VIEW_BASE).%.ff.latency.txt: $(VIEWS_WORK)/$(VIEWS_TOP).%.model.sdc $(VIEW_BASE).spef $(VIEWS_SCRIPTS)
	$(call views_session,model,$*,fast)

.SECONDARY: $(foreach mode,$(VIEWS_MODES),$(VIEWS_WORK)/$(VIEWS_TOP).$(mode).model.sdc)

# README
define views_readme
printf '%s\n' \
  "Hand-off views of $(VIEWS_TOP), made by make views from the files listed in inputs.sha256." \
  "" \
  "$(VIEWS_TOP).gds                      routed and filled layout, a copy of the flow's final.gds" \
  "$(VIEWS_TOP).lef                      abstract: signal pins at the edges on M4 and M5, VDD and VSS on the M8 and M9 straps, blockages on M1 to M7" \
  "$(VIEWS_TOP).v                        netlist with scan, without supply pins and without fill, decap and tap cells" \
  "$(VIEWS_TOP).pg.v                     netlist with scan and with VDD and VSS, every cell included" \
  "$(VIEWS_TOP).spef                     parasitics of the one corner that the kit's extraction rules hold; there is no separate SS or FF extraction, and the flow times both corners with this file" \
  "$(VIEWS_TOP).MODE.sdc                 constraints of each mode (func, shift, capture, mbist) as the flow applies them, written by the timer" \
  "$(VIEWS_TOP).MODE.ss.lib              timing model of each mode at SS, from the routed database and the SPEF" \
  "$(VIEWS_TOP).MODE.ff.lib              timing model of each mode at FF" \
  "$(VIEWS_TOP).MODE.CORNER.latency.txt  clock arrival at each register that the port delays of the SDC count from, for the model beside it" \
  "$(VIEWS_TOP).scan_chains.txt          scan chains traced in the routed database: a chain line, then its flops and lockup latches in shift order"
endef

# CHECK
# Holds the views to each other and to the flow's files that they were made
# from. It reads the views folder as it is, so a missing view fails.
check-views:
	@mkdir -p $(VIEWS_WORK)
	@python3 scripts/check_views.py --views $(VIEWS_DIR) --top $(VIEWS_TOP) --modes $(VIEWS_MODES) --corners ss ff \
	  --flow-netlist $(BUILD)/final.v --flow-def $(BUILD)/final.def --stitch-list $(BUILD)/scan_chains.txt \
	  --interface $(VIEWS_INTERFACE) --signoff-config $(VIEWS_SIGNOFF_CONFIG) --cell-lef $(VIEWS_CELL_LEFS) 2>&1 \
	  | tee $(VIEWS_WORK)/check_views.rpt; \
	exit $${PIPESTATUS[0]}
