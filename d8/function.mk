# RELEASE 1.4: FUNCTION
# The bench is the locked testbench with the bench patches of 1.1, 1.2 and the
# derivative, as build/d8/src carries it. It takes the build's top, D, ID,
# IDCODE and built macros from the defines of the design file.
D8_DESIGN ?= d8/design.json
D8_SIGNOFF_CONFIG := signoff/levee_rnk_d8.toml
D8_SIM := $(D8)/sim
D8_MODELS := $(D8_SRC)/tests/models/asap7_cells.sv $(D8_SRC)/tests/models/fakeram_256x64.sv \
  $(D8_SRC)/tests/models/fakeram_256x128.sv $(D8_SRC)/tests/models/fakeregfile_128x64.sv
D8_BENCH16 := $(D8)/bench16
D8_DEFINES_16 := LEVEE_DUT=levee_rnk LEVEE_DOCS=16 LEVEE_ID=4C52_0310 LEVEE_IDCODE=34C5_2001 LEVEE_PRESENT=FF_FFFF \
  LEVEE_BANK=14
D8_ID_MUTANT := $(D8)/id_mutant

.PHONY: d8-bench d8-four-state d8-check-function d8-check-mutants d8-bench-16 d8-bench-id-mutant

# The runs past the design check's twelve, one line a run as the run loop
# reads them, from the [[extra_bench]] entries of a sign-off configuration.
define D8_EXTRA_RUNS_PY
import json, os, tomllib
with open(os.environ["RUNS_CONFIG"], "rb") as file:
    config = tomllib.load(file)
with open(os.environ["RUNS_DESIGN"]) as file:
    period = json.load(file)["clocks"][0]["period_ns"]
for bench in config.get("extra_bench", []):
    for args in bench["plusargs"]:
        name = ",".join(word.lstrip("+") for word in args.split())
        print(f"{name}|{args} +period_ns={period}")
endef
export D8_EXTRA_RUNS_PY

# $(1) sign-off configuration, $(2) design file, $(3) simulation folder
define d8_extra_runs
	@RUNS_CONFIG=$(1) RUNS_DESIGN=$(2) $(PYTHON) -c "$$D8_EXTRA_RUNS_PY" > $(3)/extra.runs
	@[ -s $(3)/extra.runs ] || { echo "d8: $(1) has no extra bench runs"; exit 1; }
	@{ $(call SIM_RUN_LOOP,$(3)/verilator/Vlevee_rnk_tb,$(3)/runs); } < $(3)/extra.runs
endef

# BENCH AT EIGHT DOCUMENTS
# The twelve runs of the design file, then the extra runs of the sign-off
# configuration. The bench binary does not see a change of the defines, so it
# is built again when the design file changes.
$(D8_SIM)/verilator/Vlevee_rnk_tb: $(D8_DESIGN)

d8-bench: $(D8_SRC)/patched
	@$(MAKE) --no-print-directory bench DESIGN_JSON=$(D8_DESIGN) SIM_DIR=$(D8_SIM) SIM_MODELS="$(D8_MODELS)"
	$(call d8_extra_runs,$(D8_SIGNOFF_CONFIG),$(D8_DESIGN),$(D8_SIM))

d8-four-state: $(D8_SRC)/patched
	@$(MAKE) --no-print-directory four-state DESIGN_JSON=$(D8_DESIGN) SIM_DIR=$(D8_SIM) SIM_MODELS="$(D8_MODELS)"

d8-check-function: $(D8_SRC)/patched
	signoff run $(D8_SIGNOFF_CONFIG) --only lock,design,bench -j 4 --out $(D8)/signoff/function

d8-check-mutants: $(D8_SRC)/patched
	signoff run $(D8_SIGNOFF_CONFIG) --only coverage,mutants -j 4 --out $(D8)/signoff/mutants

