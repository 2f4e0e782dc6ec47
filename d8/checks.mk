# OWN CHECKS OF THE DERIVATIVE
# The released scripts on the derivative's layout and netlist. Each runs with
# LEVEE_PART=d8, so that the settings read its macros and hold the floorplan
# to its own outline and macro count.
D8_SIGNOFF_CONFIG := signoff/levee_rnk_d8.toml
D8_CHECK = STAGE_DIR=$(D8) STAGE_SDC=$(D8_FUNC_SDC) LEVEE_PART=d8 $(CHECK)
D8_CELL_LIBS := $(foreach vt,RVT LVT, \
  $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
D8_EQUIV_LIBS := $(D8_CELL_LIBS) $(foreach macro,fakeram_256x64 fakeram_256x128 fakeregfile_128x64,$(PLATFORM)/lib/NLDM/$(macro).lib)
D8_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(D8_DESIGN)"))["files"]))')

.PHONY: d8-check-floorplan d8-checks d8-check-route d8-check-scan-fail d8-check-lockups d8-spare-list \
  d8-check-equiv d8-check-early d8-signoff d8-signoff-run

ifndef LEVEE_PART

# FLOORPLAN
# The placed database with its spares against the floorplan, the start
# utilization and the scan targets.
d8-check-floorplan: $(D8)/place.odb
	CHECK_DEF=$(D8)/place.def CHECK_FLOORPLAN_REPORT=$(D8_FRONT)/floorplan.rpt CHECK_CHAINS=$(D8)/scan_chains.txt \
	  $(D8_CHECK) scripts/check_floorplan.tcl 2>&1 | tee $(D8)/reports/check_floorplan.rpt | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}
	CHECK_DEF=$(D8)/place.def CHECK_CHAINS=$(D8)/scan_chains.txt \
	  $(D8_CHECK) scripts/check_scan.tcl 2>&1 | tee $(D8)/reports/check_scan_place.rpt | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}

# FINAL LAYOUT
d8-checks: $(D8)/final.odb
	CHECK_DEF=$(D8)/final.def $(D8_CHECK) scripts/check_cells.tcl 2>&1 | tee $(D8)/reports/check_cells.rpt | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}
	CHECK_DEF=$(D8)/final.def CHECK_CHAINS=$(D8)/scan_chains.txt \
	  $(D8_CHECK) scripts/check_scan.tcl 2>&1 | tee $(D8)/reports/check_scan.rpt | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}
	CHECK_DEF=$(D8)/final.def $(D8_CHECK) scripts/check_scan_wire.tcl 2>&1 | tee $(D8)/reports/check_scan_wire.rpt | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}
	CHECK_DEF=$(D8)/final.def CHECK_SPEF=$(D8)/final.spef \
	  $(D8_CHECK) scripts/check_clocks.tcl 2>&1 | tee $(D8)/reports/check_clocks.rpt | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}
	CHECK_DEF=$(D8)/final.def CHECK_POWER_CONFIG=$(D8_SIGNOFF_CONFIG) \
	  $(D8_CHECK) scripts/check_bumps.tcl 2>&1 | tee $(D8)/reports/check_bumps.rpt | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}

# The route check reads the final route's violation report, and the
# derivative's configuration for its modes and corners.
d8-check-route: $(D8)/final.odb
	CHECK_DEF=$(D8)/final.def CHECK_SPEF=$(D8)/final.spef CHECK_DRC_REPORT=$(D8)/reports/route_drc.rpt \
	  CHECK_PENDING=signoff/pending CHECK_CONFIG=$(D8_SIGNOFF_CONFIG) \
	  $(D8_CHECK) scripts/check_route.tcl 2>&1 | tee $(D8)/reports/check_route.rpt | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}

# The scan check must fail on a copy of the layout in which a spare flop's
# scan input is moved onto a chain net.
d8-check-scan-fail: $(D8)/final.odb
	@python3 scripts/spare_list.py --def $(D8)/final.def $(addprefix --lef ,$(D8_LEFS)) \
	  --fault-si $(D8)/reports/spare_si_on_chain.def -o $(D8)/reports/spare_list_fault.txt
	@status=0; CHECK_DEF=$(D8)/reports/spare_si_on_chain.def CHECK_CHAINS=$(D8)/scan_chains.txt \
	  $(D8_CHECK) scripts/check_scan.tcl > $(D8)/reports/check_scan_fail.rpt 2>&1 || status=$$?; \
	grep -E '^FAIL|spare' $(D8)/reports/check_scan_fail.rpt; \
	if [ $$status -ne 0 ] && grep -q 'not tied low' $(D8)/reports/check_scan_fail.rpt; then \
	  echo "[d8-check-scan-fail] the scan check failed on a spare flop's SI on a chain net, as it must"; \
	else echo "[d8-check-scan-fail] the scan check passed a spare flop whose SI is on a chain net"; exit 1; fi

