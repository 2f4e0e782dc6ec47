# ECO 1: BATCH LATENCY REGISTER
# The 1.0 sources stay as they are. The patches are applied to a copy, which
# is synthesized with the 1.0 synthesis script, and the ECO stages work on a
# copy of the 1.0 final database.
ECO1 := build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_DESIGN := eco/eco1/design.json
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/tb.patch
ECO1_SIGNOFF_CONFIG := signoff/levee_rnk_eco1.toml
ECO1_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_DESIGN)"))["files"]))')

.PHONY: eco1-src eco1-synth eco1-bench eco1-four-state

# PATCHED SOURCES
eco1-src: $(ECO1_SRC)/patched
$(ECO1_SRC)/patched: $(ECO1_PATCHES) $(wildcard rtl/*.sv tb/*.sv)
	@rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	@cp -r rtl tb $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	  patch -p1 --batch --quiet -d $(ECO1_SRC) < $$patch || { echo "eco1: $$patch does not apply"; exit 1; }; \
	done
	@find $(ECO1_SRC) -name '*.orig' -o -name '*.rej' | grep . && { echo "eco1: patch left rejects"; exit 1; } || true
	@touch $@

# FUNCTION
eco1-bench: $(ECO1_SRC)/patched
	@$(MAKE) --no-print-directory bench DESIGN_JSON=$(ECO1_DESIGN) SIM_DIR=$(ECO1)/sim

eco1-four-state: $(ECO1_SRC)/patched
	@$(MAKE) --no-print-directory four-state DESIGN_JSON=$(ECO1_DESIGN) SIM_DIR=$(ECO1)/sim

# SYNTHESIS
# A stamp of the patched sources' content, so that a fresh copy with the same
# content does not synthesize again.
$(ECO1)/synth.inputs: $(ECO1_SRC)/patched tools/synth.tcl flow/settings.tcl $(SDC_FILES) FORCE
	@{ sha256sum tools/synth.tcl flow/settings.tcl $(SDC_FILES) $(ECO1_RTL_FILES); echo '$(SYNTH_RUN)'; echo '$(TOOL_VERSIONS)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

eco1-synth: $(ECO1)/synth.v
$(ECO1)/synth.v: $(ECO1)/synth.inputs
	@mkdir -p $(ECO1)/logs
	@echo "[eco1 synth] $(SYNTH_RUN)"
	@STAGE_DIR=$(ECO1) RTL_FILES="$(ECO1_RTL_FILES)" $(SYNTH_RUN) > $(ECO1)/logs/synth.log 2>&1 \
	  || { tail -20 $(ECO1)/logs/synth.log; echo "[eco1 synth] failed, see $(ECO1)/logs/synth.log"; exit 1; }

# NETLIST TESTS
# The test targets of 1.0 on the ECO layout and the patched RTL, each in a
# folder of its own. Every target runs even after another has failed, apart
# from those that read a failed one's results, which count as failed.
# test-vectors-fail writes and replays the vectors before its own failing run.
ECO1_TESTS_BUILD ?= $(ECO1)
ECO1_TESTS_DIR ?= $(ECO1)
ECO1_TESTS := scan-shift scan-capture scan-capture-full four-state test-vectors-fail mbist-grade views check-views

# RTL_FILES is passed on, because the parent make exports the 1.0 list.
ECO1_TESTS_ARGS = BUILD=$(ECO1_TESTS_BUILD) DESIGN_JSON=$(ECO1_DESIGN) RTL_FILES="$(ECO1_RTL_FILES)" \
  SCAN_DIR=$(ECO1_TESTS_DIR)/scan_shift CAPTURE_DIR=$(ECO1_TESTS_DIR)/scan_capture SIM_DIR=$(ECO1_TESTS_DIR)/four_state \
  VECTORS_DIR=$(ECO1_TESTS_DIR)/vectors MBIST_GRADE_DIR=$(ECO1_TESTS_DIR)/mbist_grade \
  MBIST_GRADE_CAPTURE=$(ECO1_TESTS_DIR)/scan_capture VIEWS_DIR=$(ECO1_TESTS_DIR)/views \
  VIEWS_WORK=$(ECO1_TESTS_DIR)/views_work VIEWS_SIGNOFF_CONFIG=$(ECO1_SIGNOFF_CONFIG)

.PHONY: eco1-tests
eco1-tests: $(ECO1_SRC)/patched
	@mkdir -p $(ECO1_TESTS_DIR)
	@echo "[eco1-tests] $(ECO1_TESTS_BUILD) against $(ECO1_DESIGN), results in $(ECO1_TESTS_DIR)"
	@summary=$(ECO1_TESTS_DIR)/tests.txt; rm -f $$summary; failed=""; \
	for target in $(ECO1_TESTS); do \
	  case $$target in scan-capture-full|mbist-grade) needs=scan-capture ;; check-views) needs=views ;; *) needs= ;; esac; \
	  start=$$(date +%s); \
	  if [ -n "$$needs" ] && [[ " $$failed " == *" $$needs "* ]]; then \
	    result="FAIL, not run because $$needs failed"; \
	  elif $(MAKE) --no-print-directory $$target $(ECO1_TESTS_ARGS); then \
	    result=pass; \
	  else \
	    result=FAIL; \
	  fi; \
	  [ "$$result" = pass ] || failed="$$failed $$target"; \
	  echo "$$target: $$result, $$(( $$(date +%s) - start )) s" | tee -a $$summary | sed 's/^/[eco1-tests] /'; \
	done; \
	echo "[eco1-tests] summary in $$summary"; sed 's/^/[eco1-tests] /' $$summary; \
	if [ -n "$$failed" ]; then echo "[eco1-tests] failed:$$failed"; exit 1; fi

# FUNCTIONAL PATCH
ECO1_LIB_DIR := $(PLATFORM)/lib/NLDM
ECO1_CELL_LIBS := $(foreach vt,RVT LVT, \
  $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(ECO1_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
  $(ECO1_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

$(ECO1)/eco1_cones.tcl: $(BUILD)/synth.v $(ECO1)/synth.v flow/eco1_cones.py
	@mkdir -p $(ECO1)/reports
	@echo "[eco1 cones] flow/eco1_cones.py"
	@python3 flow/eco1_cones.py --start $(BUILD)/synth.v --patched $(ECO1)/synth.v --tcl $@ \
	  --report $(ECO1)/reports/eco1_cones.rpt --new-flops $(ECO1)/eco1_new_registers.txt \
	  $(addprefix --lib ,$(ECO1_CELL_LIBS)) > $(ECO1)/logs/eco1_cones.log 2>&1 \
	  || { cat $(ECO1)/logs/eco1_cones.log; rm -f $@; exit 1; }

# ECO STAGES
# Each stage reads the checkpoint of the one before and writes its own.
ECO1_RUN = STAGE_DIR=$(ECO1) ECO_START_DB=$(BUILD)/final.odb ECO_CONES=$(ECO1)/eco1_cones.tcl \
  ECO_START_CHAINS=$(BUILD)/scan_chains.txt $(PNR_RUN)

# Content stamps, as for the 1.0 stages: a stage runs again when the content
# of one of its inputs changes, not its date.
$(ECO1)/%.inputs: FORCE
	@mkdir -p $(ECO1)/logs
	@{ sha256sum $(filter-out FORCE,$^) || echo missing; echo '$(ECO1_RUN)'; echo '$(TOOL_VERSIONS)'; } > $@.new
	@if grep -qx missing $@.new; then rm -f $@.new; echo "$*: an input is missing"; exit 1; fi
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

define eco1_stage
	@echo "[eco1 $(1)] flow/eco1_$(1).tcl"
	@start=$$(date +%s); \
	if $(2) $(ECO1_RUN) flow/eco1_$(1).tcl > $(ECO1)/logs/eco1_$(1).log 2>&1; then \
	  echo "eco1_$(1) $$(( $$(date +%s) - start )) s" > $(ECO1)/logs/eco1_$(1).time; \
	else \
	  tail -20 $(ECO1)/logs/eco1_$(1).log; echo "[eco1 $(1)] failed, see $(ECO1)/logs/eco1_$(1).log"; exit 1; \
	fi
endef

.PHONY: eco1-import
eco1-import: $(ECO1)/eco1_import.odb
$(ECO1)/eco1_import.inputs: flow/eco1_import.tcl flow/settings.tcl $(ECO1)/eco1_cones.tcl $(BUILD)/final.odb
$(ECO1)/eco1_import.odb: $(ECO1)/eco1_import.inputs
	$(call eco1_stage,import)

.PHONY: eco1-place
eco1-place: $(ECO1)/eco1_place.odb
$(ECO1)/eco1_place.inputs: flow/eco1_place.tcl flow/settings.tcl $(ECO1)/eco1_import.odb
$(ECO1)/eco1_place.odb: $(ECO1)/eco1_place.inputs
	$(call eco1_stage,place)

.PHONY: eco1-route
eco1-route: $(ECO1)/eco1_route.odb
$(ECO1)/eco1_route.inputs: flow/eco1_route.tcl flow/eco1_common.tcl flow/settings.tcl $(ECO1)/eco1_scan.odb
$(ECO1)/eco1_route.odb: $(ECO1)/eco1_route.inputs
	$(call eco1_stage,route)

.PHONY: eco1-repair eco1-hold eco1-setup eco1-final
eco1-repair: $(ECO1)/eco1_repair.odb
$(ECO1)/eco1_repair.inputs: flow/eco1_repair.tcl flow/eco1_common.tcl flow/settings.tcl $(ECO1)/eco1_route.odb tools/hooks/route_post.tcl
$(ECO1)/eco1_repair.odb: $(ECO1)/eco1_repair.inputs
	$(call eco1_stage,repair)

eco1-hold: $(ECO1)/eco1_hold.odb
$(ECO1)/eco1_hold.inputs: flow/eco1_hold.tcl flow/eco1_common.tcl flow/settings.tcl $(ECO1)/eco1_repair.odb tools/hooks/eco.tcl
$(ECO1)/eco1_hold.odb: $(ECO1)/eco1_hold.inputs
	$(call eco1_stage,hold,STAGE_SDC=$(SHIFT_SDC))

eco1-setup: $(ECO1)/eco1_setup.odb
$(ECO1)/eco1_setup.inputs: flow/eco1_setup.tcl flow/eco1_common.tcl flow/settings.tcl $(ECO1)/eco1_hold.odb tools/hooks/eco_func.tcl
$(ECO1)/eco1_setup.odb: $(ECO1)/eco1_setup.inputs
	$(call eco1_stage,setup)

eco1-final: $(ECO1)/final.odb
$(ECO1)/final.inputs: flow/eco1_final.tcl flow/settings.tcl $(ECO1)/eco1_setup.odb
$(ECO1)/final.odb: $(ECO1)/final.inputs
	$(call eco1_stage,final)

# Hops of 1.0 that the final placement stretched past the lockup distance
# get their lockups too (ECO_HOP_SCOPE=all), so every hop of the ECO layout
# keeps the rule.
ECO_HOP_SCOPE ?= all
.PHONY: eco1-scan
eco1-scan: $(ECO1)/eco1_scan.odb
$(ECO1)/eco1_scan.inputs: flow/eco1_scan.tcl flow/settings.tcl $(ECO1)/eco1_place.odb $(BUILD)/scan_chains.txt
$(ECO1)/eco1_scan.odb: $(ECO1)/eco1_scan.inputs
	$(call eco1_stage,scan,ECO_HOP_SCOPE=$(ECO_HOP_SCOPE) ECO_NEW_FLOPS=$(ECO1)/eco1_new_flops.txt)

# GDS
$(ECO1)/final.gds: $(ECO1)/final.odb flow/gds.py
	@echo "[eco1 gds] klayout flow/gds.py"
	@start=$$(date +%s); \
	if klayout -zz -r flow/gds.py -rd def_file=$(ECO1)/final.def -rd gds_file=$@ \
	  -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt -rd lef_files="$(GDS_LEFS)" -rd cell_gds="$(GDS_CELLS)" \
	  -rd allow_empty='fake(ram|regfile)_.*' -rd top=levee_rnk > $(ECO1)/logs/gds.log 2>&1; then \
	  echo "gds $$(( $$(date +%s) - start )) s" > $(ECO1)/logs/gds.time; \
	else tail -20 $(ECO1)/logs/gds.log; rm -f $@; exit 1; fi

.PHONY: eco1-gds eco1-flow
eco1-gds: $(ECO1)/final.gds
eco1-flow: $(ECO1)/final.gds

# FROZEN EXCEPTIONS
$(ECO1)/levee_rnk_eco1_except.toml: $(ECO1)/final.odb scripts/eco1_frozen_except.py
	python3 scripts/eco1_frozen_except.py --import-report $(ECO1)/reports/eco1_import.rpt \
	  --scan-report $(ECO1)/reports/eco1_scan.rpt --new-flops $(ECO1)/eco1_new_flops.txt -o $@

# OWN CHECKS OF THE ECO LAYOUT
# The same scripts as for 1.0, on the ECO build. The hop rule holds every hop
# of the ECO chains, and the route check reads the report of the incremental
# route, as the 1.0 check reads that of the 1.0 route. The whole-layout check
# of the final stage also lists six markers where the M5 pin-access
# blockages inside six macros meet the supply straps; the 1.0 final layout
# has the same six, and neither blockage reaches the GDS.
ECO1_CHECK = STAGE_DIR=$(ECO1) $(CHECK)
.PHONY: eco1-checks eco1-check-route
eco1-checks: $(ECO1)/final.odb
	CHECK_DEF=$(ECO1)/final.def $(ECO1_CHECK) scripts/check_cells.tcl 2>&1 | tee $(ECO1)/reports/check_cells.rpt | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}
	CHECK_DEF=$(ECO1)/final.def CHECK_CHAINS=$(ECO1)/scan_chains.txt \
	  $(ECO1_CHECK) scripts/check_scan.tcl 2>&1 | tee $(ECO1)/reports/check_scan.rpt | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}
	CHECK_DEF=$(ECO1)/final.def $(ECO1_CHECK) scripts/check_scan_wire.tcl 2>&1 | tee $(ECO1)/reports/check_scan_wire.rpt | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}
	CHECK_DEF=$(ECO1)/final.def CHECK_SPEF=$(ECO1)/final.spef \
	  $(ECO1_CHECK) scripts/check_clocks.tcl 2>&1 | tee $(ECO1)/reports/check_clocks.rpt | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}
	CHECK_DEF=$(ECO1)/final.def CHECK_POWER_CONFIG=$(ECO1_SIGNOFF_CONFIG) \
	  $(ECO1_CHECK) scripts/check_bumps.tcl 2>&1 | tee $(ECO1)/reports/check_bumps.rpt | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}

eco1-check-route: $(ECO1)/final.odb
	CHECK_DEF=$(ECO1)/final.def CHECK_SPEF=$(ECO1)/final.spef CHECK_DRC_REPORT=$(ECO1)/reports/eco1_route_drc.rpt \
	  CHECK_PENDING=signoff/pending CHECK_CONFIG=$(ECO1_SIGNOFF_CONFIG) \
	  $(ECO1_CHECK) scripts/check_route.tcl 2>&1 | tee $(ECO1)/reports/check_route.rpt | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}

# The hop rule must fail on a bad layout: a copy of the ECO DEF with one new
# flop moved 80 um north of its chain neighbours.
.PHONY: eco1-check-scan-fail
eco1-check-scan-fail: $(ECO1)/final.odb
	@flop=$$(head -1 $(ECO1)/eco1_new_flops.txt); \
	python3 tests/faults/move_flop.py $(ECO1)/final.def "$$flop" --up 80 -o $(ECO1)/reports/moved_flop.def; \
	status=0; CHECK_DEF=$(ECO1)/reports/moved_flop.def CHECK_CHAINS=$(ECO1)/scan_chains.txt \
	  $(ECO1_CHECK) scripts/check_scan.tcl > $(ECO1)/reports/check_scan_fail.rpt 2>&1 || status=$$?; \
	grep -E '^FAIL|^hop' $(ECO1)/reports/check_scan_fail.rpt; \
	if [ $$status -ne 0 ] && grep -q 'without a lockup' $(ECO1)/reports/check_scan_fail.rpt; then \
	  echo "[eco1-check-scan-fail] the scan check failed on the moved flop $$flop, as it must"; \
	else echo "[eco1-check-scan-fail] the scan check passed a layout with a long hop"; exit 1; fi

# PROOF OF THE LOCKUP HOLD FALSE PATH
# constraints/crossings.tcl sets a hold false path from every scan lockup to
# clk and rr_clk in func and mbist. Where a hop's lockup and flop are on one
# tree (the ECO's lockups on long hops), that is a false path inside one
# clock, so each netlist gets the proof that no lockup reaches a register
# except through a scan input that scan_en at 0 deselects. It must fail on
# two bad copies of the ECO netlist: one flop's scan enable taken from its
# data net, and one lockup fed into a flop's data input.
LOCKUP_CHECK = python3 scripts/check_lockup_paths.py $(addprefix --lib ,$(ECO1_CELL_LIBS))
.PHONY: eco1-check-lockups
eco1-check-lockups: $(ECO1)/final.odb $(BUILD)/final.odb
	@mkdir -p $(BUILD)/reports $(ECO1)/reports
	@for netlist in $(BUILD) $(ECO1); do \
	  $(LOCKUP_CHECK) --netlist $$netlist/final.v --report $$netlist/reports/check_lockup_paths.rpt > /dev/null; status=$$?; \
	  grep -v '^PASS scan' $$netlist/reports/check_lockup_paths.rpt | grep -v '^#' | cut -c1-160 | sed "s|^|[lockup paths] |"; \
	  [ $$status -eq 0 ] || { echo "[lockup paths] not proved on $$netlist/final.v"; exit 1; }; \
	done
	@flop=$$(sed -n 's|^PASS scan[^:]*: \(.*\)/SI .*|\1|p' $(ECO1)/reports/check_lockup_paths.rpt | head -1); \
	test -n "$$flop" || { echo "[lockup paths] no flop in the report to plant a fault on"; exit 1; }; \
	for fault in "SE D" "D SI"; do \
	  set -- $$fault; bad=$(ECO1)/reports/lockup_bad_$$1.v; \
	  python3 tests/faults/reconnect_pin.py $(ECO1)/final.v "$$flop" --pin $$1 --to-pin $$2 -o $$bad | sed 's|^|[lockup paths] |'; \
	  if $(LOCKUP_CHECK) --netlist $$bad --report $$bad.rpt > /dev/null; then \
	    echo "[lockup paths] the proof passed a netlist with $$flop/$$1 on the net of $$2"; exit 1; \
	  fi; \
	  grep '^FAIL' $$bad.rpt | cut -c1-200 | sed 's|^|[lockup paths] |'; \
	  echo "[lockup paths] failed on $$flop/$$1 on the net of $$2, as it must"; rm -f $$bad; \
	done

# CI AND SIGN-OFF
.PHONY: eco1-check eco1-check-function eco1-check-frozen eco1-check-equiv eco1-signoff
eco1-check: eco1-check-function eco1-check-route eco1-check-lockups eco1-check-frozen eco1-check-equiv

eco1-check-function: $(ECO1_SRC)/patched
	signoff run $(ECO1_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci_eco1_function

eco1-check-frozen: $(ECO1)/levee_rnk_eco1_except.toml $(ECO1)/synth.v
	signoff run $(ECO1_SIGNOFF_CONFIG) --only frozen,rebuilt -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci_eco1_frozen

eco1-check-equiv: $(ECO1)/final.odb
	$(MAKE) --no-print-directory equiv NETLIST=$(ECO1)/final.v RTL_FILES="$(ECO1_RTL_FILES)" EQUIV_STAGES=$(ECO1)/stages \
	  EQUIV_DIR=$(ECO1)/equiv DESIGN_JSON=$(ECO1_DESIGN)

# The ECO's own scripts on its layout and netlist, then its whole sign-off.
eco1-signoff:
	$(MAKE) --no-print-directory eco1-gds $(ECO1)/levee_rnk_eco1_except.toml
	$(MAKE) --no-print-directory eco1-checks eco1-check-route eco1-check-scan-fail eco1-check-lockups eco1-four-state eco1-tests
	signoff run $(ECO1_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/eco1

# PICTURE
ECO1_PICTURE := runs/levee_rnk_eco1_route.png
.PHONY: eco1-picture
eco1-picture: $(ECO1_PICTURE)
$(ECO1_PICTURE): $(ECO1)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=$@ PICTURE_DEF=$(ECO1)/final.def PICTURE_WIDTH=700 openroad -no_init -exit flow/picture.tcl > $(ECO1)/logs/picture.log 2>&1 < /dev/null
	@test -s $@
