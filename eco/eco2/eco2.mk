# PATCHED SOURCES OF THE PARTS IN SERVICE
# The 1.0 sources stay as they are. The 1.1, 1.2 and 1.5 patches are applied
# in turn to a copy, together with the macro models and the vector generator,
# whose March counts changed with the 1.2 element table. Every part in
# service is built from this copy; the derivative adds its own patches.
ECO2 := build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_DESIGN := eco/eco2/design.json
ECO2_PATCHES := eco/eco1/rtl.patch eco/eco1/tb.patch eco/eco2/rtl.patch \
  $(wildcard eco/eco2/tb.patch eco/eco2/tb_batches.patch eco/eco2/tests.patch) eco/r15/rtl.patch $(wildcard eco/r15/tb.patch)
ECO2_SIGNOFF_CONFIG := signoff/levee_rnk_1410.toml
# A patch that applies with an offset leaves a backup, which the copy
# refuses. The sign-off's fault builds, which change a model before the
# copy is made, allow offsets with --no-backup-if-mismatch, and backups that
# a fault patch leaves beside the sources are not copied.
ECO2_PATCH_FLAGS ?=
ECO2_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO2_DESIGN)"))["files"]))')
ECO2_MODELS := $(ECO2_SRC)/tests/models/asap7_cells.sv $(ECO2_SRC)/tests/models/fakeram_256x128.sv \
  $(ECO2_SRC)/tests/models/fakeregfile_128x64.sv
ECO2_MACRO_MODELS := $(ECO2_SRC)/tests/models/fakeram_256x128.sv $(ECO2_SRC)/tests/models/fakeregfile_128x64.sv
ECO2_GENERATOR := $(ECO2_SRC)/tests/vectors/make_vectors.py

.PHONY: eco2-src eco2-bench eco2-four-state

# PATCHED SOURCES
eco2-src: $(ECO2_SRC)/patched
$(ECO2_SRC)/patched: $(ECO2_PATCHES) $(wildcard rtl/*.sv tb/*.sv tests/models/*.sv tests/vectors/*)
	@rm -rf $(ECO2_SRC)
	@mkdir -p $(ECO2_SRC)/tests
	@cp -r rtl tb $(ECO2_SRC)/
	@cp -r tests/models tests/vectors $(ECO2_SRC)/tests/
	@find $(ECO2_SRC) -name '*.orig' -delete
	@for patch in $(ECO2_PATCHES); do \
	  patch -p1 --batch --quiet $(ECO2_PATCH_FLAGS) -d $(ECO2_SRC) < $$patch || { echo "eco2: $$patch does not apply"; exit 1; }; \
	done
	@find $(ECO2_SRC) -name '*.orig' -o -name '*.rej' | grep . && { echo "eco2: patch left rejects"; exit 1; } || true
	@touch $@

# FUNCTION
# The runs past the design check's twelve stand in the sign-off configuration
# as a second bench of the same testbench, and run here after the twelve. A
# run that names its own core clock period keeps it, since the first
# +period_ns wins.
eco2-bench: $(ECO2_SRC)/patched
	@$(MAKE) --no-print-directory bench DESIGN_JSON=$(ECO2_DESIGN) SIM_DIR=$(ECO2)/sim SIM_MODELS="$(ECO2_MODELS)"
	@printf '%s +period_ns=0.7092\n' \
	  'test=mbist,mbist_edges,watchdog_us=400|+test=mbist +mbist_edges +watchdog_us=400' \
	  'test=mbist,store_we_stuck=3|+test=mbist +store_we_stuck=3' \
	  'test=batches|+test=batches' \
	  'test=ring_reset_idle,period_ns=10.0|+test=ring_reset_idle +period_ns=10.0' \
	  'test=ring_reset_idle,period_ns=6.0|+test=ring_reset_idle +period_ns=6.0' \
	  'test=ring_reset_cut,period_ns=1.2,trials=200|+test=ring_reset_cut +period_ns=1.2 +trials=200' \
	  'test=ring_reset_cut,period_ns=2.5|+test=ring_reset_cut +period_ns=2.5' \
	  'test=ring_reset_cut,period_ns=6.0|+test=ring_reset_cut +period_ns=6.0' \
	  'test=ring_reset_cut,period_ns=10.0|+test=ring_reset_cut +period_ns=10.0' \
	  'test=lost_start_edge,period_ns=0.7092|+test=lost_start_edge +period_ns=0.7092' \
	  | { $(call SIM_RUN_LOOP,$(ECO2)/sim/verilator/Vlevee_rnk_tb,$(ECO2)/sim/runs); }

eco2-four-state: $(ECO2_SRC)/patched
	@$(MAKE) --no-print-directory four-state DESIGN_JSON=$(ECO2_DESIGN) SIM_DIR=$(ECO2)/sim SIM_MODELS="$(ECO2_MODELS)"

-include eco/eco2/batches.mk

# CI
.PHONY: eco2-check-function
eco2-check-function: $(ECO2_SRC)/patched
	signoff run $(ECO2_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci_eco2_function
