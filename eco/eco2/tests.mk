# ECO 2 TESTS: THE 1.2 MEMORY TEST
# Included by eco/eco2/eco2.mk. The runs of the test record
# runs/eco2_tests.rst, each in a folder of its own under build/eco2.
#
#   eco2-bench10     the 1.0 bench (design.json) with the in-place macro models
#   eco2-we-bench11  the 1.1 bench's memory test with a store write enable stuck at 1
#   eco2-we-replay   the TAP vectors of 1.1 and 1.2 with that fault, on RTL and netlist
#   eco2-vectors     the 1.2 vectors (IDCODE 0x34C5_2001) replayed on the 1.2 netlist
#                    at ratio 1 and 14, with the flipped copy that must fail
#   eco2-vectors-old the 1.1 generator: 1.1 lengths on the 1.1 netlist, and its
#                    too short waits on the 1.2 netlist at ratio 1
#   eco2-tests       all of these with eco2-bench and eco2-four-state, each run even
#                    after another failed
ECO2_WE_MACRO ?= 3
ECO2_VECTORS_NETLIST ?= $(ECO2)/final.v
ECO2_GENERATOR := $(ECO2_SRC)/tests/vectors/make_vectors.py
ECO2_WE_NETLIST11 ?= $(ECO1)/final.v
ECO2_WE_RATIO ?= 14

.PHONY: eco2-tests eco2-bench10 eco2-we-bench11 eco2-we-replay eco2-vectors

# 1.0 BENCH
# tests/models/fakeram_256x128.sv carries the +store_we_stuck fault in place,
# off without the plusarg. The 1.0 bench must pass with it as before.
eco2-bench10:
	@$(MAKE) --no-print-directory -j 4 bench DESIGN_JSON=design.json SIM_DIR=$(ECO2)/sim10

# 1.1 BENCH WITH THE FAULT
# The locked 1.1 bench and RTL (make eco1-src) with the in-place models, in
# its memory-test run with +store_we_stuck added. The bench compares the whole
# fail word with the planted bank fault alone after each memory test, so no
# memory-test error means that the store's fail bit read 0. The fault also
# spoils the store's words in the run's batches, whose score errors follow;
# the recipe counts both kinds and fails on a memory-test error only. The
# bench prints its first 40 errors; its fail-word checks all come before the
# batches of its last part, where the score errors begin.
ECO2_BENCH11_RUN := +test=mbist +macro_fault=14 +store_we_stuck=$(ECO2_WE_MACRO)

eco2-we-bench11: $(ECO1_SRC)/patched
	@$(MAKE) --no-print-directory bench-build DESIGN_JSON=$(ECO1_DESIGN) SIM_DIR=$(ECO2)/sim11
	@set -e; run=$(ECO2)/sim11/we; mkdir -p $$run; log=$$run/mbist_we$(ECO2_WE_MACRO).log; \
	status=0; $(ECO2)/sim11/verilator/Vlevee_rnk_tb $(ECO2_BENCH11_RUN) +period_ns=0.7092 > $$log 2>&1 || status=$$?; \
	mbist=$$(grep -c '^ERROR.*memory test' $$log || true); \
	scores=$$(grep -c '^ERROR.*batch [0-9]* documents' $$log || true); \
	other=$$(grep '^ERROR' $$log | grep -v 'memory test' | grep -vc 'batch [0-9]* documents' || true); \
	planted=$$(grep -c 'write enable stuck at 1' $$log || true); \
	echo "[eco2-we-bench11] 1.1 bench $(ECO2_BENCH11_RUN): exit $$status, $$(grep -E '^BENCH (PASS|FAIL)' $$log), fault planted $$planted; of the errors printed, memory-test $$mbist, score $$scores, other $$other; $$(grep -E '^mbist: ' $$log); see $$log"; \
	grep -m 3 '^ERROR' $$log | sed 's/^/[eco2-we-bench11]   first: /' || true; \
	[ "$$planted" = 1 ] && [ "$$mbist" = 0 ]

