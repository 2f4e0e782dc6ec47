# TEST VECTORS
BUILD ?= build/levee_rnk
VECTORS_NETLIST ?= $(BUILD)/final.v
VECTORS_DIR ?= $(BUILD)/vectors
VECTORS_FILE ?= $(VECTORS_DIR)/levee_rnk_tap.vec
VECTORS_MACRO ?= 14
VECTORS_RATIO ?= 1
VECTORS_CLK_NS ?= 0.7092
VECTORS_TCK_NS ?= 10.0
VECTORS_THREADS ?= 2
VECTORS_SIM := poppy sim
# The generator, whose memory-test lengths follow the release (a patched copy
# for release 1.2).
VECTORS_GENERATOR ?= tests/vectors/make_vectors.py
# Top module of the netlist (levee_rnk where empty), and the documents a batch
# that decide which bank macros exist (16 where empty).
VECTORS_DUT ?= $(SCAN_DUT)
VECTORS_DEFINES = $(if $(VECTORS_DUT),+define+LEVEE_DUT=$(VECTORS_DUT))
VECTORS_DOCS ?=
VECTORS_DOCS_ARGS = $(if $(VECTORS_DOCS),--docs $(VECTORS_DOCS))

# The expected IDCODE is read from the TAP RTL of the run's file list, so
# that each release's vectors carry its own. VECTORS_IDCODE overrides it.
VECTORS_RTL ?= $(RTL_FILES)
VECTORS_IDCODE ?=
VECTORS_IDCODE_ARGS = $(if $(VECTORS_IDCODE),--idcode $(VECTORS_IDCODE),--idcode-from $(VECTORS_RTL))

# The cell and macro models are those of the scan shift run.
VECTORS_KIT_MODELS ?= $(SCAN_KIT_MODELS)
VECTORS_MACRO_MODELS ?= $(SCAN_MACRO_MODELS)

.PHONY: test-vectors test-vectors-replay test-vectors-fail

test-vectors:
	@test -n "$(VECTORS_IDCODE)$(strip $(VECTORS_RTL))" || { echo "test-vectors: no RTL files to read the IDCODE from"; exit 1; }
	@mkdir -p $(dir $(VECTORS_FILE))
	@python3 $(VECTORS_GENERATOR) -o $(VECTORS_FILE) --macro $(VECTORS_MACRO) --ratio $(VECTORS_RATIO) \
	  $(VECTORS_IDCODE_ARGS) $(VECTORS_DOCS_ARGS) | sed 's/^/[test-vectors] /'; exit $${PIPESTATUS[0]}

# One replay: $(1) run name, $(2) vector file, $(3) clk period in ns. It leaves
# the exit code in status and the last line of the log in last.
define vectors_replay
start=$$(date +%s); status=0; \
$(VECTORS_SIM) -f $$run/vectors.f --threads $(VECTORS_THREADS) --build-threads $(VECTORS_THREADS) --cache $$run/cache \
  +vectors=$(2) +clk_period_ns=$(3) +tck_period_ns=$(VECTORS_TCK_NS) > $$run/$(1).log 2>&1 || status=$$?; \
seconds=$$(( $$(date +%s) - start )); \
last=$$(grep -v '^- ' $$run/$(1).log | grep -v '^\s*$$' | tail -n 1); \
grep -E '^(vector file|memory test|mismatch|replay:)' $$run/$(1).log | head -24 | sed 's/^/[$(1)] /'; \
echo "$(1): exit $$status, $$seconds s, $$last" | tee -a $$run/result.txt | sed 's/^/[test-vectors] /'
endef

