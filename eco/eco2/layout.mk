# ECO 2: MEMORY TEST WRITE-ENABLE ESCAPE, METAL ONLY
# The release 1.2 layout, made from the base (1.1 with spare cells,
# eco/spares/spares.mk) by the ECO 2 stages. It is no longer part of the
# build: release 1.5 implements the 1.41 GHz part again from synthesis. These
# rules stood in eco/eco2/eco2.mk up to commit ff04375, and they run there,
# with the 1.1 and base make files and the release digests, which its
# Makefile includes.
ECO2_SIGNOFF_CONFIG := signoff/levee_rnk_eco2.toml

# SYNTHESIS
# The patched RTL is synthesized with the 1.0 script as the reference of the
# equivalence check. No cell of it goes into the layout.
$(ECO2)/synth.inputs: $(ECO2_SRC)/patched tools/synth.tcl flow/settings.tcl $(SDC_FILES) FORCE
	@{ sha256sum tools/synth.tcl flow/settings.tcl $(SDC_FILES) $(ECO2_RTL_FILES); echo '$(SYNTH_RUN)'; echo '$(TOOL_VERSIONS)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

eco2-synth: $(ECO2)/synth.v
$(ECO2)/synth.v: $(ECO2)/synth.inputs
	@mkdir -p $(ECO2)/logs
	@echo "[eco2 synth] $(SYNTH_RUN)"
	@STAGE_DIR=$(ECO2) RTL_FILES="$(ECO2_RTL_FILES)" $(SYNTH_RUN) > $(ECO2)/logs/synth.log 2>&1 \
	  || { tail -20 $(ECO2)/logs/synth.log; echo "[eco2 synth] failed, see $(ECO2)/logs/synth.log"; exit 1; }

-include eco/eco2/tests.mk

# PATCH POINTS
# The base is the 1.1 layout with spare cells (eco/spares/spares.mk).
SPARES ?= build/spares
$(ECO2)/eco2_points.tcl: $(SPARES)/final.odb $(ECO2)/synth.v flow/eco2_points.py flow/eco1_cones.py
	@mkdir -p $(ECO2)/reports $(ECO2)/logs
	@echo "[eco2 points] flow/eco2_points.py"
	@python3 flow/eco2_points.py --base $(SPARES)/final.v --patched $(ECO2)/synth.v --tcl $@ \
	  --report $(ECO2)/reports/eco2_points.rpt $(addprefix --lib ,$(ECO1_CELL_LIBS)) > $(ECO2)/logs/eco2_points.log 2>&1 \
	  || { cat $(ECO2)/logs/eco2_points.log; rm -f $@; exit 1; }

# ECO STAGES
ECO2_RUN = STAGE_DIR=$(ECO2) ECO_START_DB=$(SPARES)/final.odb ECO_POINTS=$(ECO2)/eco2_points.tcl $(PNR_RUN)

$(ECO2)/%.inputs: FORCE
	@mkdir -p $(ECO2)/logs
	@{ sha256sum $(filter-out FORCE,$^) || echo missing; echo '$(ECO2_RUN)'; echo '$(TOOL_VERSIONS)'; } > $@.new
	@if grep -qx missing $@.new; then rm -f $@.new; echo "$*: an input is missing"; exit 1; fi
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

define eco2_stage
	@echo "[eco2 $(1)] flow/eco2_$(1).tcl"
	@start=$$(date +%s); \
	if $(ECO2_RUN) flow/eco2_$(1).tcl > $(ECO2)/logs/eco2_$(1).log 2>&1; then \
	  echo "eco2_$(1) $$(( $$(date +%s) - start )) s" > $(ECO2)/logs/eco2_$(1).time; \
	else \
	  tail -20 $(ECO2)/logs/eco2_$(1).log; echo "[eco2 $(1)] failed, see $(ECO2)/logs/eco2_$(1).log"; exit 1; \
	fi
endef

.PHONY: eco2-patch eco2-route eco2-check-stage eco2-final eco2-gds eco2-flow
eco2-patch: $(ECO2)/eco2_patch.odb
$(ECO2)/eco2_patch.inputs: flow/eco2_patch.tcl flow/settings.tcl $(ECO2)/eco2_points.tcl $(SPARES)/final.odb
$(ECO2)/eco2_patch.odb: $(ECO2)/eco2_patch.inputs
	$(call eco2_stage,patch)

# Every register whose next state reads a changed net is compared with the
# patched synthesis over its whole support before the nets are routed. The
# comparison must fail on the unpatched base.
.PHONY: eco2-verify eco2-verify-fail
eco2-verify: $(ECO2)/reports/eco2_verify.rpt
$(ECO2)/reports/eco2_verify.rpt: $(ECO2)/eco2_patch.odb $(ECO2)/synth.v flow/eco2_points.py
	@echo "[eco2 verify] flow/eco2_points.py --verify"
	@python3 flow/eco2_points.py --base $(SPARES)/final.v --patched $(ECO2)/synth.v --verify $(ECO2)/eco2_patch.v \
	  --nets $(ECO2)/eco2_nets.txt --report $@.new $(addprefix --lib ,$(ECO1_CELL_LIBS)) \
	  || { grep FAIL $@.new | head; rm -f $@.new; exit 1; }
	@mv $@.new $@

eco2-verify-fail: $(ECO2)/reports/eco2_verify.rpt
	@if python3 flow/eco2_points.py --base $(SPARES)/final.v --patched $(ECO2)/synth.v --verify $(SPARES)/final.v \
	  --nets $(ECO2)/eco2_nets.txt --report $(ECO2)/reports/eco2_verify_base.rpt $(addprefix --lib ,$(ECO1_CELL_LIBS)); then \
	  echo "[eco2 verify] the comparison passed the unpatched base"; exit 1; fi
	@grep -c '^FAIL' $(ECO2)/reports/eco2_verify_base.rpt | sed 's/^/[eco2 verify] registers that differ on the unpatched base: /'

eco2-route: $(ECO2)/eco2_route.odb
$(ECO2)/eco2_route.inputs: flow/eco2_route.tcl flow/settings.tcl $(ECO2)/eco2_patch.odb $(ECO2)/reports/eco2_verify.rpt
$(ECO2)/eco2_route.odb: $(ECO2)/eco2_route.inputs
	$(call eco2_stage,route)

eco2-check-stage: $(ECO2)/reports/eco2_check.rpt
$(ECO2)/eco2_check.inputs: flow/eco2_check.tcl flow/settings.tcl $(ECO2)/eco2_route.odb
$(ECO2)/reports/eco2_check.rpt: $(ECO2)/eco2_check.inputs
	$(call eco2_stage,check)

eco2-final: $(ECO2)/final.odb
$(ECO2)/final.inputs: flow/eco2_final.tcl flow/settings.tcl $(ECO2)/eco2_route.odb $(ECO2)/reports/eco2_check.rpt
$(ECO2)/final.odb: $(ECO2)/final.inputs
	$(call eco2_stage,final)

$(ECO2)/final.gds: $(ECO2)/final.odb flow/gds.py
	@echo "[eco2 gds] klayout flow/gds.py"
	@start=$$(date +%s); \
	if klayout -zz -r flow/gds.py -rd def_file=$(ECO2)/final.def -rd gds_file=$@ \
	  -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt -rd lef_files="$(GDS_LEFS)" -rd cell_gds="$(GDS_CELLS)" \
	  -rd allow_empty='fake(ram|regfile)_.*' -rd top=levee_rnk > $(ECO2)/logs/gds.log 2>&1; then \
	  echo "gds $$(( $$(date +%s) - start )) s" > $(ECO2)/logs/gds.time; \
	else tail -20 $(ECO2)/logs/gds.log; rm -f $@; exit 1; fi

eco2-gds: $(ECO2)/final.gds
eco2-flow: $(ECO2)/final.gds

# CHAIN LIST
# ECO 2 changes no chain, so the base's list stands.
$(ECO2)/scan_chains.txt: $(ECO2)/final.odb $(SPARES)/scan_chains.txt
	cp $(SPARES)/scan_chains.txt $@

# OWN CHECKS OF THE ECO 2 LAYOUT
# The scripts of 1.0 and 1.1 on the patched layout.
ECO2_CHECK = STAGE_DIR=$(ECO2) $(CHECK)
.PHONY: eco2-checks eco2-check-route eco2-check-lockups eco2-check-frozen eco2-check-equiv
eco2-checks: $(ECO2)/final.odb $(ECO2)/scan_chains.txt
	CHECK_DEF=$(ECO2)/final.def $(ECO2_CHECK) scripts/check_cells.tcl 2>&1 | tee $(ECO2)/reports/check_cells.rpt | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}
	CHECK_DEF=$(ECO2)/final.def CHECK_CHAINS=$(ECO2)/scan_chains.txt \
	  $(ECO2_CHECK) scripts/check_scan.tcl 2>&1 | tee $(ECO2)/reports/check_scan.rpt | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}
	CHECK_DEF=$(ECO2)/final.def $(ECO2_CHECK) scripts/check_scan_wire.tcl 2>&1 | tee $(ECO2)/reports/check_scan_wire.rpt | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}
	CHECK_DEF=$(ECO2)/final.def CHECK_SPEF=$(ECO2)/final.spef \
	  $(ECO2_CHECK) scripts/check_clocks.tcl 2>&1 | tee $(ECO2)/reports/check_clocks.rpt | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}
	CHECK_DEF=$(ECO2)/final.def CHECK_POWER_CONFIG=$(ECO2_SIGNOFF_CONFIG) \
	  $(ECO2_CHECK) scripts/check_bumps.tcl 2>&1 | tee $(ECO2)/reports/check_bumps.rpt | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}

