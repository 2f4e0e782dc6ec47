# NETLIST TESTS OF THE 1.5 GHZ GRADE
# The netlist tests of 1.2 (eco2-netlist-tests) on the grade's final netlist
# and chain list, with the 1.2 patched RTL, macro models, cell models and
# vector generator, and the core clock at 666.6 ps: the TAP vector file is
# replayed at 0.6666 ns, at the 1.5 GHz ratio of 15 core cycles a test-clock
# cycle and at the lowest ratio of 1, each with its failing copy. The four-state
# reset runs use the grade's design file, whose bench runs carry
# +period_ns=0.6666. Each test writes into a folder of its own, and every test
# runs even after another has failed, apart from those that read a failed
# one's results, which count as failed.
GRADE_NETLIST_DIR ?= $(GRADE)/tests_netlist
GRADE_RATIO := 15
GRADE_NETLIST_TESTS := scan-shift scan-capture scan-capture-full grade-four-state \
  grade-netlist-vectors-r1 grade-netlist-vectors-r$(GRADE_RATIO) mbist-grade views check-views
GRADE_CLK_NS := 0.6666
# IDCODE is that of 1.2: the grade changes no RTL.
GRADE_NETLIST_IDCODE := 0x34C52001

# Memory-test grading: the whole list, with control faults. The list numbers
# the same macro pins as in 1.2 (286 bank_e0 wmask_in[63] at 0, 319 bank_e0
# wen_in at 1, then we_in at 1 of the seven stores: 17 fs_e0, 37 fs_e1, 57
# fs_o0, 77 fs_o1, 97 lv_e0, 117 lv_e1, 157 lv_o1). Which store's faults the
# capture list grades, and which the memory test sees, follows the netlist: a
# store's write enable stuck at 1 ahead of the branch to its comparator stops
# every compare, so only capture covers it (interface, Memory test), and
# synthesis decides for each store where that branch sits. On the 1.5 grade
# the memory test misses 97 and 157, and the capture list leaves 117 out of
# the grading (lv_e1's we_in net is an inverter's output that feeds the macro
# alone, and the bypass reads the inverter's input). On the 1.41 GHz part
# (P1410_ARGS) it misses 37, 57 and 97. The controls hold each miss, so a
# change of the netlist that moves one shows; the branch was not traced per
# store here.
GRADE_NETLIST_GRADE_FAULTS ?= all
GRADE_NETLIST_CONTROL ?= 286,319,37,57,17,77,97:missed,157:missed
GRADE_NETLIST_GRADE_JOBS ?= 4

# RTL_FILES is passed on, because the parent make exports the 1.0 list.
# LEVEE_GRADE reaches the views' sessions, whose settings then read the
# grade's cell set.
GRADE_NETLIST_ARGS = LEVEE_GRADE=$(GRADE_SETTING) BUILD=$(GRADE) DESIGN_JSON=$(GRADE_DESIGN) RTL_FILES="$(ECO2_RTL_FILES)" \
  SCAN_MACRO_MODELS="$(ECO2_MACRO_MODELS)" CAPTURE_CELL_MODELS=$(ECO2_SRC)/tests/models/asap7_cells.sv \
  SIM_MODELS="$(ECO2_MODELS)" \
  VECTORS_NETLIST=$(GRADE)/final.v VECTORS_RTL="$(ECO2_RTL_FILES)" VECTORS_CLK_NS=$(GRADE_CLK_NS) \
  VECTORS_GENERATOR=$(ECO2_GENERATOR) VECTORS_MACRO_MODELS="$(ECO2_MACRO_MODELS)" \
  SCAN_DIR=$(GRADE_NETLIST_DIR)/scan_shift CAPTURE_DIR=$(GRADE_NETLIST_DIR)/scan_capture \
  SIM_DIR=$(GRADE_NETLIST_DIR)/four_state \
  MBIST_GRADE_DIR=$(GRADE_NETLIST_DIR)/mbist_grade MBIST_GRADE_CAPTURE=$(GRADE_NETLIST_DIR)/scan_capture \
  MBIST_GRADE_FAULTS=$(GRADE_NETLIST_GRADE_FAULTS) MBIST_GRADE_CONTROL=$(GRADE_NETLIST_CONTROL) \
  MBIST_GRADE_JOBS=$(GRADE_NETLIST_GRADE_JOBS) MBIST_GRADE_RATIO=$(GRADE_RATIO) \
  VIEWS_DIR=$(GRADE_NETLIST_DIR)/views VIEWS_WORK=$(GRADE_NETLIST_DIR)/views_work \
  VIEWS_SIGNOFF_CONFIG=$(GRADE_SIGNOFF_CONFIG) VIEWS_CELL_LEFS="$(GRADE_LEFS)" \
  VIEWS_SDC_func=$(GRADE_FUNC_SDC) VIEWS_SDC_mbist=$(GRADE_MBIST_SDC)

