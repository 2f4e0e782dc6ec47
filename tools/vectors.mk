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

# The cell and macro models are those of the scan shift run.
VECTORS_KIT_MODELS ?= $(SCAN_KIT_MODELS)
VECTORS_MACRO_MODELS ?= $(SCAN_MACRO_MODELS)

.PHONY: test-vectors test-vectors-replay test-vectors-fail

test-vectors:
	@mkdir -p $(dir $(VECTORS_FILE))
	@python3 tests/vectors/make_vectors.py -o $(VECTORS_FILE) --macro $(VECTORS_MACRO) --ratio $(VECTORS_RATIO) \
	  | sed 's/^/[test-vectors] /'; exit $${PIPESTATUS[0]}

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
	printf '%s\n' --timescale 1ns/1ps -nospecify --top vectors_tb \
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
# name that cycle. The bit is the last done bit of the final status read.
VECTORS_FLIP_SECTION ?= MBIST_STATUS after all 24 macros

test-vectors-fail: test-vectors-replay
	@set -e; run=$(VECTORS_DIR); \
	flipped=$$(python3 tests/vectors/flip_expected.py $(VECTORS_FILE) -o $$run/flipped.vec --section "$(VECTORS_FLIP_SECTION)"); \
	echo "[test-vectors] flipped.vec: $$flipped"; \
	cycle=$$(echo "$$flipped" | sed -n 's/^cycle \([0-9]*\):.*/\1/p'); \
	set +e; \
	$(call vectors_replay,replay_flipped,$$run/flipped.vec,$(VECTORS_CLK_NS)); \
	if [ $$status -ne 0 ] && [ "$$last" = "VECTORS FAIL" ] && grep -q "^mismatch in tck cycle $$cycle: tdo" $$run/replay_flipped.log; then \
	  echo "[test-vectors] the flipped bit failed the replay at cycle $$cycle, as it must"; \
	else \
	  echo "[test-vectors] the replay did not fail at cycle $$cycle on the flipped file, see $$run/replay_flipped.log"; exit 1; fi
