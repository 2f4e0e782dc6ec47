# RELEASE 1.4: THE DERIVATIVE'S BACK END
# From the placed front: the lockup stage of 1.1 with every hop in scope, the
# scan-order swap and the spare cells before the clock tree, as for the
# grade, then the clock tree and every later released stage in $(D8).
D8_LEFS := $(foreach vt,R L,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x64 fakeram_256x128 fakeregfile_128x64,$(PLATFORM)/lef/$(macro).lef)
D8_GDS_MACROS := fakeram_256x64 fakeram_256x128 fakeregfile_128x64

.PHONY: d8-lockups d8-spares d8-flow d8-gds d8-picture

ifndef LEVEE_PART

# SCAN LOCKUPS
# The stitch measures its hops on the first quick placement, and the timed
# placement stretches some beyond the lockup distance. The 1.1 scan stage
# with every hop in scope gives each long hop or change of tree a lockup
# latch. It runs in a folder of its own, since it writes its chain list as
# scan_chains.txt.
D8_LOCKUPS := $(D8_FRONT)/lockups
D8_LOCKUPS_RUN = STAGE_DIR=$(D8_LOCKUPS) ECO_SCAN_INPUT=place ECO_START_CHAINS=$(D8_FRONT)/scan_chains.txt \
  ECO_HOP_SCOPE=all LEVEE_PART=d8 LEVEE_THREADS=$(D8_THREADS) LEVEE_LOCKUP_MARGIN=5.0 $(PNR_RUN)
$(D8_LOCKUPS)/place.odb: d8-place
	@mkdir -p $(D8_LOCKUPS)/logs $(D8_LOCKUPS)/reports
	@cmp -s $(D8_FRONT)/place.odb $@ || cp $(D8_FRONT)/place.odb $@

$(D8_LOCKUPS)/eco1_scan.inputs: FORCE
	@{ sha256sum $(filter-out FORCE,$^) || echo missing; echo '$(D8_LOCKUPS_RUN)'; echo '$(TOOL_VERSIONS)'; } > $@.new
	@if grep -qx missing $@.new; then rm -f $@.new; echo "d8 scan lockups: an input is missing"; exit 1; fi
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(D8_LOCKUPS)/eco1_scan.inputs: flow/eco1_scan.tcl flow/settings.tcl $(D8_LOCKUPS)/place.odb
d8-lockups: $(D8_LOCKUPS)/eco1_scan.odb
$(D8_LOCKUPS)/eco1_scan.odb: $(D8_LOCKUPS)/eco1_scan.inputs
	@echo "[d8 scan lockups] flow/eco1_scan.tcl"
	@start=$$(date +%s); \
	if $(D8_LOCKUPS_RUN) flow/eco1_scan.tcl > $(D8_LOCKUPS)/logs/eco1_scan.log 2>&1; then \
	  echo "eco1_scan $$(( $$(date +%s) - start )) s" > $(D8_LOCKUPS)/logs/eco1_scan.time; \
	else \
	  tail -20 $(D8_LOCKUPS)/logs/eco1_scan.log; echo "[d8 scan lockups] failed, see $(D8_LOCKUPS)/logs/eco1_scan.log"; exit 1; \
	fi

# SPARE CELLS
# The 1.2 plan on the derivative's placement, with the small clusters in the
# pin channels that its floorplan reserves room for. The clusters keep out of
# the bins of the placed paths within 35 ps of zero. The placed rows hold no fill yet, so
# empty sites count as free, each row segment on its own, since the macros
# cut the rows. A 45 um grid gave 386 spares, 1.56% of the logic cells as the
# plan counts them (the basis of the 1.2 and 1.3 figures), over the plan's 1 to
# 1.5%; --max-share 1.5 drops the grid cluster nearest another (g1, 12 um from
# its neighbour), which leaves 363 spares, 1.47%.
D8_SPARES_PLAN_ARGS ?= --free-sites --row-segments --worst-limit 35 --grid 45 --density 0.80 --bin 5 --snap 10 --max-share 1.5
D8_SPARES_RUN = STAGE_DIR=$(D8_FRONT) SPARES_PLAN=$(D8_FRONT)/spare_plan.txt SPARES_THREADS=$(D8_THREADS) \
  LEVEE_PART=d8 LEVEE_THREADS=$(D8_THREADS) $(PNR_RUN)