# PATCHED BENCH AT 16 DOCUMENTS
# The derivative's bench on the 1.2 patched RTL with the 1.2 values as
# explicit defines, the twelve runs and the 1.2 extra runs. Every run must
# pass, so the patch changes nothing that the bench checks at 16 documents.
$(D8_BENCH16)/sim/verilator/Vlevee_rnk_tb: $(D8_BENCH16)/design.json

$(D8_BENCH16)/design.json: $(ECO2_DESIGN) d8/bench_design.py FORCE
	@mkdir -p $(D8_BENCH16)/sim
	@$(PYTHON) d8/bench_design.py $(ECO2_DESIGN) -o $@.new --bench $(D8_SRC)/tb/levee_rnk_tb.sv \
	  $(addprefix --define ,$(D8_DEFINES_16))
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

d8-bench-16: $(ECO2_SRC)/patched $(D8_SRC)/patched $(D8_BENCH16)/design.json
	@$(MAKE) --no-print-directory bench DESIGN_JSON=$(D8_BENCH16)/design.json SIM_DIR=$(D8_BENCH16)/sim \
	  SIM_MODELS="$(ECO2_MODELS)"
	$(call d8_extra_runs,$(ECO2_SIGNOFF_CONFIG),$(D8_BENCH16)/design.json,$(D8_BENCH16)/sim)

# ID MUTANT
# A copy of the derivative's RTL whose ID reads D + 1 in its low byte
# (0x4C52_0309). The target passes only when the bench fails on it, and every
# failing run must show that ID among its errors, so that a build or start-up
# fault does not count as the catch.
D8_ID_FROM := 8'h03, 8'(DOCS)};
D8_ID_TO ?= 8'h03, 8'(DOCS + 1)};

d8-bench-id-mutant: $(D8_SRC)/patched
	@rm -rf $(D8_ID_MUTANT)
	@mkdir -p $(D8_ID_MUTANT)/sim
	@cp -r $(D8_SRC)/rtl $(D8_ID_MUTANT)/
	@sed -i "s/$(D8_ID_FROM)/$(D8_ID_TO)/" $(D8_ID_MUTANT)/rtl/lr_regs.sv
	@[ $$(diff $(D8_SRC)/rtl $(D8_ID_MUTANT)/rtl | grep -c '^>') = 1 ] \
	  || { echo "[d8 id mutant] the ID line of lr_regs.sv was not changed exactly once"; exit 1; }
	@$(PYTHON) d8/bench_design.py $(D8_DESIGN) -o $(D8_ID_MUTANT)/design.json --rtl $(D8_SRC)/rtl/ $(D8_ID_MUTANT)/rtl/
	@$(MAKE) --no-print-directory bench-build DESIGN_JSON=$(D8_ID_MUTANT)/design.json SIM_DIR=$(D8_ID_MUTANT)/sim \
	  SIM_MODELS="$(D8_MODELS)"
	@if $(MAKE) --no-print-directory bench DESIGN_JSON=$(D8_ID_MUTANT)/design.json SIM_DIR=$(D8_ID_MUTANT)/sim \
	  SIM_MODELS="$(D8_MODELS)" > $(D8_ID_MUTANT)/bench.txt 2>&1; then \
	  cat $(D8_ID_MUTANT)/bench.txt; echo "[d8 id mutant] the bench passed the mutant"; exit 1; fi
	@failed=$$(grep -c '^FAIL ' $(D8_ID_MUTANT)/bench.txt); \
	shown=$$(grep -l -E "^ERROR.*(ID reads 4c520309|register 00 reads 4c520309)" $(D8_ID_MUTANT)/sim/runs/*.log | wc -l); \
	echo "[d8 id mutant] $$failed of 12 runs failed on ID 0x4C52_0309, $$shown with the ID among their errors"; \
	[ "$$failed" -gt 0 ] && [ "$$shown" = "$$failed" ] \
	  || { grep -E '^(pass|FAIL) ' $(D8_ID_MUTANT)/bench.txt; echo "[d8 id mutant] not caught by the ID checks"; exit 1; }