# The lockup hold false path, proved on the derivative's netlist.
d8-check-lockups: $(D8)/final.odb
	@python3 scripts/check_lockup_paths.py $(addprefix --lib ,$(D8_CELL_LIBS)) --netlist $(D8)/final.v \
	  --report $(D8)/reports/check_lockup_paths.rpt > /dev/null; status=$$?; \
	grep -v '^PASS scan' $(D8)/reports/check_lockup_paths.rpt | grep -v '^#' | cut -c1-160 | sed "s|^|[lockup paths] |"; \
	[ $$status -eq 0 ] || { echo "[lockup paths] not proved on $(D8)/final.v"; exit 1; }

# SPARE LIST
d8-spare-list: $(D8)/spare_list.txt
$(D8)/spare_list.txt: $(D8)/final.odb scripts/spare_list.py
	python3 scripts/spare_list.py --def $(D8)/final.def $(addprefix --lef ,$(D8_LEFS)) -o $@

# SIGN-OFF PARTS
# Equivalence of the final netlist with the derivative's patched RTL through
# its own synthesis stages, and the early run on the placed database.
d8-check-equiv: $(D8)/final.odb
	$(MAKE) --no-print-directory equiv NETLIST=$(D8)/final.v RTL_FILES="$(D8_RTL_FILES)" EQUIV_STAGES=$(D8_FRONT)/stages \
	  EQUIV_DIR=$(D8)/equiv DESIGN_JSON=$(D8_DESIGN) EQUIV_LIBS="$(D8_EQUIV_LIBS)"

d8-check-early: $(D8)/place.odb
	signoff run $(D8_SIGNOFF_CONFIG) --early $(D8)/place.def -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci_d8_early

# SCAN ENABLE
# As for the 24-macro parts (grade-scan-en), with the derivative's shift mode
# file, which leaves scan_en free.
D8_SCAN_EN_RUNS := scan_enable:SS:max scan_enable:FF:min
.PHONY: d8-scan-en
d8-scan-en: $(D8)/final.odb
	@table=$(D8)/reports/scan_en.txt; \
	echo "# Paths from scan_en: mode, corner, check, worst slack (ps), endpoint" > $$table; \
	for run in $(D8_SCAN_EN_RUNS); do \
	  IFS=: read mode corner side <<< "$$run"; out=$(D8)/reports/scan_en_$${mode}_$${corner}_$${side}; \
	  PATHS_LOADS_OF=scan_en PATHS_COUNT=5 PATHS_DEF=$(D8)/final.def PATHS_SPEF=$(D8)/final.spef \
	    PATHS_SDC=constraints/shift_d8.sdc PATHS_CORNER=$$corner PATHS_SIDE=$$side PATHS_OUT=$$out.txt \
	    $(D8_CHECK) scripts/report_paths.tcl > $$out.log 2>&1 \
	    || { tail -5 $$out.log; echo "[d8 scan_en paths] $$run failed, see $$out.log"; exit 1; }; \
	  worst=$$(grep -v '^#' $$out.txt | head -1); \
	  [ -n "$$worst" ] || { echo "[d8 scan_en paths] $$run: no path in $$out.txt"; exit 1; }; \
	  echo "$$mode	$$corner	$$side	$$(cut -f1,4 <<< "$$worst")" >> $$table; \
	done; \
	sed 's/^/[d8 scan_en paths] /' $$table

# SIGN-OFF OF THE DERIVATIVE
# Every own script on the derivative's layout and netlist, then its whole
# sign-off. Each script runs even after another has failed, and the target
# fails at the end if one did. D8_SIGNOFF_ARGS=--record renews runs/signoff.csv.
D8_SIGNOFF_ARGS ?=
D8_OWN_SCRIPTS := d8-check-floorplan d8-checks d8-check-route d8-scan-en d8-check-scan-fail d8-check-lockups d8-check-equiv \
  d8-spare-list d8-netlist-tests d8-views