# TAP VECTORS WITH THE FAULT
# Each release's generator writes vectors that test store $(ECO2_WE_MACRO)
# alone and then all 24, and expect every fail bit at 0. They are replayed
# with +store_we_stuck on that release's RTL and netlist: a 1.1 replay that
# passes read no fail bit, and a 1.2 replay must fail exactly on the store's
# fail bit in the status reads after the two tests.
# $(1) run name, $(2) generator, $(3) RTL list for the IDCODE, $(4) macro
# models, $(5) design sources, $(6) netlist (empty for RTL), $(7) detected
# or missed, what the run must show
define eco2_we_replay
	@set -e; run=$(ECO2)/tests_we/$(1)_store$(ECO2_WE_MACRO); rm -rf $$run; mkdir -p $$run/in; \
	python3 $(2) -o $$run/we.vec --macro $(ECO2_WE_MACRO) --ratio $(ECO2_WE_RATIO) --idcode-from $(3) > $$run/vectors.txt; \
	if [ -n "$(6)" ]; then \
	  cp $(6) $$run/in/netlist.v; \
	  python3 tests/scan/lvt_models.py $(filter %.v,$(SCAN_KIT_MODELS)) -o $$run/in/lvt_models.v; \
	  printf '%s\n' --timescale 1ns/1ps -nospecify --top vectors_tb $(SCAN_KIT_MODELS) $$run/in/lvt_models.v \
	    $(4) $$run/in/netlist.v tests/vectors/vectors_tb.sv > $$run/vectors.f; \
	else \
	  printf '%s\n' --timescale 1ns/1ps -nospecify +define+VECTORS_RTL --top vectors_tb $(4) $(5) \
	    tests/vectors/vectors_tb.sv > $$run/vectors.f; \
	fi; \
	sha256sum $(2) $(4) $(or $(6),$(5)) $$run/we.vec > $$run/inputs.sha256; \
	status=0; $(VECTORS_SIM) -f $$run/vectors.f --threads 2 --build-threads 2 --cache $$run/cache \
	  +vectors=$$run/we.vec +clk_period_ns=0.7092 +tck_period_ns=10.0 +store_we_stuck=$(ECO2_WE_MACRO) \
	  > $$run/replay.log 2>&1 || status=$$?; \
	python3 -c "$$ECO2_WE_BITS_PY" $$run/we.vec $$run/replay.log $(ECO2_WE_MACRO) > $$run/result.txt; \
	echo "[eco2-we-replay] $(1): exit $$status, $$(grep -E '^VECTORS (PASS|FAIL)' $$run/replay.log), $$(head -1 $$run/vectors.txt)"; \
	sed 's/^/[eco2-we-replay] $(1):   /' $$run/result.txt; \
	grep -q 'write enable stuck at 1' $$run/replay.log || { echo "[eco2-we-replay] $(1): the fault was not planted"; exit 1; }; \
	if [ "$(7)" = detected ]; then \
	  [ $$status -ne 0 ] && grep -qx 'VECTORS FAIL' $$run/replay.log \
	    && [ "$$(grep -c 'after .*: mismatching fail bits \[$(ECO2_WE_MACRO)\], done bits none' $$run/result.txt)" = 2 ] \
	    && grep -q '^2 mismatches, 0 outside' $$run/result.txt \
	    || { echo "[eco2-we-replay] $(1): not exactly the fail bit of store $(ECO2_WE_MACRO) after its two tests"; exit 1; }; \
	else \
	  [ $$status -eq 0 ] && grep -qx 'VECTORS PASS' $$run/replay.log \
	    || { echo "[eco2-we-replay] $(1): the replay read a bit that the release's memory test should not set"; exit 1; }; \
	fi
endef