$(D8_FRONT)/reports/place_worst.rpt: d8-place scripts/report_paths.tcl
	@echo "[d8 worst placed paths] scripts/report_paths.tcl"
	@PATHS_DEF=$(D8_FRONT)/place.def PATHS_SPEF=estimate PATHS_SDC=$(D8_FUNC_SDC) PATHS_CORNER=SS PATHS_SIDE=max \
	  PATHS_LIMIT=35 PATHS_OUT=$(D8_FRONT)/reports/place_worst.txt PATHS_CHECKS=$@.new STAGE_DIR=$(D8_FRONT) LEVEE_PART=d8 \
	  $(CHECK) scripts/report_paths.tcl > $(D8_FRONT)/logs/place_worst.log 2>&1 || { tail -5 $(D8_FRONT)/logs/place_worst.log; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(D8_FRONT)/spare_plan.args: FORCE
	@mkdir -p $(D8_FRONT)
	@echo '$(D8_SPARES_PLAN_ARGS)' > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(D8_FRONT)/spare_plan.txt: $(D8_FRONT)/reports/place_worst.rpt $(D8_FRONT)/spare_plan.args scripts/spare_plan.py
	@echo "[d8 spares plan] scripts/spare_plan.py"
	@python3 scripts/spare_plan.py $(D8_SPARES_PLAN_ARGS) --def $(D8_FRONT)/place.def $(addprefix --lef ,$(D8_LEFS)) \
	  --setup-report $(D8_FRONT)/reports/place_worst.rpt --plan $@.new --report $(D8_FRONT)/reports/spare_plan.rpt \
	  > $(D8_FRONT)/logs/spare_plan.log 2>&1 || { cat $(D8_FRONT)/logs/spare_plan.log; rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

define d8_spares_inputs
	@{ sha256sum $(filter-out FORCE,$^) || echo missing; echo '$(D8_SPARES_RUN)'; echo '$(TOOL_VERSIONS)'; } > $@.new
	@if grep -qx missing $@.new; then rm -f $@.new; echo "d8 $(notdir $@): an input is missing"; exit 1; fi
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

$(D8_FRONT)/scan_order.inputs: FORCE
	$(d8_spares_inputs)

$(D8_FRONT)/spares_%.inputs: FORCE
	$(d8_spares_inputs)

define d8_spares_stage
	@echo "[d8 $(1)] $(2)"
	@start=$$(date +%s); \
	if $(D8_SPARES_RUN) $(2) > $(D8_FRONT)/logs/$(1).log 2>&1; then \
	  echo "$(1) $$(( $$(date +%s) - start )) s" > $(D8_FRONT)/logs/$(1).time; \
	else \
	  tail -20 $(D8_FRONT)/logs/$(1).log; echo "[d8 $(1)] failed, see $(D8_FRONT)/logs/$(1).log"; exit 1; \
	fi
endef

# SCAN ORDER
# A synchronizer's first stage never feeds a lockup latch.
$(D8_FRONT)/scan_order.inputs: flow/grade_scan_order.tcl flow/settings.tcl $(D8_LOCKUPS)/eco1_scan.odb
$(D8_FRONT)/scan_order.odb: $(D8_FRONT)/scan_order.inputs
	$(call d8_spares_stage,scan_order,flow/grade_scan_order.tcl)

$(D8_FRONT)/spares_start.odb: $(D8_FRONT)/scan_order.odb
	@cmp -s $< $@ || cp $< $@

$(D8_FRONT)/spares_place.inputs: flow/grade_spares.tcl flow/spares_common.tcl flow/settings.tcl $(D8_FRONT)/spares_start.odb \
  $(D8_FRONT)/spare_plan.txt
$(D8_FRONT)/spares_place.odb: $(D8_FRONT)/spares_place.inputs
	$(call d8_spares_stage,spares_place,flow/grade_spares.tcl)

$(D8_FRONT)/spares_tie.inputs: flow/spares_tie.tcl flow/spares_common.tcl flow/settings.tcl $(D8_FRONT)/spares_place.odb
$(D8_FRONT)/spares_tie.odb: $(D8_FRONT)/spares_tie.inputs
	$(call d8_spares_stage,spares_tie,flow/spares_tie.tcl)

# The placed database of the back end is the front's with its spares.
d8-spares: $(D8)/place.odb
$(D8)/place.odb: $(D8_FRONT)/spares_tie.odb
	@mkdir -p $(D8)/logs $(D8)/reports
	@cmp -s $(D8_FRONT)/scan_chains_spares.txt $(D8)/scan_chains.txt || cp $(D8_FRONT)/scan_chains_spares.txt $(D8)/scan_chains.txt
	@cmp -s $(D8_FRONT)/spares_tie.def $(D8)/place.def || cp $(D8_FRONT)/spares_tie.def $(D8)/place.def
	@cmp -s $< $@ || cp $< $@

# CLOCK TREE TO GDS
# The released stages from the placed database on. make takes the database
# as given, since the front and the spares' stages make it.
d8-flow: d8-gds
d8-gds: $(D8)/place.odb
	$(D8_MAKE) BUILD=$(D8) GDS_MACROS="$(D8_GDS_MACROS)" GDS_TOP=levee_rnk_d8 -o $(D8)/place.odb gds

# PICTURE
D8_PICTURE := runs/levee_rnk_d8_route.png
d8-picture: $(D8_PICTURE)
$(D8_PICTURE): $(D8)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LEVEE_PART=d8 PICTURE=$@ PICTURE_DEF=$(D8)/final.def PICTURE_WIDTH=560 \
	  openroad -no_init -exit flow/picture.tcl > $(D8)/logs/picture.log 2>&1 < /dev/null
	@test -s $@
endif
