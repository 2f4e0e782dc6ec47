# OWN CHECKS OF THE 1.5 GHZ GRADE
# The scripts of 1.2 on the part's layout and netlist. Each runs with
# LEVEE_GRADE set to the part's setting, so that the settings read its cell
# set (SLVT included at 1.5 GHz) and hold the floorplan to its own start
# utilization.
GRADE_CHECK = STAGE_DIR=$(GRADE) STAGE_SDC=$(GRADE_FUNC_SDC) LEVEE_GRADE=$(GRADE_SETTING) $(CHECK)
GRADE_CELL_LIBS := $(foreach vt,RVT LVT SLVT, \
  $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
GRADE_EQUIV_LIBS := $(GRADE_CELL_LIBS) $(PLATFORM)/lib/NLDM/fakeram_256x128.lib $(PLATFORM)/lib/NLDM/fakeregfile_128x64.lib
# The stages whose databases the cell check reads, in flow order.
GRADE_CELL_STAGES := front/place scan_order spares_tie cts test_hold global_route route eco eco_func final

.PHONY: grade-check-floorplan grade-checks grade-check-cells-stages grade-check-route grade-check-scan-fail \
  grade-check-lockups grade-spare-list grade-check-frozen grade-check-equiv grade-check-early grade-check-function

ifndef LEVEE_GRADE

# FLOORPLAN
# The placed database with its spares against the floorplan, the grade's own
# start utilization and the scan targets.
grade-check-floorplan: $(GRADE)/place.odb
	CHECK_DEF=$(GRADE)/place.def CHECK_FLOORPLAN_REPORT=$(GRADE_FRONT)/floorplan.rpt CHECK_CHAINS=$(GRADE)/scan_chains.txt \
	  $(GRADE_CHECK) scripts/check_floorplan.tcl 2>&1 | tee $(GRADE)/reports/check_floorplan.rpt | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}
	CHECK_DEF=$(GRADE)/place.def CHECK_CHAINS=$(GRADE)/scan_chains.txt \
	  $(GRADE_CHECK) scripts/check_scan.tcl 2>&1 | tee $(GRADE)/reports/check_scan_place.rpt | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}

# FINAL LAYOUT
grade-checks: $(GRADE)/final.odb
	CHECK_DEF=$(GRADE)/final.def $(GRADE_CHECK) scripts/check_cells.tcl 2>&1 | tee $(GRADE)/reports/check_cells.rpt | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}
	CHECK_DEF=$(GRADE)/final.def CHECK_CHAINS=$(GRADE)/scan_chains.txt \
	  $(GRADE_CHECK) scripts/check_scan.tcl 2>&1 | tee $(GRADE)/reports/check_scan.rpt | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}
	CHECK_DEF=$(GRADE)/final.def $(GRADE_CHECK) scripts/check_scan_wire.tcl 2>&1 | tee $(GRADE)/reports/check_scan_wire.rpt | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}
	CHECK_DEF=$(GRADE)/final.def CHECK_SPEF=$(GRADE)/final.spef \
	  $(GRADE_CHECK) scripts/check_clocks.tcl 2>&1 | tee $(GRADE)/reports/check_clocks.rpt | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}
	CHECK_DEF=$(GRADE)/final.def CHECK_POWER_CONFIG=$(GRADE_SIGNOFF_CONFIG) \
	  $(GRADE_CHECK) scripts/check_bumps.tcl 2>&1 | tee $(GRADE)/reports/check_bumps.rpt | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}
	$(MAKE) --no-print-directory grade-check-cells-stages