# Maps each mismatch of a replay to the status read and MBIST_STATUS bit it
# falls on (bits 0 to 23 done, 24 to 47 fail), and lists the fail bits read
# in each status read.
define ECO2_WE_BITS_PY
import re, sys
vec, log, macro = sys.argv[1], sys.argv[2], int(sys.argv[3])
sections, title, cycles = [], None, []
for line in open(vec):
    if line.startswith("#"):
        sections.append((title, cycles))
        title, cycles = line[1:].strip(), []
    else:
        cycles.append(int(line.split()[0]))
sections.append((title, cycles))
# a status read ends with its DR scan: 48 shift cycles, then Exit1-DR to Update-DR and Run-Test/Idle
reads = [(name.split(":")[0], cycles[-50]) for name, cycles in sections if name and name.startswith("MBIST_STATUS")]
log_text = open(log).read()
mismatches = [int(c) for c in re.findall(r"^mismatch in tck cycle (\d+): tdo", log_text, re.M)]
for name, first in reads:
    bits = sorted(c - first for c in mismatches if first <= c < first + 48)
    fails = [b - 24 for b in bits if b >= 24]
    dones = [b for b in bits if b < 24]
    print(f"{name}: mismatching fail bits {fails or 'none'}, done bits {dones or 'none'}")
outside = [c for c in mismatches if not any(first <= c < first + 48 for _, first in reads)]
summary = re.search(r"^replay: .*$$", log_text, re.M)
print(f"{len(mismatches)} mismatches, {len(outside)} outside the status reads; {summary.group(0) if summary else 'no replay summary'}")
print(f"{len(re.findall(r'March element', log_text))} reports of the macro models")
endef
export ECO2_WE_BITS_PY

eco2-we-replay: $(ECO1_SRC)/patched $(ECO2_SRC)/patched
	@test -s $(ECO2_WE_NETLIST11) || { echo "eco2-we-replay: no 1.1 netlist $(ECO2_WE_NETLIST11)"; exit 1; }
	@test -s $(ECO2_VECTORS_NETLIST) || { echo "eco2-we-replay: no 1.2 netlist $(ECO2_VECTORS_NETLIST)"; exit 1; }
	$(call eco2_we_replay,rtl11,tests/vectors/make_vectors.py,$(ECO1_RTL_FILES),tests/models/asap7_cells.sv $(SCAN_MACRO_MODELS),$(ECO1_RTL_FILES),,missed)
	$(call eco2_we_replay,rtl12,$(ECO2_GENERATOR),$(ECO2_RTL_FILES),$(ECO2_SRC)/tests/models/asap7_cells.sv $(ECO2_MACRO_MODELS),$(ECO2_RTL_FILES),,detected)
	$(call eco2_we_replay,netlist11,tests/vectors/make_vectors.py,$(ECO1_RTL_FILES),$(SCAN_MACRO_MODELS),,$(ECO2_WE_NETLIST11),missed)
	$(call eco2_we_replay,netlist12,$(ECO2_GENERATOR),$(ECO2_RTL_FILES),$(ECO2_MACRO_MODELS),,$(ECO2_VECTORS_NETLIST),detected)