.PHONY: grade-four-state grade-netlist-vectors-r1 grade-netlist-vectors-r$(GRADE_RATIO) grade-netlist-tests grade-views

# The reset runs of the 1.2 patched RTL in four states at the grade's period.
# The grade's design file names its runs with the period in them.
GRADE_FOUR_STATE_RUNS ?= $(foreach run,reset_core reset_ring reset_tap,test=$(run),period_ns=$(GRADE_CLK_NS))
grade-four-state: eco2-src
	@$(MAKE) --no-print-directory four-state DESIGN_JSON=$(GRADE_DESIGN) SIM_DIR=$(GRADE_NETLIST_DIR)/four_state \
	  SIM_MODELS="$(ECO2_MODELS)" FOUR_STATE_RUNS="$(GRADE_FOUR_STATE_RUNS)"

# VECTORS
# test-vectors-fail at one ratio, in its own folder. The file must expect the
# 1.2 IDCODE in the DR scan after the TAP reset.
grade-netlist-vectors-r1 grade-netlist-vectors-r$(GRADE_RATIO): grade-netlist-vectors-r%:
	@$(MAKE) --no-print-directory test-vectors-fail $(GRADE_NETLIST_ARGS) VECTORS_RATIO=$* \
	  VECTORS_DIR=$(GRADE_NETLIST_DIR)/vectors_r$*
	@file=$(GRADE_NETLIST_DIR)/vectors_r$*/levee_rnk_tap.vec; \
	if grep -q '^# IDCODE $(GRADE_NETLIST_IDCODE) as the reset instruction' $$file; then \
	  echo "[grade-netlist-tests] ratio $*: $$file expects IDCODE $(GRADE_NETLIST_IDCODE)"; \
	else echo "[grade-netlist-tests] ratio $*: $$file does not expect IDCODE $(GRADE_NETLIST_IDCODE)"; exit 1; fi

# The hand-off views of release 1.3, with their check, in $(GRADE)/views.
grade-views: $(GRADE)/final.gds
	$(MAKE) --no-print-directory views check-views $(GRADE_NETLIST_ARGS) VIEWS_DIR=$(GRADE)/views VIEWS_WORK=$(GRADE)/views_work

# ALL
grade-netlist-tests: eco2-src
	@mkdir -p $(GRADE_NETLIST_DIR)
	@echo "[grade-netlist-tests] $(GRADE) against $(GRADE_DESIGN), results in $(GRADE_NETLIST_DIR)"
	@summary=$(GRADE_NETLIST_DIR)/tests.txt; rm -f $$summary; failed=""; \
	sha256sum $(GRADE)/final.v $(GRADE)/scan_chains.txt > $(GRADE_NETLIST_DIR)/inputs.sha256; \
	for target in $(GRADE_NETLIST_TESTS); do \
	  case $$target in scan-capture-full|mbist-grade) needs=scan-capture ;; check-views) needs=views ;; *) needs= ;; esac; \
	  start=$$(date +%s); \
	  if [ -n "$$needs" ] && [[ " $$failed " == *" $$needs "* ]]; then \
	    result="FAIL, not run because $$needs failed"; \
	  elif $(MAKE) --no-print-directory $$target $(GRADE_NETLIST_ARGS); then \
	    result=pass; \
	  else \
	    result=FAIL; \
	  fi; \
	  [ "$$result" = pass ] || failed="$$failed $$target"; \
	  echo "$$target: $$result, $$(( $$(date +%s) - start )) s" | tee -a $$summary | sed 's/^/[grade-netlist-tests] /'; \
	done; \
	if sha256sum --quiet -c $(GRADE_NETLIST_DIR)/inputs.sha256; then \
	  echo "inputs: unchanged during the run" | tee -a $$summary | sed 's/^/[grade-netlist-tests] /'; \
	else \
	  echo "inputs: FAIL, the netlist or chain list changed during the run" | tee -a $$summary | sed 's/^/[grade-netlist-tests] /'; \
	  failed="$$failed inputs"; \
	fi; \
	echo "[grade-netlist-tests] summary in $$summary"; \
	if [ -n "$$failed" ]; then echo "[grade-netlist-tests] failed:$$failed"; exit 1; fi
