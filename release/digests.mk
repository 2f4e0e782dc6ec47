# RELEASE DIGESTS
# signoff/release_digests.txt holds the digests of the four final layouts of
# release 1.2 (1.0, 1.1, the base, 1.2) and of the mode SDC of 1.0 and 1.2;
# signoff/release_digests_1.3.txt those of the 1.5 GHz grade and
# signoff/release_digests_1.4.txt those of the derivative. release-digests
# writes one release's file from the layouts under DIGESTS_BUILD and the
# constraints and settings of DIGESTS_COMMIT. check-digests, check-digests-1.3
# and check-digests-1.4 hold the current layouts, and the SDC written now from
# the checkout's own constraints, to them.
DIGESTS_RELEASE ?= 1.2
DIGESTS_FILE = $(if $(filter 1.2,$(DIGESTS_RELEASE)),signoff/release_digests.txt,signoff/release_digests_$(DIGESTS_RELEASE).txt)
DIGESTS_COMMIT ?= $(if $(filter 1.2,$(DIGESTS_RELEASE)),c32f664,$(if $(filter 1.3,$(DIGESTS_RELEASE)),0d472e3,593769c))
DIGESTS_BUILD ?= build
DIGESTS_WORK ?= build/digests
DIGESTS_JOBS ?= 2
DIGESTS_PART ?= all

.PHONY: release-digests check-digests check-digests-1.3 check-digests-1.4
release-digests:
	python3 scripts/release_digests.py write --release $(DIGESTS_RELEASE) --root $(DIGESTS_BUILD) --commit $(DIGESTS_COMMIT) \
	  --work $(DIGESTS_WORK)/$(DIGESTS_RELEASE) --jobs $(DIGESTS_JOBS) --output $(DIGESTS_FILE)

check-digests: $(BUILD)/final.gds $(ECO1)/final.gds $(SPARES)/final.gds $(ECO2)/final.gds
	python3 scripts/release_digests.py check --release 1.2 --digests signoff/release_digests.txt --part $(DIGESTS_PART) \
	  --layout levee_rnk=$(BUILD) --layout eco1=$(ECO1) --layout spares=$(SPARES) --layout eco2=$(ECO2) \
	  --work $(DIGESTS_WORK)/1.2 --jobs $(DIGESTS_JOBS)

DIGESTS_GRADE ?= build/grade
check-digests-1.3: $(DIGESTS_GRADE)/final.gds
	python3 scripts/release_digests.py check --release 1.3 --digests signoff/release_digests_1.3.txt --part $(DIGESTS_PART) \
	  --layout grade=$(DIGESTS_GRADE) --work $(DIGESTS_WORK)/1.3 --jobs $(DIGESTS_JOBS)

DIGESTS_D8 ?= build/d8
check-digests-1.4: $(DIGESTS_D8)/final.gds
	python3 scripts/release_digests.py check --release 1.4 --digests signoff/release_digests_1.4.txt --part $(DIGESTS_PART) \
	  --layout d8=$(DIGESTS_D8) --work $(DIGESTS_WORK)/1.4 --jobs $(DIGESTS_JOBS)