# THE PIN FAULT
# The fault of runs/mbist_grade.rst itself: the store's we_in pin tied to 1 in
# a copy of each release's netlist, beyond every branch that capture reads,
# with the release's vectors and models and no plusarg. The models then see a
# write at every access and report departures from the March, which a tester
# cannot see and which count for nothing here; only the fail bits count.
# $(1) run name, $(2) generator, $(3) RTL list, $(4) macro models, $(5)
# netlist, $(6) detected or missed
define ECO2_PIN_PY
import re, sys
source, target, macro = sys.argv[1], sys.argv[2], int(sys.argv[3])
name = ("fs", "lv")[macro // 4] + "_" + "eo"[(macro // 2) % 2] + str(macro % 2)
text = open(source).read()
head = re.search(r"fakeram_256x128 \\u_core\.u_" + name + r"\.u_macro\s*\(", text)
end = text.index(");", head.end())
block, count = re.subn(r"\.we_in\(\s*[^()]*?\s*\)", ".we_in(1'b1)", text[head.end():end])
if count != 1:
    sys.exit(f"eco2-we-pin: {count} we_in connections on store {macro} ({name})")
open(target, "w").write(text[:head.end()] + block + text[end:])
print(f"store {macro} (u_core.u_{name}.u_macro): we_in tied to 1")
endef
export ECO2_PIN_PY

define eco2_pin_replay
	@set -e; run=$(ECO2)/tests_we_pin/$(1)_store$(ECO2_WE_MACRO); rm -rf $$run; mkdir -p $$run/in; \
	python3 $(2) -o $$run/we.vec --macro $(ECO2_WE_MACRO) --ratio $(ECO2_WE_RATIO) --idcode-from $(3) > $$run/vectors.txt; \
	python3 -c "$$ECO2_PIN_PY" $(5) $$run/in/netlist.v $(ECO2_WE_MACRO) > $$run/fault.txt; \
	python3 tests/scan/lvt_models.py $(filter %.v,$(SCAN_KIT_MODELS)) -o $$run/in/lvt_models.v; \
	printf '%s\n' --timescale 1ns/1ps -nospecify --top vectors_tb $(SCAN_KIT_MODELS) $$run/in/lvt_models.v \
	  $(4) $$run/in/netlist.v tests/vectors/vectors_tb.sv > $$run/vectors.f; \
	sha256sum $(2) $(4) $(5) $$run/we.vec > $$run/inputs.sha256; \
	status=0; $(VECTORS_SIM) -f $$run/vectors.f --threads 2 --build-threads 2 --cache $$run/cache \
	  +vectors=$$run/we.vec +clk_period_ns=0.7092 +tck_period_ns=10.0 > $$run/replay.log 2>&1 || status=$$?; \
	python3 -c "$$ECO2_WE_BITS_PY" $$run/we.vec $$run/replay.log $(ECO2_WE_MACRO) > $$run/result.txt; \
	echo "[eco2-we-pin] $(1): $$(cat $$run/fault.txt), exit $$status, $$(grep -E '^VECTORS (PASS|FAIL)' $$run/replay.log)"; \
	sed 's/^/[eco2-we-pin] $(1):   /' $$run/result.txt; \
	if [ "$(6)" = detected ]; then \
	  [ "$$(grep -c 'after .*: mismatching fail bits \[$(ECO2_WE_MACRO)\], done bits none' $$run/result.txt)" = 2 ] \
	    && grep -q '^2 mismatches, 0 outside' $$run/result.txt \
	    || { echo "[eco2-we-pin] $(1): not exactly the fail bit of store $(ECO2_WE_MACRO) after its two tests"; exit 1; }; \
	else \
	  grep -q '^0 mismatches' $$run/result.txt \
	    || { echo "[eco2-we-pin] $(1): a status bit differs, where the release's memory test should miss the fault"; exit 1; }; \
	fi
endef

.PHONY: eco2-we-pin
eco2-we-pin: $(ECO1_SRC)/patched $(ECO2_SRC)/patched
	$(call eco2_pin_replay,netlist11,tests/vectors/make_vectors.py,$(ECO1_RTL_FILES),$(SCAN_MACRO_MODELS),$(ECO2_WE_NETLIST11),missed)
	$(call eco2_pin_replay,netlist12,$(ECO2_GENERATOR),$(ECO2_RTL_FILES),$(ECO2_MACRO_MODELS),$(ECO2_VECTORS_NETLIST),detected)

# 1.2 VECTORS
# The patched generator with the 1.2 RTL list and the patched macro models,
# on the 1.2 netlist (synthesis until the final one is built), at ratio 1 and
# 14, each replayed at the core clock and at the ratio's slow clock, with the
# flipped copy that must fail. The vector file must carry IDCODE 0x34C5_2001.
ECO2_VECTORS_ARGS = VECTORS_NETLIST=$(ECO2_VECTORS_NETLIST) VECTORS_RTL="$(ECO2_RTL_FILES)" \
  VECTORS_GENERATOR=$(ECO2_GENERATOR) VECTORS_MACRO_MODELS="$(ECO2_MACRO_MODELS)"

eco2-vectors: $(ECO2_SRC)/patched
	@failed=0; for ratio in 1 14; do \
	  dir=$(ECO2)/tests_vectors_r$$ratio; \
	  $(MAKE) --no-print-directory test-vectors-fail $(ECO2_VECTORS_ARGS) VECTORS_RATIO=$$ratio VECTORS_DIR=$$dir || failed=1; \
	  if grep -q '^# IDCODE 0x34C52001 as the reset instruction' $$dir/levee_rnk_tap.vec; then \
	    echo "[eco2-vectors] ratio $$ratio: the vector file expects IDCODE 0x34C52001"; \
	  else echo "[eco2-vectors] ratio $$ratio: the vector file does not expect IDCODE 0x34C52001"; failed=1; fi; \
	done; exit $$failed

# 1.1 AGAINST 1.2
# The in-place (1.1) generator's vectors on the 1.1 netlist at ratio 14, whose
# replay measures the 1.1 test lengths, and at ratio 1 on the 1.2 netlist,
# whose slow replay must fail: its last status read comes before the done
# bits of the longer 1.2 test.
.PHONY: eco2-vectors-old
eco2-vectors-old: $(ECO1_SRC)/patched $(ECO2_SRC)/patched
	@$(MAKE) --no-print-directory test-vectors-replay VECTORS_NETLIST=$(ECO2_WE_NETLIST11) VECTORS_RTL="$(ECO1_RTL_FILES)" \
	  VECTORS_RATIO=14 VECTORS_DIR=$(ECO2)/tests_vectors11_r14
	@dir=$(ECO2)/tests_vectors_old_r1; \
	if $(MAKE) --no-print-directory test-vectors-replay VECTORS_NETLIST=$(ECO2_VECTORS_NETLIST) VECTORS_RTL="$(ECO2_RTL_FILES)" \
	  VECTORS_MACRO_MODELS="$(ECO2_MACRO_MODELS)" VECTORS_RATIO=1 VECTORS_DIR=$$dir; then \
	  echo "[eco2-vectors-old] the 1.1 generator's vectors passed on the 1.2 netlist at ratio 1"; exit 1; \
	elif grep -q '^replay: exit 0, .*VECTORS PASS' $$dir/result.txt && grep -q '^replay_slow: exit [1-9].*VECTORS FAIL' $$dir/result.txt; then \
	  echo "[eco2-vectors-old] the 1.1 generator's vectors fail on the 1.2 netlist at ratio 1 only with clk slowed, as they must"; \
	else echo "[eco2-vectors-old] unexpected result, see $$dir/result.txt"; exit 1; fi

# ALL
ECO2_TESTS := eco2-bench eco2-four-state eco2-bench10 eco2-we-bench11 eco2-we-replay eco2-we-pin eco2-vectors eco2-vectors-old

eco2-tests:
	@mkdir -p $(ECO2)/tests_logs; summary=$(ECO2)/tests_logs/summary.txt; rm -f $$summary; failed=""; \
	for target in $(ECO2_TESTS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$target; then result=pass; else result=FAIL; failed="$$failed $$target"; fi; \
	  echo "$$target: $$result, $$(( $$(date +%s) - start )) s" | tee -a $$summary | sed 's/^/[eco2-tests] /'; \
	done; \
	if [ -n "$$failed" ]; then echo "[eco2-tests] failed:$$failed"; exit 1; fi
