PYTHON ?= python3
SIM_DIR ?= build/sim
SIM_JOBS ?= 4

design_key = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print($(1))')

SIM_RTL := $(call design_key," ".join(d["files"]))
SIM_BENCH := $(call design_key," ".join(d["bench"]["files"]))
SIM_TOP := $(call design_key,d["bench"]["top"])
SIM_PERIOD := $(call design_key,d["clocks"][0]["period_ns"])
# the bench's own defines, as the sign-off passes them
SIM_DEFINES := $(call design_key," ".join("+define+%s=%s" % item for item in (d["bench"].get("defines") or {}).items()))
SIM_MODELS ?= tests/models/asap7_cells.sv tests/models/fakeram_256x128.sv tests/models/fakeregfile_128x64.sv
SIM_SOURCES := $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH)
SIM_BIN := $(SIM_DIR)/verilator/V$(SIM_TOP)

# one line a run: name, then plusargs with +period_ns added last
define SIM_RUNS_PY
import json
d = json.load(open("$(DESIGN_JSON)"))
for args in d["bench"]["plusargs"]:
    name = ",".join(word.lstrip("+") for word in args.split())
    print(name + "|" + args + " +period_ns=$(SIM_PERIOD)")
endef
export SIM_RUNS_PY

# a run passes when its last line before the simulator's own trailer is BENCH PASS
define SIM_RUN_LOOP
passed=0; failed=0; total_ms=0; \
while IFS='|' read -r name args; do \
  log=$(2)/$$name.log; \
  start=$$(date +%s%N); \
  $(1) $$args > $$log 2>&1; status=$$?; \
  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); total_ms=$$((total_ms + ms)); \
  last=$$(grep -v '^- ' $$log | grep -v '^\s*$$' | tail -n 1); \
  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
    passed=$$((passed + 1)); echo "pass  $$name  $${ms} ms  $$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
  else \
    failed=$$((failed + 1)); echo "FAIL  $$name  $${ms} ms  see $$log"; grep -m 5 'ERROR' $$log | sed 's/^/      /'; \
  fi; \
done; \
echo "$$passed passed, $$failed failed, $$total_ms ms of runs"; \
[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
endef

.PHONY: bench bench-build bench-poppy four-state cases model-test

bench-build: $(SIM_BIN)

$(SIM_BIN): $(SIM_SOURCES)
	@mkdir -p $(SIM_DIR)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(SIM_JOBS) $(SIM_DEFINES) \
	  --top-module $(SIM_TOP) -Mdir $(SIM_DIR)/verilator -o V$(SIM_TOP) $(SIM_SOURCES) > $(SIM_DIR)/verilator.log 2>&1 \
	  || (tail -n 30 $(SIM_DIR)/verilator.log; exit 1)

bench: $(SIM_BIN)
	@mkdir -p $(SIM_DIR)/runs
	@$(PYTHON) -c "$$SIM_RUNS_PY" | { $(call SIM_RUN_LOOP,$(SIM_BIN),$(SIM_DIR)/runs); }

POPPY_SIM = poppy sim -f $(SIM_DIR)/bench.f --threads $(SIM_JOBS) --cache $(SIM_DIR)/poppy-cache

$(SIM_DIR)/bench.f: FORCE
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' --timescale 1ns/1ps $(SIM_DEFINES) --top $(SIM_TOP) $(SIM_SOURCES) > $@

# the same runs in four states
bench-poppy: $(SIM_DIR)/bench.f
	@mkdir -p $(SIM_DIR)/runs-poppy
	@$(PYTHON) -c "$$SIM_RUNS_PY" | { $(call SIM_RUN_LOOP,$(POPPY_SIM),$(SIM_DIR)/runs-poppy); }

# The reset runs in four states, where the bench fails on a control output that is unknown
# after a reset. Two-state Verilator cannot see these faults.
FOUR_STATE_RUNS := test=reset_core test=reset_ring test=reset_tap
empty :=
space := $(empty) $(empty)

four-state: $(SIM_DIR)/bench.f
	@mkdir -p $(SIM_DIR)/runs-four-state
	@$(PYTHON) -c "$$SIM_RUNS_PY" | grep -E '^($(subst $(space),|,$(FOUR_STATE_RUNS)))\|' > $(SIM_DIR)/four-state.runs || true
	@[ $$(wc -l < $(SIM_DIR)/four-state.runs) -eq $(words $(FOUR_STATE_RUNS)) ] \
	  || { echo "four-state: $(DESIGN_JSON) does not list every run of $(FOUR_STATE_RUNS)"; exit 1; }
	@{ $(call SIM_RUN_LOOP,$(POPPY_SIM),$(SIM_DIR)/runs-four-state); } < $(SIM_DIR)/four-state.runs

.PHONY: FORCE
FORCE:

cases:
	$(PYTHON) model/make_cases.py

model-test:
	$(PYTHON) model/test_model.py