# The route check reads the report of the incremental route.
eco2-check-route: $(ECO2)/final.odb
	CHECK_DEF=$(ECO2)/final.def CHECK_SPEF=$(ECO2)/final.spef CHECK_DRC_REPORT=$(ECO2)/reports/eco2_route_drc.rpt \
	  CHECK_PENDING=signoff/pending CHECK_CONFIG=$(ECO2_SIGNOFF_CONFIG) \
	  $(ECO2_CHECK) scripts/check_route.tcl 2>&1 | tee $(ECO2)/reports/check_route.rpt | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}

# The lockup hold false path, proved on the patched netlist as on 1.0 and 1.1.
eco2-check-lockups: $(ECO2)/final.odb
	@$(LOCKUP_CHECK) --netlist $(ECO2)/final.v --report $(ECO2)/reports/check_lockup_paths.rpt > /dev/null; status=$$?; \
	grep -v '^PASS scan' $(ECO2)/reports/check_lockup_paths.rpt | grep -v '^#' | cut -c1-160 | sed "s|^|[lockup paths] |"; \
	[ $$status -eq 0 ] || { echo "[lockup paths] not proved on $(ECO2)/final.v"; exit 1; }

eco2-check-frozen: $(ECO2)/final.gds $(ECO2)/synth.v
	signoff run $(ECO2_SIGNOFF_CONFIG) --only frozen -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci_eco2_frozen