# The netlist is copied first, so that a flow that rewrites it meanwhile cannot
# mix two runs. The vectors are replayed at the core clock and again with clk
# slowed to the lowest clk/tck ratio that their waits cover.
test-vectors-replay: test-vectors
	@test -n "$(VECTORS_KIT_MODELS)" || { echo "test-vectors-replay: no cell models"; exit 1; }
	@test -s $(VECTORS_NETLIST) || { echo "test-vectors-replay: no netlist $(VECTORS_NETLIST)"; exit 1; }
	@for model in $(VECTORS_KIT_MODELS) $(VECTORS_MACRO_MODELS); do \
	  test -s $$model || { echo "test-vectors-replay: no cell model $$model"; exit 1; }; done
	@set -e; run=$(VECTORS_DIR); \
	rm -rf $$run/in $$run/result.txt $$run/*.log; mkdir -p $$run/in; \
	cp $(VECTORS_NETLIST) $$run/in/netlist.v; \
	sha256sum $(VECTORS_NETLIST) $(VECTORS_FILE) > $$run/inputs.sha256; \
	python3 tests/scan/lvt_models.py $(filter %.v,$(VECTORS_KIT_MODELS)) -o $$run/in/lvt_models.v; \
	printf '%s\n' --timescale 1ns/1ps -nospecify $(VECTORS_DEFINES) --top vectors_tb \
	  $(VECTORS_KIT_MODELS) $$run/in/lvt_models.v $(VECTORS_MACRO_MODELS) $$run/in/netlist.v tests/vectors/vectors_tb.sv \
	  > $$run/vectors.f; \
	echo "[test-vectors] $(VECTORS_NETLIST) with $(VECTORS_FILE) in $$run"; \
	slow=$$(python3 -c 'print(round($(VECTORS_TCK_NS) / $(VECTORS_RATIO), 4))'); \
	set +e; failed=0; \
	$(call vectors_replay,replay,$(VECTORS_FILE),$(VECTORS_CLK_NS)); \
	[ $$status -eq 0 ] && [ "$$last" = "VECTORS PASS" ] || failed=1; \
	$(call vectors_replay,replay_slow,$(VECTORS_FILE),$$slow); \
	[ $$status -eq 0 ] && [ "$$last" = "VECTORS PASS" ] || failed=1; \
	if [ $$failed -ne 0 ]; then echo "[test-vectors] failed, see $$run/replay.log and $$run/replay_slow.log"; exit 1; fi

# The replay must fail on the same file with one expected bit inverted, and
# name that cycle. The bit is the last bit of the final status read that
# expects 1 (a done bit), or the Nth such bit from its end where
# VECTORS_FLIP_FROM_END is N.
VECTORS_FLIP_SECTION ?= MBIST_STATUS after all 24 macros
VECTORS_FLIP_FROM_END ?= 1

test-vectors-fail: test-vectors-replay
	@set -e; run=$(VECTORS_DIR); \
	flipped=$$(python3 tests/vectors/flip_expected.py $(VECTORS_FILE) -o $$run/flipped.vec --section "$(VECTORS_FLIP_SECTION)" \
	  --from-end $(VECTORS_FLIP_FROM_END)); \
	echo "[test-vectors] flipped.vec: $$flipped"; \
	cycle=$$(echo "$$flipped" | sed -n 's/^cycle \([0-9]*\):.*/\1/p'); \
	set +e; \
	$(call vectors_replay,replay_flipped,$$run/flipped.vec,$(VECTORS_CLK_NS)); \
	if [ $$status -ne 0 ] && [ "$$last" = "VECTORS FAIL" ] && grep -q "^mismatch in tck cycle $$cycle: tdo" $$run/replay_flipped.log; then \
	  echo "[test-vectors] the flipped bit failed the replay at cycle $$cycle, as it must"; \
	else \
	  echo "[test-vectors] the replay did not fail at cycle $$cycle on the flipped file, see $$run/replay_flipped.log"; exit 1; fi

# MEMORY TEST GRADING
# Grades the memory test on the macro pin faults that scan capture leaves
# undetected. The list, fault list, grading and input sums are read from a
# passing scan-capture run of the same netlist.
MBIST_GRADE_DIR ?= $(BUILD)/mbist_grade
MBIST_GRADE_CAPTURE ?= $(BUILD)/scan_capture
MBIST_GRADE_FAULTS ?= sample
MBIST_GRADE_CONTROL ?= 286
MBIST_GRADE_RATIO ?= 14
MBIST_GRADE_TIMEOUT ?= 120
# Plusargs of every replay, the fault-free ones included (+mem_init_seed=N for
# random macro contents).
MBIST_GRADE_PLUSARGS ?=
# A job keeps about two cores busy with one simulation thread. The fault
# runs take no cache, because every netlist copy differs and the simulator
# keys its cache by the whole design.
MBIST_GRADE_JOBS ?= 2
# Macros with a vector file of their own; a design with fewer banks lists those it has.
MBIST_GRADE_MACROS ?= $(shell seq 0 23)

