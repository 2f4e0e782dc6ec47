# NETLIST TESTS OF 1.2
# The netlist tests of 1.1 (eco1-tests) on the 1.2 final netlist and chain
# list, with the 1.2 patched RTL, macro models, cell model and vector
# generator. Each test writes into a folder of its own, and every test runs
# even after another has failed, apart from those that read a failed one's
# results, which count as failed.
ECO2_NETLIST_BUILD ?= $(ECO2)
ECO2_NETLIST_DIR ?= $(ECO2)/tests_netlist
ECO2_NETLIST_TESTS := scan-shift scan-capture scan-capture-full four-state \
  eco2-netlist-vectors-r1 eco2-netlist-vectors-r14 mbist-grade views check-views
ECO2_NETLIST_IDCODE := 0x34C52001

# Memory-test grading: the whole list, with control faults that capture
# detects. 286 (bank_e0 wmask_in[63] at 0), 319 (bank_e0 wen_in at 1, on the
# net of the write clock gate) and the store we_in faults at 1 whose nets miss
# the compare enable must be detected. 17 and 77 (we_in of fs_e0 and fs_o1 at
# 1) must be missed: their nets also feed the store's compare enable, and a
# store compares only while mem_we is 0.
ECO2_NETLIST_GRADE_FAULTS ?= all
ECO2_NETLIST_CONTROL ?= 286,319,37,57,97,117,157,17:missed,77:missed
ECO2_NETLIST_GRADE_JOBS ?= 4

# RTL_FILES is passed on, because the parent make exports the 1.0 list.
ECO2_NETLIST_ARGS = BUILD=$(ECO2_NETLIST_BUILD) DESIGN_JSON=$(ECO2_DESIGN) RTL_FILES="$(ECO2_RTL_FILES)" \
  SCAN_MACRO_MODELS="$(ECO2_MACRO_MODELS)" CAPTURE_CELL_MODELS=$(ECO2_SRC)/tests/models/asap7_cells.sv \
  SIM_MODELS="$(ECO2_MODELS)" \
  VECTORS_NETLIST=$(ECO2_NETLIST_BUILD)/final.v VECTORS_RTL="$(ECO2_RTL_FILES)" \
  VECTORS_GENERATOR=$(ECO2_GENERATOR) VECTORS_MACRO_MODELS="$(ECO2_MACRO_MODELS)" \
  SCAN_DIR=$(ECO2_NETLIST_DIR)/scan_shift CAPTURE_DIR=$(ECO2_NETLIST_DIR)/scan_capture \
  SIM_DIR=$(ECO2_NETLIST_DIR)/four_state \
  MBIST_GRADE_DIR=$(ECO2_NETLIST_DIR)/mbist_grade MBIST_GRADE_CAPTURE=$(ECO2_NETLIST_DIR)/scan_capture \
  MBIST_GRADE_FAULTS=$(ECO2_NETLIST_GRADE_FAULTS) MBIST_GRADE_CONTROL=$(ECO2_NETLIST_CONTROL) \
  MBIST_GRADE_JOBS=$(ECO2_NETLIST_GRADE_JOBS) \
  VIEWS_DIR=$(ECO2_NETLIST_DIR)/views VIEWS_WORK=$(ECO2_NETLIST_DIR)/views_work \
  VIEWS_SIGNOFF_CONFIG=$(ECO2_SIGNOFF_CONFIG)

# VECTORS
# test-vectors-fail at one lowest ratio, in its own folder. The file must
# expect the 1.2 IDCODE in the DR scan after the TAP reset.
.PHONY: eco2-netlist-vectors-r1 eco2-netlist-vectors-r14
eco2-netlist-vectors-r1 eco2-netlist-vectors-r14: eco2-netlist-vectors-r%:
	@$(MAKE) --no-print-directory test-vectors-fail $(ECO2_NETLIST_ARGS) VECTORS_RATIO=$* \
	  VECTORS_DIR=$(ECO2_NETLIST_DIR)/vectors_r$*
	@file=$(ECO2_NETLIST_DIR)/vectors_r$*/levee_rnk_tap.vec; \
	if grep -q '^# IDCODE $(ECO2_NETLIST_IDCODE) as the reset instruction' $$file; then \
	  echo "[eco2-netlist-tests] ratio $*: $$file expects IDCODE $(ECO2_NETLIST_IDCODE)"; \
	else echo "[eco2-netlist-tests] ratio $*: $$file does not expect IDCODE $(ECO2_NETLIST_IDCODE)"; exit 1; fi

# ALL
.PHONY: eco2-netlist-tests
eco2-netlist-tests: $(ECO2_SRC)/patched
	@mkdir -p $(ECO2_NETLIST_DIR)
	@echo "[eco2-netlist-tests] $(ECO2_NETLIST_BUILD) against $(ECO2_DESIGN), results in $(ECO2_NETLIST_DIR)"
	@summary=$(ECO2_NETLIST_DIR)/tests.txt; rm -f $$summary; failed=""; \
	sha256sum $(ECO2_NETLIST_BUILD)/final.v $(ECO2_NETLIST_BUILD)/scan_chains.txt > $(ECO2_NETLIST_DIR)/inputs.sha256; \
	for target in $(ECO2_NETLIST_TESTS); do \
	  case $$target in scan-capture-full|mbist-grade) needs=scan-capture ;; check-views) needs=views ;; *) needs= ;; esac; \
	  start=$$(date +%s); \
	  if [ -n "$$needs" ] && [[ " $$failed " == *" $$needs "* ]]; then \
	    result="FAIL, not run because $$needs failed"; \
	  elif $(MAKE) --no-print-directory $$target $(ECO2_NETLIST_ARGS); then \
	    result=pass; \
	  else \
	    result=FAIL; \
	  fi; \
	  [ "$$result" = pass ] || failed="$$failed $$target"; \
	  echo "$$target: $$result, $$(( $$(date +%s) - start )) s" | tee -a $$summary | sed 's/^/[eco2-netlist-tests] /'; \
	done; \
	if sha256sum --quiet -c $(ECO2_NETLIST_DIR)/inputs.sha256; then \
	  echo "inputs: unchanged during the run" | tee -a $$summary | sed 's/^/[eco2-netlist-tests] /'; \
	else \
	  echo "inputs: FAIL, the netlist or chain list changed during the run" | tee -a $$summary | sed 's/^/[eco2-netlist-tests] /'; \
	  failed="$$failed inputs"; \
	fi; \
	echo "[eco2-netlist-tests] summary in $$summary"; \
	if [ -n "$$failed" ]; then echo "[eco2-netlist-tests] failed:$$failed"; exit 1; fi
