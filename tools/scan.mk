# SCAN SHIFT
BUILD ?= build/levee_rnk
PLATFORM ?= $(FLOW_HOME)/platforms/asap7
NETLIST ?= $(BUILD)/final.v
CHAINS ?= $(BUILD)/scan_chains.txt
SCAN_DIR ?= $(BUILD)/scan
SCAN_THREADS ?= 4
SCAN_SIM := poppy sim
# Top module of the netlist and of the capture RTL. The testbenches take
# levee_rnk where it is empty.
SCAN_DUT ?=
SCAN_DEFINES = $(if $(SCAN_DUT),+define+LEVEE_DUT=$(SCAN_DUT))

# CELL MODELS
# The kit's RVT models are read where they lie, and the LVT models are
# renamed copies of them in the run folder. empty.v gives the fill, tap and
# decap cells, and dff.v is left out because the SEQ file has the same flops.
SCAN_KIT_MODELS ?= $(addprefix $(PLATFORM)/verilog/stdcell/, \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)
SCAN_MACRO_MODELS ?= tests/models/fakeram_256x128.sv tests/models/fakeregfile_128x64.sv

# The netlist and chain list are copied first, so that a flow that rewrites
# them meanwhile cannot mix two runs. -nospecify leaves the kit's models
# without delays, and the testbench only samples at the falling edge of tck.
.PHONY: scan-shift
scan-shift:
	@test -s $(NETLIST) || { echo "scan-shift: no netlist $(NETLIST)"; exit 1; }
	@test -s $(CHAINS) || { echo "scan-shift: no chain list $(CHAINS)"; exit 1; }
	@for model in $(SCAN_KIT_MODELS) $(SCAN_MACRO_MODELS); do \
	  test -s $$model || { echo "scan-shift: no cell model $$model"; exit 1; }; done
	@set -e; run=$(SCAN_DIR); \
	rm -rf $$run/in $$run/chains.txt $$run/scan_shift.log $$run/result.txt; mkdir -p $$run/in; \
	cp $(NETLIST) $$run/in/netlist.v; cp $(CHAINS) $$run/in/scan_chains.txt; \
	sha256sum $(NETLIST) $(CHAINS) > $$run/inputs.sha256; \
	echo "[scan-shift] $(NETLIST) with $(CHAINS) in $$run"; \
	\
	python3 tests/scan/chain_params.py $$run/in/scan_chains.txt -o $$run/in/scan_chains.svh > $$run/chains.txt; \
	sed 's/^/[scan-shift] /' $$run/chains.txt; \
	python3 tests/scan/lvt_models.py $(filter %.v,$(SCAN_KIT_MODELS)) -o $$run/in/lvt_models.v; \
	printf '%s\n' --timescale 1ns/1ps -nospecify +incdir+$$run/in $(SCAN_DEFINES) --top scan_shift_tb \
	  $(SCAN_KIT_MODELS) $$run/in/lvt_models.v $(SCAN_MACRO_MODELS) $$run/in/netlist.v tests/scan/scan_shift_tb.sv > $$run/scan.f; \
	\
	start=$$(date +%s); status=0; \
	$(SCAN_SIM) -f $$run/scan.f --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) --cache $$run/cache \
	  > $$run/scan_shift.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	last=$$(grep -v '^- ' $$run/scan_shift.log | grep -v '^\s*$$' | tail -n 1); \
	grep -E '^(chain|scan shift:|scan_out|  chain|ERROR)' $$run/scan_shift.log | grep -v 'mismatches 0$$' | head -40 | sed 's/^/[scan-shift] /'; \
	echo "exit $$status, $$seconds s, $$last" | tee $$run/result.txt | sed 's/^/[scan-shift] /'; \
	if [ $$status -ne 0 ] || [ "$$last" != "SCAN PASS" ]; then \
	  tail -n 20 $$run/scan_shift.log; echo "[scan-shift] failed, see $$run/scan_shift.log"; exit 1; fi

