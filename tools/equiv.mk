# EQUIVALENCE
EQUIV_TOOL := eqcheck
REF_TOOL := gatesyn

NETLIST ?= $(BUILD)/final.v
EQUIV_STAGES ?= $(BUILD)/stages
EQUIV_DIR ?= $(BUILD)/equiv
EQUIV_NAME ?= $(basename $(notdir $(NETLIST)))
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 1800
EQUIV_TOP = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')

# Functional mode only. The scan outputs belong to test mode, where the
# stitched chains drive them, so they are taken off both sides.
EQUIV_CONSTANTS ?= scan_en=0 test_mode=0
EQUIV_REMOVE_PORTS ?= scan_out

# LIBRARIES
EQUIV_LIB_DIR ?= $(PLATFORM)/lib/NLDM
EQUIV_LIBS ?= $(foreach vt,RVT LVT, \
  $(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
  $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(EQUIV_LIB_DIR)/fakeram_256x128.lib $(EQUIV_LIB_DIR)/fakeregfile_128x64.lib

# The checker refuses a path through a symbolic link (build/ is one) and
# inputs in its working folder. Each run therefore works in the resolved
# folder, with copies of the netlist and the stage hints one folder below,
# which also keeps it apart from a flow that rewrites them meanwhile.
.PHONY: equiv
equiv:
	@test -s $(NETLIST) || { echo "equiv: no netlist $(NETLIST)"; exit 1; }
	@test -s $(EQUIV_STAGES)/hints.lec || { echo "equiv: no stage hints in $(EQUIV_STAGES), synthesis must run with -stages"; exit 1; }
	@set -e; run=$$(realpath -m $(EQUIV_DIR)/$(EQUIV_NAME)); \
	rm -rf $$run; mkdir -p $$run/in; \
	cp $(NETLIST) $$run/in/source.v; cp -r $(EQUIV_STAGES) $$run/in/stages; \
	sha256sum $(NETLIST) $$run/in/source.v > $$run/inputs.sha256; \
	echo "[equiv] $(NETLIST) in $$run"; \
	\
	$(REF_TOOL) ref --top $(EQUIV_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --remove-port ,$(EQUIV_REMOVE_PORTS)) \
	  --threads $(EQUIV_THREADS) --findings $$run/in/ref.findings -o $$run/in/ref.v $(RTL_FILES) > $$run/ref.log 2>&1 \
	  || { tail -20 $$run/ref.log; echo "equiv: the reference failed, see $$run/ref.log"; exit 1; }; \
	\
	python3 tools/equiv_inputs.py --design $(DESIGN_JSON) --netlist $$run/in/source.v --run-dir $$run \
	  --candidate in/netlist.v --reference in/ref.v --hints in/stages \
	  $(addprefix --remove-port ,$(EQUIV_REMOVE_PORTS)) $(addprefix --constant ,$(EQUIV_CONSTANTS)) \
	  $(addprefix --lib ,$(EQUIV_LIBS)) --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL); \
	\
	start=$$(date +%s); status=0; \
	(cd $$run && $(EQUIV_TOOL) --config job.yaml > check.log 2>&1) || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -h -E 'Found difference for|Verdict:' $$run/check.log | sed 's/^\(\[[^]]*\] *\)*//; s/^Verdict: */[equiv] /' | cut -c1-600; \
	echo "$(EQUIV_NAME) exit $$status, $$seconds s" | tee $$run/result.txt; \
	if [ $$status -ne 0 ]; then echo "[equiv] failed (exit 2 is no answer), see $$run/check.log and $$run/report.json"; exit 1; fi
