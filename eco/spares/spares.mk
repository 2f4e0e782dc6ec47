# RELEASE 1.2 BASE: SPARE CELLS
# The release 1.1 final layout with spare cells in free sites, so that later
# fixes can be made in metal only. The function does not change. The stages
# flow/spares_*.tcl work on a copy of the 1.1 final database, each writing its
# own checkpoint, with content stamps as the ECO 1 stages.
SPARES := build/spares
SPARES_SIGNOFF_CONFIG := signoff/levee_rnk_spares.toml
SPARES_GOALS := signoff/levee_rnk_spares_goals.toml
# Threads of the spares' stages; flow/settings.tcl sets 8.
SPARES_THREADS ?= 4
SPARES_MODES := func shift capture mbist
SPARES_LEFS := $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM)/lef/fakeram_256x128.lef $(PLATFORM)/lef/fakeregfile_128x64.lef

.PHONY: spares-plan spares-place spares-tie spares-route spares-final spares-gds spares-flow spares-timing \
  spares-list spares-checks spares-check-route spares-check-scan-fail spares-check-lockups spares-check-frozen \
  spares-check-equiv spares-tests spares-signoff spares-check spares-picture

# PLAN
# The plan follows a rule by area on the 1.1 final layout and its worst
# setup paths (doc/plan.rst, Spare cells). The cluster of the ring stop and
# the registers keeps its window at 50% density: at the default of 60% the
# route left two shorts in the crowded u_regs region. The clusters of the TAP,
# the store March sequencer and the score output may fill theirs to 75%, so
# that they stand nearer their units (runs/spares.rst).
SPARES_PLAN_ARGS ?= --cluster-density cregs=0.50 --cluster-density ctap=0.75 \
  --cluster-density cmram=0.75 --cluster-density cscore=0.75