# SCAN CAPTURE
CAPTURE_DIR ?= $(BUILD)/scan_capture
CAPTURE_SEED ?= 1
CAPTURE_RTL ?= $(RTL_FILES)
CAPTURE_CELL_MODELS ?= tests/models/asap7_cells.sv
# Documents a batch of the design, for the macros and widths that the patterns
# load, and the number of patterns; empty for the 16 documents and 10
# patterns of the released parts.
CAPTURE_DOCS ?=
CAPTURE_PATTERNS ?=
# Each full-run job keeps about two cores busy even with one simulation
# thread, so two jobs make the four threads of the scan runs.
CAPTURE_JOBS ?= 2
# A fault number to force through the whole netlist run, and an expected
# response to use in place of the RTL run's: both are for runs that must fail.
CAPTURE_FORCE ?=
CAPTURE_EXPECTED ?=

# The RTL run writes the expected response. Its assertions are dropped
# (--no-assert), because a loaded scan state need not follow the functional
# sequences they watch, and the registers that only they read are not in the
# chains. The netlist run then shifts, captures and compares, and grades the
# macro input faults while tck is low before each capture.
.PHONY: scan-capture scan-capture-full
scan-capture:
	@test -s $(NETLIST) || { echo "scan-capture: no netlist $(NETLIST)"; exit 1; }
	@test -s $(CHAINS) || { echo "scan-capture: no chain list $(CHAINS)"; exit 1; }
	@test -n "$(strip $(CAPTURE_RTL))" || { echo "scan-capture: no RTL files"; exit 1; }
	@for model in $(SCAN_KIT_MODELS) $(SCAN_MACRO_MODELS) $(CAPTURE_CELL_MODELS) $(CAPTURE_RTL) $(CAPTURE_EXPECTED); do \
	  test -s $$model || { echo "scan-capture: no file $$model"; exit 1; }; done
	@set -eo pipefail; run=$(CAPTURE_DIR); \
	rm -rf $$run/in $$run/full $$run/*.txt $$run/*.log $$run/*.err $$run/*.f; mkdir -p $$run/in; \
	cp $(NETLIST) $$run/in/netlist.v; cp $(CHAINS) $$run/in/scan_chains.txt; \
	sha256sum $(NETLIST) $(CHAINS) $(CAPTURE_RTL) > $$run/inputs.sha256; \
	echo "[scan-capture] $(NETLIST) with $(CHAINS) in $$run, RTL from $(sort $(dir $(CAPTURE_RTL)))"; \
	\
	python3 tests/scan/capture_patterns.py $$run/in/scan_chains.txt -o $$run/in --seed $(CAPTURE_SEED) \
	  $(if $(CAPTURE_DOCS),--docs $(CAPTURE_DOCS)) $(if $(CAPTURE_PATTERNS),--patterns $(CAPTURE_PATTERNS)) \
	  | sed 's/^/[scan-capture] /'; \
	python3 tests/scan/capture_faults.py $$run/in/netlist.v $$run/in/flops.txt -o $$run/in --seed $(CAPTURE_SEED) \
	  | sed 's/^/[scan-capture] /'; \
	python3 tests/scan/lvt_models.py $(filter %.v,$(SCAN_KIT_MODELS)) -o $$run/in/lvt_models.v; \
	printf '%s\n' --timescale 1ns/1ps --no-assert +incdir+$$run/in $(SCAN_DEFINES) --top capture_rtl_tb \
	  $(CAPTURE_CELL_MODELS) $(SCAN_MACRO_MODELS) $(CAPTURE_RTL) tests/scan/capture_rtl_tb.sv > $$run/rtl.f; \
	printf '%s\n' --timescale 1ns/1ps -nospecify +incdir+$$run/in $(SCAN_DEFINES) --top scan_capture_tb \
	  $(SCAN_KIT_MODELS) $$run/in/lvt_models.v $(SCAN_MACRO_MODELS) $$run/in/netlist.v tests/scan/scan_capture_tb.sv > $$run/scan.f; \
	\
	start=$$(date +%s); status=0; \
	$(SCAN_SIM) -f $$run/rtl.f +patterns=$$run/in/patterns.txt +expected=$$run/expected.txt +observed=$$run/rtl_observed.txt \
	  --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) --cache $$run/cache_rtl > $$run/capture_rtl.log 2> $$run/capture_rtl.err || status=$$?; \
	last=$$(grep -v '^- ' $$run/capture_rtl.log | grep -v '^\s*$$' | tail -n 1); \
	grep -E '^rtl ' $$run/capture_rtl.log | sed 's/^/[scan-capture] /' || true; \
	if [ $$status -ne 0 ] || [ "$$last" != "RTL CAPTURE DONE" ]; then \
	  tail -n 20 $$run/capture_rtl.log $$run/capture_rtl.err; echo "[scan-capture] RTL run failed, see $$run/capture_rtl.log"; exit 1; fi; \
	\
	expected=$$run/expected.txt; extra="+grade=$$run/grade.txt"; \
	if [ -n "$(CAPTURE_EXPECTED)" ]; then expected=$(CAPTURE_EXPECTED); echo "[scan-capture] expected response from $$expected"; fi; \
	if [ -n "$(CAPTURE_FORCE)" ]; then extra="+fault=$(CAPTURE_FORCE)"; \
	  echo "[scan-capture] fault $(CAPTURE_FORCE) forced: $$(awk -F'\t' '$$1 == "$(CAPTURE_FORCE)"' $$run/in/faults.txt)"; fi; \
	$(SCAN_SIM) -f $$run/scan.f +patterns=$$run/in/patterns.txt +expected=$$expected $$extra \
	  --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) --cache $$run/cache > $$run/scan_capture.log 2> $$run/scan_capture.err || status=$$?; \
	last=$$(grep -v '^- ' $$run/scan_capture.log | grep -v '^\s*$$' | tail -n 1); \
	grep -E '^(scan capture:|fault grading:|pattern |fault |ERROR)' $$run/scan_capture.log | head -20 | sed 's/^/[scan-capture] /' || true; \
	if [ $$status -eq 0 ] && [ -z "$(CAPTURE_FORCE)" ]; then \
	  python3 tests/scan/capture_report.py --faults $$run/in/faults.txt --grade $$run/grade.txt \
	    --observed $$run/rtl_observed.txt -o $$run 2>&1 | sed 's/^/[scan-capture] /' || status=1; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "exit $$status, $$seconds s, $$last" | tee $$run/result.txt | sed 's/^/[scan-capture] /'; \
	if [ $$status -ne 0 ] || [ "$$last" != "CAPTURE PASS" ]; then \
	  tail -n 20 $$run/scan_capture.log $$run/scan_capture.err; echo "[scan-capture] failed, see $$run/scan_capture.log"; exit 1; fi

# Each sampled fault runs the whole pattern set on a copy of the netlist with
# the faulty net tied to its stuck value, and its verdict must agree with the
# fast grading of the last passing scan-capture run.
scan-capture-full:
	@test -s $(CAPTURE_DIR)/grade.txt && grep -q 'CAPTURE PASS$$' $(CAPTURE_DIR)/result.txt \
	  || { echo "scan-capture-full: no passing, graded scan-capture run in $(CAPTURE_DIR)"; exit 1; }
	@set -eo pipefail; run=$(CAPTURE_DIR); rm -rf $$run/full $$run/full.txt; start=$$(date +%s); \
	python3 tests/scan/capture_full.py --sim "$(SCAN_SIM)" --files $$run/scan.f --netlist $$run/in/netlist.v \
	  --faults $$run/in/faults.txt --sample $$run/in/sample.txt --patterns $$run/in/patterns.txt \
	  --expected $$run/expected.txt --work $$run/full --jobs $(CAPTURE_JOBS) -o $$run/full.txt | sed 's/^/[scan-capture-full] /'; \
	python3 tests/scan/capture_report.py --faults $$run/in/faults.txt --grade $$run/grade.txt \
	  --observed $$run/rtl_observed.txt --full $$run/full.txt -o $$run 2>&1 | sed 's/^/[scan-capture-full] /'; \
	echo "[scan-capture-full] $$(( $$(date +%s) - start )) s"
