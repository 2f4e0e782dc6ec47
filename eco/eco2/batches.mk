# BATCHES IN FLIGHT
# The testbench run that holds four batches in flight, on a patched copy of
# its own, so that it does not share build/eco2/src with other runs.
ECO2_BATCHES := $(ECO2)/batches
ECO2_BATCHES_RUNS := +test=batches
ECO2_MODEL_FILES := $(patsubst $(ECO2_SRC)/%,%,$(ECO2_MODELS))
HAND_MUTANTS := python3 tests/mutants/eco2/hand_mutants.py --design $(ECO2_DESIGN) --root $(ECO2_SRC)

define eco2_patched_copy
	@rm -rf $(1)
	@mkdir -p $(1)/tests
	@cp -r rtl tb $(1)/
	@cp -r tests/models tests/vectors $(1)/tests/
	@for patch in $(ECO2_PATCHES); do \
	  patch -p1 --batch --quiet -d $(1) < $$patch || { echo "eco2: $$patch does not apply"; exit 1; }; \
	done
	@find $(1) -name '*.orig' -o -name '*.rej' | grep . && { echo "eco2: patch left rejects"; exit 1; } || true
	@touch $(1)/patched
endef

.PHONY: eco2-batches
eco2-batches: $(ECO2_BATCHES)/src/patched
	@$(HAND_MUTANTS) --write-design $(ECO2_BATCHES)/design.json --src $(ECO2_BATCHES)/src --runs "$(ECO2_BATCHES_RUNS)"
	@$(MAKE) --no-print-directory bench DESIGN_JSON=$(ECO2_BATCHES)/design.json SIM_DIR=$(ECO2_BATCHES)/sim \
	  SIM_MODELS="$(addprefix $(ECO2_BATCHES)/src/,$(ECO2_MODEL_FILES))"
	@grep -h -E '^(four batches|batch [0-9]+ started|largest number|BATCH_CYCLES read)' $(ECO2_BATCHES)/sim/runs/*.log

$(ECO2_BATCHES)/src/patched: $(ECO2_PATCHES) $(wildcard rtl/*.sv tb/*.sv tests/models/*.sv tests/vectors/*)
	@echo "$(ECO2_PATCHES)" | grep -q eco/eco2/tb_batches.patch || { echo "eco2: eco/eco2/tb_batches.patch is missing"; exit 1; }
	$(call eco2_patched_copy,$(ECO2_BATCHES)/src)

# HAND MUTANTS
# Each patch of tests/mutants/eco2 is applied to its own copy of the patched
# sources, which the simulator builds and runs on the runs that the patch
# names. A survivor fails the target unless the record lists it under
# "Argued survivors". Four mutants build at once, each on one job.
ECO2_MUTANTS := $(ECO2)/mutants
ECO2_MUTANT_PATCHES ?= tests/mutants/eco2
ECO2_MUTANT_RECORD ?= runs/batches.rst
ECO2_MUTANT_JOBS ?= 4
HAND_MUTANTS_RUN = $(HAND_MUTANTS) --base $(ECO2_MUTANTS)/src --models "$(ECO2_MODEL_FILES)" --jobs $(ECO2_MUTANT_JOBS)

.PHONY: eco2-hand-mutants eco2-hand-mutants-fail
eco2-hand-mutants: $(ECO2_MUTANTS)/src/patched
	@start=$$(date +%s); \
	$(HAND_MUTANTS_RUN) --patches $(ECO2_MUTANT_PATCHES) --record $(ECO2_MUTANT_RECORD) --work $(ECO2_MUTANTS)/work; \
	status=$$?; echo "[hand mutants] $$(( $$(date +%s) - start )) s, report in $(ECO2_MUTANTS)/work/report.txt"; \
	exit $$status

$(ECO2_MUTANTS)/src/patched: $(ECO2_PATCHES) $(wildcard rtl/*.sv tb/*.sv tests/models/*.sv tests/vectors/*)
	$(call eco2_patched_copy,$(ECO2_MUTANTS)/src)

# The target must fail on bad input: a mutant whose removed line is not in the
# sources, a mutant without its comment line, and a record without the list of
# argued survivors. Each is found before anything is built.
ECO2_MUTANTS_BAD := $(ECO2)/mutants_bad

define hand_mutants_bad
	@if $(HAND_MUTANTS_RUN) --patches $(2) --record $(3) --work $(ECO2_MUTANTS_BAD)/work \
	  > $(ECO2_MUTANTS_BAD)/$(1).log 2>&1; then \
	  echo "[hand mutants] passed on bad input: $(1)"; exit 1; \
	fi
	@grep -q 'FAIL: .*$(4)' $(ECO2_MUTANTS_BAD)/$(1).log \
	  || { cat $(ECO2_MUTANTS_BAD)/$(1).log; echo "[hand mutants] failed on $(1), but not with '$(4)'"; exit 1; }
	@grep FAIL $(ECO2_MUTANTS_BAD)/$(1).log | cut -c1-160
endef

eco2-hand-mutants-fail: $(ECO2_MUTANTS)/src/patched
	@rm -rf $(ECO2_MUTANTS_BAD) && mkdir -p $(ECO2_MUTANTS_BAD)/context $(ECO2_MUTANTS_BAD)/comment
	@cp $(ECO2_MUTANT_PATCHES)/*.patch $(ECO2_MUTANTS_BAD)/context/
	@cp $(ECO2_MUTANT_PATCHES)/*.patch $(ECO2_MUTANTS_BAD)/comment/
	@first=$$(ls $(ECO2_MUTANT_PATCHES)/*.patch | head -1); name=$$(basename $$first); \
	sed '0,/^-[^-]/s/^\(-[^-].*\)$$/\1 moved/' $$first > $(ECO2_MUTANTS_BAD)/context/$$name; \
	tail -n +2 $$first > $(ECO2_MUTANTS_BAD)/comment/$$name; \
	! cmp -s $$first $(ECO2_MUTANTS_BAD)/context/$$name
	@grep -v '^Argued survivors$$' $(ECO2_MUTANT_RECORD) > $(ECO2_MUTANTS_BAD)/record.rst
	$(call hand_mutants_bad,context,$(ECO2_MUTANTS_BAD)/context,$(ECO2_MUTANT_RECORD),does not apply)
	$(call hand_mutants_bad,comment,$(ECO2_MUTANTS_BAD)/comment,$(ECO2_MUTANT_RECORD),the first line is not)
	$(call hand_mutants_bad,record,$(ECO2_MUTANT_PATCHES),$(ECO2_MUTANTS_BAD)/record.rst,no section)
	@echo "[hand mutants] failed on each bad input, as it must"
