# THE 24-MACRO PARTS: 1.5 GHZ GRADE AND 1.41 GHZ
# The patched RTL, implemented from synthesis by the released stages with
# LEVEE_GRADE set. The front stages (synthesis to placement) run in
# $(GRADE_FRONT). The spare cells are placed and tied there by the base's
# stages, and the result becomes the placed database from which the clock
# tree and every later stage start in $(GRADE). The settings below are the
# 1.5 GHz grade's; the 1.41 GHz part runs the same rules with its own
# (P1410_ARGS in eco/r15/r15.mk).
GRADE := build/grade
GRADE_FRONT := $(GRADE)/front
GRADE_SETTING := 1500
GRADE_DESIGN := grade/design.json
GRADE_SIGNOFF_CONFIG := signoff/levee_rnk_1500.toml
GRADE_SIGNOFF_OUT := grade
GRADE_FUNC_SDC := constraints/func_1500.sdc
GRADE_MBIST_SDC := constraints/mbist_1500.sdc
GRADE_SHIFT_SDC := constraints/scan_enable.sdc
GRADE_SDC_FILES := $(GRADE_FUNC_SDC) constraints/func.sdc $(wildcard constraints/*.tcl)
GRADE_VTS := R L SL
GRADE_THREADS ?= 8
GRADE_MAKE = $(MAKE) --no-print-directory LEVEE_GRADE=$(GRADE_SETTING) DESIGN_JSON=$(GRADE_DESIGN) FUNC_SDC=$(GRADE_FUNC_SDC) \
  SHIFT_SDC=$(GRADE_SHIFT_SDC) \
  SDC_FILES="$(GRADE_SDC_FILES)" GDS_VTS="$(GRADE_VTS)" SIGNOFF_CONFIG=$(GRADE_SIGNOFF_CONFIG)
GRADE_LEFS := $(foreach vt,$(GRADE_VTS),$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeregfile_128x64.lef

.PHONY: grade-place grade-spares grade-flow grade-gds

# The rules below drive the grade's own make runs, which set LEVEE_GRADE.
ifndef LEVEE_GRADE

# FRONT: SYNTHESIS TO PLACEMENT
grade-place: eco2-src
	$(GRADE_MAKE) BUILD=$(GRADE_FRONT) place report

# SPARE CELLS
# The plan of the base, by the same rule, on the grade's placement. Its
# clusters keep out of the bins of the grade's own worst placed paths.
# The placed rows hold no fill yet, so empty sites count as free, and the
# windows may reach the placement's own density, with each row's free runs
# clipped to its segments between the macros. The pin channels get no
# cluster: their room is kept for the macro inputs' hold buffers, which come
# with the clock tree.
GRADE_SPARES_PLAN_ARGS ?= --free-sites --row-segments --no-channels --density 0.80 --bin 5 --snap 10
GRADE_SPARES_RUN = STAGE_DIR=$(GRADE_FRONT) SPARES_PLAN=$(GRADE_FRONT)/spare_plan.txt SPARES_THREADS=$(GRADE_THREADS) \
  LEVEE_GRADE=$(GRADE_SETTING) $(PNR_RUN)

# The grade's worst placed paths, on ideal clocks and wires estimated from
# placement, with every path under the plan's 20 ps written out in full.
$(GRADE_FRONT)/reports/place_worst.rpt: grade-place scripts/report_paths.tcl
	@echo "[grade worst placed paths] scripts/report_paths.tcl"
	@PATHS_DEF=$(GRADE_FRONT)/place.def PATHS_SPEF=estimate PATHS_SDC=$(GRADE_FUNC_SDC) PATHS_CORNER=SS PATHS_SIDE=max \
	  PATHS_LIMIT=20 PATHS_OUT=$(GRADE_FRONT)/reports/place_worst.txt PATHS_CHECKS=$@.new STAGE_DIR=$(GRADE_FRONT) LEVEE_GRADE=$(GRADE_SETTING) \
	  $(CHECK) scripts/report_paths.tcl > $(GRADE_FRONT)/logs/place_worst.log 2>&1 || { tail -5 $(GRADE_FRONT)/logs/place_worst.log; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(GRADE_FRONT)/spare_plan.args: FORCE
	@echo '$(GRADE_SPARES_PLAN_ARGS)' > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(GRADE_FRONT)/spare_plan.txt: $(GRADE_FRONT)/reports/place_worst.rpt $(GRADE_FRONT)/spare_plan.args scripts/spare_plan.py
	@echo "[grade spares plan] scripts/spare_plan.py"
	@python3 scripts/spare_plan.py $(GRADE_SPARES_PLAN_ARGS) --def $(GRADE_FRONT)/place.def $(addprefix --lef ,$(GRADE_LEFS)) \
	  --setup-report $(GRADE_FRONT)/reports/place_worst.rpt --plan $@.new --report $(GRADE_FRONT)/reports/spare_plan.rpt \
	  > $(GRADE_FRONT)/logs/spare_plan.log 2>&1 || { cat $(GRADE_FRONT)/logs/spare_plan.log; rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# SCAN LOCKUPS
# The stitch of 1.0 measures its hops on the first quick placement, and the
# timed placement then stretches some beyond the lockup distance. The 1.1 scan
# stage, run with every hop in scope, gives each long hop or change of tree a
# lockup latch, as 1.1 did, taking 5 um off the lockup distance for the
# later repairs to stretch a hop. It runs in a folder of its own, since it writes
# its chain list as scan_chains.txt; legalization in the spares' stage
# confirms the latches' sites.
GRADE_LOCKUPS := $(GRADE_FRONT)/lockups
GRADE_LOCKUP_MARGIN := 5.0
GRADE_LOCKUPS_RUN = STAGE_DIR=$(GRADE_LOCKUPS) ECO_SCAN_INPUT=place ECO_START_CHAINS=$(GRADE_FRONT)/scan_chains.txt \
  ECO_HOP_SCOPE=all LEVEE_GRADE=$(GRADE_SETTING) LEVEE_LOCKUP_MARGIN=$(GRADE_LOCKUP_MARGIN) $(PNR_RUN)
$(GRADE_LOCKUPS)/place.odb: grade-place
	@mkdir -p $(GRADE_LOCKUPS)/logs $(GRADE_LOCKUPS)/reports
	@cmp -s $(GRADE_FRONT)/place.odb $@ || cp $(GRADE_FRONT)/place.odb $@

$(GRADE_LOCKUPS)/eco1_scan.inputs: FORCE
	@{ sha256sum $(filter-out FORCE,$^) || echo missing; echo '$(GRADE_LOCKUPS_RUN)'; echo '$(TOOL_VERSIONS)'; } > $@.new
	@if grep -qx missing $@.new; then rm -f $@.new; echo "grade scan lockups: an input is missing"; exit 1; fi
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(GRADE_LOCKUPS)/eco1_scan.inputs: flow/eco1_scan.tcl flow/settings.tcl $(GRADE_LOCKUPS)/place.odb
$(GRADE_LOCKUPS)/eco1_scan.odb: $(GRADE_LOCKUPS)/eco1_scan.inputs
	@echo "[grade scan lockups] flow/eco1_scan.tcl"
	@start=$$(date +%s); \
	if $(GRADE_LOCKUPS_RUN) flow/eco1_scan.tcl > $(GRADE_LOCKUPS)/logs/eco1_scan.log 2>&1; then \
	  echo "eco1_scan $$(( $$(date +%s) - start )) s" > $(GRADE_LOCKUPS)/logs/eco1_scan.time; \
	else \
	  tail -20 $(GRADE_LOCKUPS)/logs/eco1_scan.log; echo "[grade scan lockups] failed, see $(GRADE_LOCKUPS)/logs/eco1_scan.log"; exit 1; \
	fi

# SCAN ORDER
$(GRADE_FRONT)/scan_order.inputs: FORCE
	@{ sha256sum $(filter-out FORCE grade-place,$^) || echo missing; echo '$(GRADE_SPARES_RUN)'; echo '$(TOOL_VERSIONS)'; } > $@.new
	@if grep -qx missing $@.new; then rm -f $@.new; echo "grade scan_order: an input is missing"; exit 1; fi
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(GRADE_FRONT)/scan_order.inputs: grade-place flow/grade_scan_order.tcl flow/settings.tcl $(GRADE_LOCKUPS)/eco1_scan.odb
$(GRADE_FRONT)/scan_order.odb: $(GRADE_FRONT)/scan_order.inputs
	$(call grade_spares_stage,scan_order,flow/grade_scan_order.tcl)

$(GRADE_FRONT)/spares_start.odb: $(GRADE_FRONT)/scan_order.odb
	@cmp -s $< $@ || cp $< $@

$(GRADE_FRONT)/spares_%.inputs: FORCE
	@{ sha256sum $(filter-out FORCE,$^) || echo missing; echo '$(GRADE_SPARES_RUN)'; echo '$(TOOL_VERSIONS)'; } > $@.new
	@if grep -qx missing $@.new; then rm -f $@.new; echo "grade spares_$*: an input is missing"; exit 1; fi
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

define grade_spares_stage
	@echo "[grade spares $(1)] $(2)"
	@start=$$(date +%s); \
	if $(GRADE_SPARES_RUN) $(2) > $(GRADE_FRONT)/logs/spares_$(1).log 2>&1; then \
	  echo "spares_$(1) $$(( $$(date +%s) - start )) s" > $(GRADE_FRONT)/logs/spares_$(1).time; \
	else \
	  tail -20 $(GRADE_FRONT)/logs/spares_$(1).log; echo "[grade spares $(1)] failed, see $(GRADE_FRONT)/logs/spares_$(1).log"; exit 1; \
	fi
endef

$(GRADE_FRONT)/spares_place.inputs: flow/grade_spares.tcl flow/spares_common.tcl flow/settings.tcl $(GRADE_FRONT)/spares_start.odb $(GRADE_FRONT)/spare_plan.txt
$(GRADE_FRONT)/spares_place.odb: $(GRADE_FRONT)/spares_place.inputs
	$(call grade_spares_stage,place,flow/grade_spares.tcl)

$(GRADE_FRONT)/spares_tie.inputs: flow/spares_tie.tcl flow/spares_common.tcl flow/settings.tcl $(GRADE_FRONT)/spares_place.odb
$(GRADE_FRONT)/spares_tie.odb: $(GRADE_FRONT)/spares_tie.inputs
	$(call grade_spares_stage,tie,flow/spares_tie.tcl)

# The placed database of the back end is the front's with its spares.
grade-spares: $(GRADE)/place.odb
$(GRADE)/place.odb: $(GRADE_FRONT)/spares_tie.odb
	@mkdir -p $(GRADE)/logs $(GRADE)/reports
	@cmp -s $(GRADE_FRONT)/scan_chains_spares.txt $(GRADE)/scan_chains.txt || cp $(GRADE_FRONT)/scan_chains_spares.txt $(GRADE)/scan_chains.txt
	@cmp -s $(GRADE_FRONT)/spares_tie.def $(GRADE)/place.def || cp $(GRADE_FRONT)/spares_tie.def $(GRADE)/place.def
	@cmp -s $< $@ || cp $< $@

# BACK: CLOCK TREE TO GDS
# The released stages from the placed database on. make takes the database
# as given, since the front and the spares' stages make it.
grade-flow: grade-gds
grade-gds: $(GRADE)/place.odb
	$(GRADE_MAKE) BUILD=$(GRADE) -o $(GRADE)/place.odb gds
endif

# PICTURE
GRADE_PICTURE := runs/levee_rnk_grade_route.png
.PHONY: grade-picture
grade-picture: $(GRADE_PICTURE)
ifndef LEVEE_GRADE
$(GRADE_PICTURE): $(GRADE)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LEVEE_GRADE=$(GRADE_SETTING) PICTURE=$@ PICTURE_DEF=$(GRADE)/final.def PICTURE_WIDTH=700 \
	  openroad -no_init -exit flow/picture.tcl > $(GRADE)/logs/picture.log 2>&1 < /dev/null
	@test -s $@
endif
