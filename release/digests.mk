# RELEASE DIGESTS
# signoff/release_digests.txt holds the digests of the four final layouts and
# of the mode SDC of 1.0 and 1.2. release-digests writes it from the layouts
# under DIGESTS_BUILD and the constraints and settings of DIGESTS_COMMIT.
# check-digests holds the current layouts, and the SDC written now from the
# checkout's own constraints, to it.
DIGESTS_FILE := signoff/release_digests.txt
DIGESTS_COMMIT ?= c32f664
DIGESTS_BUILD ?= build
DIGESTS_WORK ?= build/digests
DIGESTS_JOBS ?= 2
DIGESTS_PART ?= all

.PHONY: release-digests check-digests
release-digests:
	python3 scripts/release_digests.py write --root $(DIGESTS_BUILD) --commit $(DIGESTS_COMMIT) \
	  --work $(DIGESTS_WORK) --jobs $(DIGESTS_JOBS) --output $(DIGESTS_FILE)

check-digests: $(BUILD)/final.gds $(ECO1)/final.gds $(SPARES)/final.gds $(ECO2)/final.gds
	python3 scripts/release_digests.py check --digests $(DIGESTS_FILE) --part $(DIGESTS_PART) \
	  --layout levee_rnk=$(BUILD) --layout eco1=$(ECO1) --layout spares=$(SPARES) --layout eco2=$(ECO2) \
	  --work $(DIGESTS_WORK) --jobs $(DIGESTS_JOBS)