d8-signoff:
	$(MAKE) --no-print-directory d8-gds
	@summary=$(D8)/reports/own_scripts.txt; rm -f $$summary; failed=""; \
	for target in $(D8_OWN_SCRIPTS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$target; then result=pass; else result=FAIL; failed="$$failed $$target"; fi; \
	  echo "$$target: $$result, $$(( $$(date +%s) - start )) s" | tee -a $$summary | sed 's/^/[d8 own scripts] /'; \
	done; \
	status=0; signoff run $(D8_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(D8_SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/d8 || status=$$?; \
	if [ -n "$$failed" ]; then echo "[d8 own scripts] failed:$$failed"; exit 1; fi; \
	exit $$status
endif

# PATHS BY CLASS
# Every endpoint within D8_PATHS_LIMIT ps (setup) or D8_HOLD_LIMIT ps (hold) of zero on the routed derivative,
# by class, on its extracted wires and propagated clocks, one corner a
# session: setup at SS in func and mbist, hold at FF in every mode. A path
# that starts or ends at a lockup latch (scan_chain*_lockup*) is counted as a
# lockup path besides its class. The paths into the lockups' D pins are listed
# on their own (paths_lockup_to_*); the paths out of them end on a scan input
# and fall into the scan class. Timing paths through the latches' Q pins
# instead (-through) did not end within 40 minutes, because the timer then
# enumerates the transparent paths too. The tables go into $(D8)/reports/paths_*.txt.
# Shift and capture read the route check's copies of the sequential Liberty
# (PATHS_GATE_LIBERTY), as the route check and the sign-off time them. Hold
# lists the endpoints within D8_HOLD_LIMIT ps, since at FF most lie within 35.
D8_HOLD_LIMIT ?= 20
D8_PATHS_RUNS := func:SS:max mbist:SS:max func:FF:min shift:FF:min capture:FF:min mbist:FF:min
.PHONY: d8-paths
d8-paths: $(D8)/final.odb
	@test -d $(D8)/check_route/liberty || { echo "[d8 paths] no $(D8)/check_route/liberty: run make d8-check-route"; exit 1; }
	@for run in $(D8_PATHS_RUNS); do \
	  IFS=: read mode corner side <<< "$$run"; \
	  out=$(D8)/reports/paths_$${mode}_$${corner}_$${side}; \
	  limit=$$( [ $$side = max ] && echo $(D8_PATHS_LIMIT) || echo $(D8_HOLD_LIMIT) ); \
	  gate=$$( [ $$mode = shift ] || [ $$mode = capture ] && echo $(D8)/check_route/liberty ); \
	  PATHS_DEF=$(D8)/final.def PATHS_SPEF=$(D8)/final.spef PATHS_SDC=constraints/$${mode}_d8.sdc PATHS_CORNER=$$corner \
	    PATHS_GATE_LIBERTY=$$gate PATHS_SIDE=$$side PATHS_LIMIT=$$limit PATHS_OUT=$$out.txt $(D8_CHECK) scripts/report_paths.tcl > $$out.log 2>&1 \
	    || { tail -5 $$out.log; echo "[d8 paths] $$run failed, see $$out.log"; exit 1; }; \
	  lockups=$$(grep -v '^#' $$out.txt | awk -F'\t' '$$3 ~ /_lockup[0-9]/ || $$4 ~ /_lockup[0-9]/' | wc -l); \
	  echo "[d8 paths] $$mode $$corner $$side: $$(sed -n 's/^# \([0-9]* endpoints under.*\)/\1/p' $$out.txt), $$(grep -E '^# (port|macro|crossing|register|scan)\s' $$out.txt | sed 's/^# //; s/\t/ /' | tr '\n' ' ')lockup $$lockups"; \
	done
	@for run in shift:FF:min capture:FF:min; do \
	  IFS=: read mode corner side <<< "$$run"; \
	  out=$(D8)/reports/paths_lockup_to_$${mode}_$${corner}_$${side}; \
	  PATHS_TO="scan_chain*_lockup*/D" PATHS_DEF=$(D8)/final.def PATHS_SPEF=$(D8)/final.spef \
	    PATHS_SDC=constraints/$${mode}_d8.sdc PATHS_CORNER=$$corner PATHS_GATE_LIBERTY=$(D8)/check_route/liberty \
	    PATHS_SIDE=$$side PATHS_COUNT=5 PATHS_OUT=$$out.txt $(D8_CHECK) scripts/report_paths.tcl > $$out.log 2>&1 \
	    || { tail -5 $$out.log; echo "[d8 paths] lockups $$run failed, see $$out.log"; exit 1; }; \
	  echo "[d8 paths] $$mode $$corner $$side to the lockups' D: $$(sed -n 1p $$out.txt | sed 's/^# //'), worst $$(grep -v '^#' $$out.txt | head -1 | cut -f1-4 | tr '\t' ' ')"; \
	done