# The SLVT share under its limit at every stage from placement on, and its
# growth stage by stage in one table.
grade-check-cells-stages: $(GRADE)/final.odb
	@table=$(GRADE)/reports/check_cells_stages.rpt; rm -f $$table; failed=""; \
	for stage in $(GRADE_CELL_STAGES); do \
	  case $$stage in front/*) def=$(GRADE_FRONT)/$${stage#front/}.def ;; scan_order|spares_tie) def=$(GRADE_FRONT)/$$stage.def ;; \
	    *) def=$(GRADE)/$$stage.def ;; esac; \
	  status=0; CHECK_DEF=$$def $(GRADE_CHECK) scripts/check_cells.tcl > $(GRADE)/reports/check_cells_$${stage#front/}.rpt 2>&1 || status=$$?; \
	  report=$(GRADE)/reports/check_cells_$${stage#front/}.rpt; \
	  line="$$(sed -n 's/^logic cells //p' $$report) logic cells, $$(grep '^SLVT share' $$report)$$(grep '^FAIL' $$report | tr '\n' ' ')"; \
	  grep -q '^SLVT share' $$report || { line="no SLVT line in $$report"; status=1; }; \
	  [ $$status -eq 0 ] || failed="$$failed $$stage"; \
	  echo "$$stage: exit $$status, $$line" | tee -a $$table | sed 's/^/[grade cells by stage] /'; \
	done; \
	if [ -n "$$failed" ]; then echo "[grade cells by stage] failed:$$failed"; exit 1; fi

# The route check reads the final route's violation report, and the grade's
# configuration for its modes and corners.
grade-check-route: $(GRADE)/final.odb
	CHECK_DEF=$(GRADE)/final.def CHECK_SPEF=$(GRADE)/final.spef CHECK_DRC_REPORT=$(GRADE)/reports/route_drc.rpt \
	  CHECK_PENDING=signoff/pending CHECK_CONFIG=$(GRADE_SIGNOFF_CONFIG) \
	  $(GRADE_CHECK) scripts/check_route.tcl 2>&1 | tee $(GRADE)/reports/check_route.rpt | grep -v '^\[INFO'; exit $${PIPESTATUS[0]}

# The scan check must fail on a copy of the grade's layout in which a spare
# flop's scan input is moved onto a chain net.
grade-check-scan-fail: $(GRADE)/final.odb
	@python3 scripts/spare_list.py --def $(GRADE)/final.def $(addprefix --lef ,$(GRADE_LEFS)) \
	  --fault-si $(GRADE)/reports/spare_si_on_chain.def -o $(GRADE)/reports/spare_list_fault.txt
	@status=0; CHECK_DEF=$(GRADE)/reports/spare_si_on_chain.def CHECK_CHAINS=$(GRADE)/scan_chains.txt \
	  $(GRADE_CHECK) scripts/check_scan.tcl > $(GRADE)/reports/check_scan_fail.rpt 2>&1 || status=$$?; \
	grep -E '^FAIL|spare' $(GRADE)/reports/check_scan_fail.rpt; \
	if [ $$status -ne 0 ] && grep -q 'not tied low' $(GRADE)/reports/check_scan_fail.rpt; then \
	  echo "[grade-check-scan-fail] the scan check failed on a spare flop's SI on a chain net, as it must"; \
	else echo "[grade-check-scan-fail] the scan check passed a spare flop whose SI is on a chain net"; exit 1; fi

# The lockup hold false path, proved on the grade's netlist as on 1.0 to 1.2.
grade-check-lockups: $(GRADE)/final.odb
	@python3 scripts/check_lockup_paths.py $(addprefix --lib ,$(GRADE_CELL_LIBS)) --netlist $(GRADE)/final.v \
	  --report $(GRADE)/reports/check_lockup_paths.rpt > /dev/null; status=$$?; \
	grep -v '^PASS scan' $(GRADE)/reports/check_lockup_paths.rpt | grep -v '^#' | cut -c1-160 | sed "s|^|[lockup paths] |"; \
	[ $$status -eq 0 ] || { echo "[lockup paths] not proved on $(GRADE)/final.v"; exit 1; }

# SPARE LIST
grade-spare-list: $(GRADE)/spare_list.txt
$(GRADE)/spare_list.txt: $(GRADE)/final.odb scripts/spare_list.py
	python3 scripts/spare_list.py --def $(GRADE)/final.def $(addprefix --lef ,$(GRADE_LEFS)) -o $@

# SIGN-OFF PARTS
# The frozen check against the 1.2 final layout, and equivalence of the final
# netlist with the 1.2 patched RTL through the grade's own synthesis stages.
grade-check-frozen: $(GRADE)/final.gds
	signoff run $(GRADE_SIGNOFF_CONFIG) --only frozen -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci_$(GRADE_SIGNOFF_OUT)_frozen

grade-check-equiv: $(GRADE)/final.odb
	$(MAKE) --no-print-directory equiv NETLIST=$(GRADE)/final.v RTL_FILES="$(ECO2_RTL_FILES)" EQUIV_STAGES=$(GRADE_FRONT)/stages \
	  EQUIV_DIR=$(GRADE)/equiv DESIGN_JSON=$(GRADE_DESIGN) EQUIV_LIBS="$(GRADE_EQUIV_LIBS)"

grade-check-early: $(GRADE)/place.odb
	signoff run $(GRADE_SIGNOFF_CONFIG) --early $(GRADE)/place.def -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci_$(GRADE_SIGNOFF_OUT)_early

grade-check-function: eco2-src
	signoff run $(GRADE_SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci_$(GRADE_SIGNOFF_OUT)_function

# PATHS BY CLASS
# Every endpoint within GRADE_PATHS_LIMIT ps of zero on the routed grade, by
# class, in func and mbist at SS (setup) and FF (hold), on its extracted wires
# and propagated clocks. The tables go into $(GRADE)/reports/paths_*.txt.
GRADE_PATHS_LIMIT ?= 20
GRADE_PATHS_RUNS := func:SS:max func:FF:min mbist:SS:max mbist:FF:min
.PHONY: grade-paths
grade-paths: $(GRADE)/final.odb
	@for run in $(GRADE_PATHS_RUNS); do \
	  IFS=: read mode corner side <<< "$$run"; \
	  sdc=$$( [ $$mode = func ] && echo $(GRADE_FUNC_SDC) || echo $(GRADE_MBIST_SDC) ); \
	  out=$(GRADE)/reports/paths_$${mode}_$${corner}_$${side}; \
	  PATHS_DEF=$(GRADE)/final.def PATHS_SPEF=$(GRADE)/final.spef PATHS_SDC=$$sdc PATHS_CORNER=$$corner PATHS_SIDE=$$side \
	    PATHS_LIMIT=$(GRADE_PATHS_LIMIT) PATHS_OUT=$$out.txt $(GRADE_CHECK) scripts/report_paths.tcl > $$out.log 2>&1 \
	    || { tail -5 $$out.log; echo "[grade paths] $$run failed, see $$out.log"; exit 1; }; \
	  echo "[grade paths] $$mode $$corner $$side: $$(sed -n 's/^# \([0-9]* endpoints under.*\)/\1/p' $$out.txt), $$(grep -E '^# (port|macro|crossing|register|scan)\s' $$out.txt | sed 's/^# //; s/\t/ /' | tr '\n' ' ')"; \
	done

# SCAN ENABLE
# The paths from scan_en to the scan enables and clock-gate test enables,
# setup at SS and hold at FF, on the extracted wires and propagated clocks,
# with scan_en free (scan_enable.sdc), as the shift and capture transitions.
# The grade's shift and capture modes hold it by case analysis, so for the
# grade this report is the only timing of the pin. The worst endpoint of each
# run goes into scan_en.txt.
GRADE_SCAN_ENABLE_SDC := constraints/scan_enable.sdc
GRADE_SCAN_EN_RUNS := scan_enable:SS:max scan_enable:FF:min
.PHONY: grade-scan-en
grade-scan-en: $(GRADE)/final.odb
	@table=$(GRADE)/reports/scan_en.txt; \
	echo "# Paths from scan_en: mode, corner, check, worst slack (ps), endpoint" > $$table; \
	for run in $(GRADE_SCAN_EN_RUNS); do \
	  IFS=: read mode corner side <<< "$$run"; out=$(GRADE)/reports/scan_en_$${mode}_$${corner}_$${side}; \
	  PATHS_LOADS_OF=scan_en PATHS_COUNT=5 PATHS_DEF=$(GRADE)/final.def PATHS_SPEF=$(GRADE)/final.spef \
	    PATHS_SDC=$(GRADE_SCAN_ENABLE_SDC) PATHS_CORNER=$$corner PATHS_SIDE=$$side PATHS_OUT=$$out.txt \
	    $(GRADE_CHECK) scripts/report_paths.tcl > $$out.log 2>&1 \
	    || { tail -5 $$out.log; echo "[scan_en paths] $$run failed, see $$out.log"; exit 1; }; \
	  worst=$$(grep -v '^#' $$out.txt | head -1); \
	  [ -n "$$worst" ] || { echo "[scan_en paths] $$run: no path in $$out.txt"; exit 1; }; \
	  echo "$$mode	$$corner	$$side	$$(cut -f1,4 <<< "$$worst")" >> $$table; \
	done; \
	sed 's/^/[scan_en paths] /' $$table

# PORT CLASS BUDGET
# The paths from mdl_valid at SS (setup) and FF (hold), stage by stage: on
# placement with ideal clocks, after the clock tree and after global route on
# estimated wires with the tree's clocks, and on the final extraction.
GRADE_PORT_FROM ?= mdl_valid
GRADE_PORT_STAGES := front/place:estimate:ideal front/spares_tie:estimate:ideal cts:estimate:propagated \
  global_route:estimate:propagated final:spef:propagated
.PHONY: grade-port-budget
grade-port-budget: $(GRADE)/final.odb
	@table=$(GRADE)/reports/port_budget.txt; \
	echo "# Paths from $(GRADE_PORT_FROM) in func, by stage: worst setup slack at SS and worst hold slack at FF (ps)" > $$table; \
	echo "# stage	wires	clocks	SS setup	FF hold	endpoints" >> $$table; \
	for run in $(GRADE_PORT_STAGES); do \
	  IFS=: read stage wires clocks <<< "$$run"; \
	  case $$stage in front/*) def=$(GRADE_FRONT)/$${stage#front/}.def ;; *) def=$(GRADE)/$$stage.def ;; esac; \
	  spef=$$( [ $$wires = spef ] && echo $(GRADE)/$$stage.spef || echo estimate ); \
	  row="$$stage	$$wires	$$clocks"; \
	  for check in SS:max FF:min; do \
	    IFS=: read corner side <<< "$$check"; out=$(GRADE)/reports/port_$${stage#front/}_$${corner}_$$side; \
	    PATHS_DEF=$$def PATHS_SPEF=$$spef PATHS_CLOCKS=$$clocks PATHS_SDC=$(GRADE_FUNC_SDC) PATHS_CORNER=$$corner PATHS_SIDE=$$side \
	      PATHS_FROM=$(GRADE_PORT_FROM) PATHS_OUT=$$out.txt $(GRADE_CHECK) scripts/report_paths.tcl > $$out.log 2>&1 \
	      || { tail -5 $$out.log; echo "[grade port budget] $$stage $$corner failed, see $$out.log"; exit 1; }; \
	    worst=$$(grep -v '^#' $$out.txt | head -1 | cut -f1); \
	    [ -n "$$worst" ] || { echo "[grade port budget] $$stage $$corner: no path in $$out.txt"; exit 1; }; \
	    row="$$row	$$worst"; \
	  done; \
	  endpoints=$$(sed -n 's/^# \([0-9]*\) endpoints read.*/\1/p' $$out.txt); \
	  echo "$$row	$$endpoints" >> $$table; \
	done; \
	sed 's/^/[grade port budget] /' $$table

# SIGN-OFF OF THE GRADE
# Every own script on the grade's layout and netlist, then its whole sign-off.
# GRADE_SIGNOFF_ARGS=--record renews runs/signoff.csv.
GRADE_SIGNOFF_ARGS ?=
.PHONY: grade-signoff
grade-signoff:
	$(MAKE) --no-print-directory grade-gds
	$(MAKE) --no-print-directory grade-check-floorplan grade-checks grade-check-route grade-scan-en grade-check-scan-fail grade-check-lockups \
	  grade-check-equiv grade-spare-list grade-netlist-tests
	signoff run $(GRADE_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(GRADE_SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/$(GRADE_SIGNOFF_OUT)

endif
