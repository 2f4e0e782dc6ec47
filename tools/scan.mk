# SCAN SHIFT
BUILD ?= build/levee_rnk
PLATFORM ?= $(FLOW_HOME)/platforms/asap7
NETLIST ?= $(BUILD)/final.v
CHAINS ?= $(BUILD)/scan_chains.txt
SCAN_DIR ?= $(BUILD)/scan
SCAN_THREADS ?= 4
SCAN_SIM := poppy sim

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
	printf '%s\n' --timescale 1ns/1ps -nospecify +incdir+$$run/in --top scan_shift_tb \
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