spares-plan: $(SPARES)/spare_plan.txt
$(SPARES)/spare_plan.txt: $(ECO1)/final.odb $(ECO1)/reports/final_slow_setup.rpt scripts/spare_plan.py
	@mkdir -p $(SPARES)/reports $(SPARES)/logs
	@echo "[spares plan] scripts/spare_plan.py"
	@python3 scripts/spare_plan.py $(SPARES_PLAN_ARGS) --def $(ECO1)/final.def $(addprefix --lef ,$(SPARES_LEFS)) \
	  --setup-report $(ECO1)/reports/final_slow_setup.rpt --plan $@.new --report $(SPARES)/reports/spare_plan.rpt \
	  > $(SPARES)/logs/spare_plan.log 2>&1 || { cat $(SPARES)/logs/spare_plan.log; rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# The 1.1 final stage writes these beside its database.
$(ECO1)/reports/final_slow_setup.rpt $(ECO1)/scan_chains.txt: $(ECO1)/final.odb
	@test -s $@

# STAGES
SPARES_RUN = STAGE_DIR=$(SPARES) SPARES_PLAN=$(SPARES)/spare_plan.txt SPARES_THREADS=$(SPARES_THREADS) \
  SPARES_START_CHAINS=$(ECO1)/scan_chains.txt $(PNR_RUN)

$(SPARES)/%.inputs: FORCE
	@mkdir -p $(SPARES)/logs $(SPARES)/reports
	@{ sha256sum $(filter-out FORCE,$^) || echo missing; echo '$(SPARES_RUN)'; echo '$(TOOL_VERSIONS)'; } > $@.new
	@if grep -qx missing $@.new; then rm -f $@.new; echo "$*: an input is missing"; exit 1; fi
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

define spares_stage
	@echo "[spares $(1)] flow/spares_$(1).tcl"
	@start=$$(date +%s); \
	if $(SPARES_RUN) flow/spares_$(1).tcl > $(SPARES)/logs/spares_$(1).log 2>&1; then \
	  echo "spares_$(1) $$(( $$(date +%s) - start )) s" > $(SPARES)/logs/spares_$(1).time; \
	else \
	  tail -20 $(SPARES)/logs/spares_$(1).log; echo "[spares $(1)] failed, see $(SPARES)/logs/spares_$(1).log"; exit 1; \
	fi
endef

# The start is a copy of the 1.1 final database, taken when its content changes.
$(SPARES)/spares_start.odb: $(ECO1)/final.odb
	@mkdir -p $(SPARES)
	@cmp -s $< $@ || cp $< $@

spares-place: $(SPARES)/spares_place.odb
$(SPARES)/spares_place.inputs: flow/spares_place.tcl flow/spares_common.tcl flow/settings.tcl $(SPARES)/spares_start.odb $(SPARES)/spare_plan.txt
$(SPARES)/spares_place.odb: $(SPARES)/spares_place.inputs
	$(call spares_stage,place)

spares-tie: $(SPARES)/spares_tie.odb
$(SPARES)/spares_tie.inputs: flow/spares_tie.tcl flow/spares_common.tcl flow/settings.tcl $(SPARES)/spares_place.odb
$(SPARES)/spares_tie.odb: $(SPARES)/spares_tie.inputs
	$(call spares_stage,tie)

spares-route: $(SPARES)/spares_route.odb
$(SPARES)/spares_route.inputs: flow/spares_route.tcl flow/spares_common.tcl flow/settings.tcl $(SPARES)/spares_tie.odb
$(SPARES)/spares_route.odb: $(SPARES)/spares_route.inputs
	$(call spares_stage,route)

spares-final: $(SPARES)/final.odb
$(SPARES)/final.inputs: flow/spares_final.tcl flow/spares_common.tcl flow/settings.tcl $(SPARES)/spares_route.odb $(ECO1)/scan_chains.txt $(SDC_FILES)
$(SPARES)/final.odb: $(SPARES)/final.inputs
	$(call spares_stage,final)

# GDS, as the ECO 1 rule streams it.
$(SPARES)/final.gds: $(SPARES)/final.odb flow/gds.py
	@echo "[spares gds] klayout flow/gds.py"
	@start=$$(date +%s); \
	if klayout -zz -r flow/gds.py -rd def_file=$(SPARES)/final.def -rd gds_file=$@ \
	  -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt -rd lef_files="$(GDS_LEFS)" -rd cell_gds="$(GDS_CELLS)" \
	  -rd allow_empty='fake(ram|regfile)_.*' -rd top=levee_rnk > $(SPARES)/logs/gds.log 2>&1; then \
	  echo "gds $$(( $$(date +%s) - start )) s" > $(SPARES)/logs/gds.time; \
	else tail -20 $(SPARES)/logs/gds.log; rm -f $@; exit 1; fi

spares-gds: $(SPARES)/final.gds
spares-flow: $(SPARES)/final.gds $(SPARES)/spare_list.txt $(SPARES)/levee_rnk_spares_goals.toml

# TIMING BY MODE AND CORNER
# The base and 1.1 each on their own extraction, in every mode of the
# sign-off, by the same script.
SPARES_TIMING = STAGE_DIR=$(SPARES) SPARES_THREADS=$(SPARES_THREADS) TIMING_REPORTS=$(SPARES)/reports $(PNR_RUN) flow/spares_timing.tcl
spares-timing: $(SPARES)/reports/timing_summary.rpt
$(SPARES)/reports/timing_summary.rpt: $(SPARES)/final.odb $(ECO1)/final.odb flow/spares_timing.tcl $(SDC_FILES) $(wildcard constraints/*.sdc)
	@rm -f $@.new
	@for mode in $(SPARES_MODES); do \
	  for side in base:$(SPARES) 1.1:$(ECO1); do \
	    tag=$${side%%:*}_$$mode; dir=$${side#*:}; \
	    STAGE_SDC=constraints/$$mode.sdc TIMING_DB=$$dir/final.odb TIMING_SPEF=$$dir/final.spef TIMING_TAG=$$tag \
	      $(SPARES_TIMING) > $(SPARES)/logs/timing_$$tag.log 2>&1 || { tail -20 $(SPARES)/logs/timing_$$tag.log; exit 1; }; \
	    grep -v '^#' $(SPARES)/reports/timing_$${tag}_slack.rpt | sed "s/^/$$mode $${side%%:*} /" >> $@.new; \
	  done; \
	done
	@mv $@.new $@; cat $@

# SPARE LIST
# The hand-off view of the spares: name, master, cluster, place and whether a
# metal fix has used it. It is written again after every metal change.
spares-list: $(SPARES)/spare_list.txt
$(SPARES)/spare_list.txt: $(SPARES)/final.odb scripts/spare_list.py
	python3 scripts/spare_list.py --def $(SPARES)/final.def $(addprefix --lef ,$(SPARES_LEFS)) -o $@

# The goal of the frozen check: the cells added are the spares and their ties.
$(SPARES)/levee_rnk_spares_goals.toml: $(SPARES)/spare_list.txt scripts/spare_goals.py
	python3 scripts/spare_goals.py --list $(SPARES)/spare_list.txt -o $@

# OWN CHECKS OF THE BASE
# The scripts of eco1-checks and eco1-check-route on the base. The chain
# list names the spare flops as spares, and the scan check holds them out of
# every chain with every input tied low.
SPARES_CHECK = STAGE_DIR=$(SPARES) $(CHECK)
spares-checks: $(SPARES)/final.odb
	CHECK_DEF=$(SPARES)/final.def $(SPARES_CHECK) scripts/check_cells.tcl 2>&1 | tee $(SPARES)/reports/check_cells.rpt | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}
	CHECK_DEF=$(SPARES)/final.def CHECK_CHAINS=$(SPARES)/scan_chains.txt \
	  $(SPARES_CHECK) scripts/check_scan.tcl 2>&1 | tee $(SPARES)/reports/check_scan.rpt | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}
	CHECK_DEF=$(SPARES)/final.def $(SPARES_CHECK) scripts/check_scan_wire.tcl 2>&1 | tee $(SPARES)/reports/check_scan_wire.rpt | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}
	CHECK_DEF=$(SPARES)/final.def CHECK_SPEF=$(SPARES)/final.spef \
	  $(SPARES_CHECK) scripts/check_clocks.tcl 2>&1 | tee $(SPARES)/reports/check_clocks.rpt | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}
	CHECK_DEF=$(SPARES)/final.def CHECK_POWER_CONFIG=$(SPARES_SIGNOFF_CONFIG) \
	  $(SPARES_CHECK) scripts/check_bumps.tcl 2>&1 | tee $(SPARES)/reports/check_bumps.rpt | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}

spares-check-route: $(SPARES)/final.odb
	CHECK_DEF=$(SPARES)/final.def CHECK_SPEF=$(SPARES)/final.spef CHECK_DRC_REPORT=$(SPARES)/reports/spares_route_drc.rpt \
	  CHECK_PENDING=signoff/pending CHECK_CONFIG=$(SPARES_SIGNOFF_CONFIG) \
	  $(SPARES_CHECK) scripts/check_route.tcl 2>&1 | tee $(SPARES)/reports/check_route.rpt | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}

# The scan check must fail on a bad base: a copy of the DEF with one spare
# flop's SI taken off its tie net and put on the net of a chain flop's SI.
spares-check-scan-fail: $(SPARES)/final.odb
	@python3 scripts/spare_list.py --def $(SPARES)/final.def $(addprefix --lef ,$(SPARES_LEFS)) \
	  --fault-si $(SPARES)/reports/spare_si_on_chain.def -o $(SPARES)/reports/spare_list_fault.txt
	@status=0; CHECK_DEF=$(SPARES)/reports/spare_si_on_chain.def CHECK_CHAINS=$(SPARES)/scan_chains.txt \
	  $(SPARES_CHECK) scripts/check_scan.tcl > $(SPARES)/reports/check_scan_fail.rpt 2>&1 || status=$$?; \
	grep -E '^FAIL|spare' $(SPARES)/reports/check_scan_fail.rpt; \
	if [ $$status -ne 0 ] && grep -q 'not tied low' $(SPARES)/reports/check_scan_fail.rpt; then \
	  echo "[spares-check-scan-fail] the scan check failed on a spare flop's SI on a chain net, as it must"; \
	else echo "[spares-check-scan-fail] the scan check passed a spare flop whose SI is on a chain net"; exit 1; fi

# The proof of the lockup hold false path on the base netlist.
spares-check-lockups: $(SPARES)/final.odb
	@$(LOCKUP_CHECK) --netlist $(SPARES)/final.v --report $(SPARES)/reports/check_lockup_paths.rpt > /dev/null; status=$$?; \
	grep -v '^PASS scan' $(SPARES)/reports/check_lockup_paths.rpt | grep -v '^#' | cut -c1-160 | sed "s|^|[lockup paths] |"; \
	[ $$status -eq 0 ] || { echo "[lockup paths] not proved on $(SPARES)/final.v"; exit 1; }

spares-check-frozen: $(SPARES)/final.gds $(SPARES)/levee_rnk_spares_goals.toml $(ECO1)/synth.v
	signoff run $(SPARES_SIGNOFF_CONFIG) --only frozen,rebuilt -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci_spares_frozen

# Against the 1.1 patched RTL, as eco1-check-equiv, with the stage hints of
# the 1.1 synthesis, whose netlist the base keeps.
spares-check-equiv: $(SPARES)/final.odb
	$(MAKE) --no-print-directory equiv NETLIST=$(SPARES)/final.v RTL_FILES="$(ECO1_RTL_FILES)" EQUIV_STAGES=$(ECO1)/stages \
	  EQUIV_DIR=$(SPARES)/equiv DESIGN_JSON=$(ECO1_DESIGN)

# The 1.1 netlist tests on the base, by the ECO 1 machinery.
spares-tests: $(SPARES)/final.gds
	$(MAKE) --no-print-directory eco1-tests ECO1_TESTS_BUILD=$(SPARES) ECO1_TESTS_DIR=$(SPARES) ECO1_SIGNOFF_CONFIG=$(SPARES_SIGNOFF_CONFIG)

# CI AND SIGN-OFF
spares-check: spares-check-route spares-check-frozen spares-check-equiv

spares-signoff:
	$(MAKE) --no-print-directory spares-flow
	$(MAKE) --no-print-directory spares-checks spares-check-route spares-check-scan-fail spares-check-lockups spares-timing spares-tests
	signoff run $(SPARES_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/spares

# PICTURE
SPARES_PICTURE := $(SPARES)/spares_route.png
spares-picture: $(SPARES_PICTURE)
$(SPARES_PICTURE): $(SPARES)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=$@ PICTURE_DEF=$(SPARES)/final.def PICTURE_WIDTH=1400 openroad -no_init -exit flow/picture.tcl > $(SPARES)/logs/picture.log 2>&1 < /dev/null
	@test -s $@