eco2-check-equiv: $(ECO2)/final.odb
	$(MAKE) --no-print-directory equiv NETLIST=$(ECO2)/final.v RTL_FILES="$(ECO2_RTL_FILES)" EQUIV_STAGES=$(ECO2)/stages \
	  EQUIV_DIR=$(ECO2)/equiv DESIGN_JSON=$(ECO2_DESIGN)

# MASKS
# The layers whose shapes differ between the base and the patched layout.
.PHONY: eco2-masks
eco2-masks: $(ECO2)/reports/eco2_masks.rpt
$(ECO2)/reports/eco2_masks.rpt: $(ECO2)/final.odb $(SPARES)/final.odb scripts/changed_layers.py
	python3 scripts/changed_layers.py --base $(SPARES)/final.def --changed $(ECO2)/final.def -o $@
	@cat $@

# SPARE LIST
# Written again after the metal change, so that used spares are marked.
.PHONY: eco2-spare-list
eco2-spare-list: $(ECO2)/spare_list.txt
$(ECO2)/spare_list.txt: $(ECO2)/final.odb scripts/spare_list.py
	python3 scripts/spare_list.py --def $(ECO2)/final.def $(addprefix --lef ,$(SPARES_LEFS)) -o $@

# PICTURE
ECO2_PICTURE := runs/levee_rnk_eco2_route.png
.PHONY: eco2-picture
eco2-picture: $(ECO2_PICTURE)
$(ECO2_PICTURE): $(ECO2)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=$@ PICTURE_DEF=$(ECO2)/final.def PICTURE_WIDTH=700 openroad -no_init -exit flow/picture.tcl > $(ECO2)/logs/picture.log 2>&1 < /dev/null
	@test -s $@
-include eco/eco2/netlist.mk

# CI AND SIGN-OFF
.PHONY: eco2-check-early eco2-signoff
eco2-check-early: $(ECO2)/final.odb
	signoff run $(ECO2_SIGNOFF_CONFIG) --early $(ECO2)/final.def -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci_eco2_early

# The own scripts on the 1.2 layout and netlist, then its whole sign-off.
eco2-signoff:
	$(MAKE) --no-print-directory eco2-gds
	$(MAKE) --no-print-directory eco2-verify-fail eco2-checks eco2-check-route eco2-check-lockups eco2-check-equiv \
	  eco2-masks eco2-spare-list eco2-four-state eco2-netlist-tests
	signoff run $(ECO2_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/eco2