.PHONY: mbist-grade
mbist-grade:
	@test -n "$(VECTORS_KIT_MODELS)" || { echo "mbist-grade: no cell models"; exit 1; }
	@test -n "$(VECTORS_IDCODE)$(strip $(VECTORS_RTL))" || { echo "mbist-grade: no RTL files to read the IDCODE from"; exit 1; }
	@for file in $(VECTORS_NETLIST) $(VECTORS_KIT_MODELS) $(VECTORS_MACRO_MODELS) $(MBIST_GRADE_CAPTURE)/undetected.txt \
	  $(MBIST_GRADE_CAPTURE)/in/faults.txt $(MBIST_GRADE_CAPTURE)/grade.txt $(MBIST_GRADE_CAPTURE)/inputs.sha256; do \
	  test -s $$file || { echo "mbist-grade: no file $$file"; exit 1; }; done
	@grep -q 'CAPTURE PASS$$' $(MBIST_GRADE_CAPTURE)/result.txt \
	  || { echo "mbist-grade: no passing scan-capture run in $(MBIST_GRADE_CAPTURE)"; exit 1; }
	@set -eo pipefail; run=$$(realpath -m $(MBIST_GRADE_DIR)); \
	rm -rf $$run/in $$run/work $$run/vectors $$run/*.txt $$run/*.f; mkdir -p $$run/in $$run/vectors; \
	cp $(VECTORS_NETLIST) $$run/in/netlist.v; cp $(VECTORS_MACRO_MODELS) $$run/in/; \
	sha256sum $(VECTORS_NETLIST) $(VECTORS_MACRO_MODELS) tests/vectors/vectors_tb.sv > $$run/inputs.sha256; \
	echo "[mbist-grade] $(VECTORS_NETLIST) against $(MBIST_GRADE_CAPTURE)/undetected.txt in $$run"; \
	python3 tests/scan/lvt_models.py $(filter %.v,$(VECTORS_KIT_MODELS)) -o $$run/in/lvt_models.v; \
	printf '%s\n' --timescale 1ns/1ps -nospecify $(VECTORS_DEFINES) --top vectors_tb $(VECTORS_KIT_MODELS) $$run/in/lvt_models.v \
	  $(addprefix $$run/in/,$(notdir $(VECTORS_MACRO_MODELS))) $$run/in/netlist.v $(abspath tests/vectors/vectors_tb.sv) \
	  > $$run/vectors.f; \
	for macro in $(MBIST_GRADE_MACROS); do \
	  python3 $(VECTORS_GENERATOR) -o $$run/vectors/macro$$macro.vec --macro $$macro --ratio $(MBIST_GRADE_RATIO) \
	    $(VECTORS_IDCODE_ARGS) $(VECTORS_DOCS_ARGS) > /dev/null; done; \
	sed -n '/^# IDCODE/{s/^# /[mbist-grade] vectors: /p;q}' $$run/vectors/macro0.vec; \
	start=$$(date +%s); \
	python3 tests/vectors/mbist_faults.py --sim "$(VECTORS_SIM) -f {files} --threads 1 --build-threads 1" \
	  --sim-good "$(VECTORS_SIM) -f {files} --threads 1 --build-threads 1 --cache $$run/work/cache_good" \
	  --files $$run/vectors.f --netlist $$run/in/netlist.v \
	  --list $(MBIST_GRADE_CAPTURE)/undetected.txt --capture-faults $(MBIST_GRADE_CAPTURE)/in/faults.txt \
	  --capture-grade $(MBIST_GRADE_CAPTURE)/grade.txt --capture-inputs $(MBIST_GRADE_CAPTURE)/inputs.sha256 \
	  --vectors "$$run/vectors/macro{macro}.vec" --clk-ns $(VECTORS_CLK_NS) --tck-ns $(VECTORS_TCK_NS) \
	  --faults $(MBIST_GRADE_FAULTS) --control "$(MBIST_GRADE_CONTROL)" --jobs $(MBIST_GRADE_JOBS) \
	  --plusargs "$(MBIST_GRADE_PLUSARGS)" --timeout $(MBIST_GRADE_TIMEOUT) --work $$run/work -o $$run 2>&1 \
	  | sed 's/^/[mbist-grade] /'; \
	echo "[mbist-grade] $$(( $$(date +%s) - start )) s, see $$run/summary.txt and $$run/grade.txt"
