# HAND-OFF VIEWS OF THE EIGHT-DOCUMENT DERIVATIVE
# The views of release 1.3 (views, check-views) on the derivative's final
# database, top cell levee_rnk_d8: GDS, LEF, the scan-inserted netlist with
# and without supplies, SPEF, and for each mode its SDC as the timer writes it
# and a timing model at SS and at FF, each in a session of its own. The
# modes read the derivative's constraint files, the sessions its settings
# (LEVEE_PART=d8), and the check its configuration and cell LEFs. The chain
# list is traced in the routed database by the abstract session.
#
# The TAP and memory-test vector files at ratios 1 and 14 go with the views.
# They are written and replayed, with their failing copies and the IDCODE
# check, by d8-netlist-tests; d8-views copies them only where their replay
# passed on the netlist that the views were made from, and fails otherwise.
D8 ?= build/d8
D8_VIEWS_DIR ?= $(D8)/views
D8_VIEWS_WORK ?= $(D8)/views_work
D8_VIEWS_VECTORS ?= $(D8)/tests_netlist
D8_VIEWS_RATIOS := 1 14
D8_VIEWS_ARGS = LEVEE_PART=d8 BUILD=$(D8) DESIGN_JSON=d8/design.json VIEWS_TOP=levee_rnk_d8 \
  VIEWS_DIR=$(D8_VIEWS_DIR) VIEWS_WORK=$(D8_VIEWS_WORK) \
  VIEWS_SIGNOFF_CONFIG=signoff/levee_rnk_d8.toml VIEWS_CELL_LEFS="$(D8_LEFS)" \
  $(foreach mode,func shift capture mbist,VIEWS_SDC_$(mode)=constraints/$(mode)_d8.sdc)

.PHONY: d8-views
d8-views:
	$(MAKE) --no-print-directory views check-views $(D8_VIEWS_ARGS)
	@netlist=$$(sha256sum < $(D8)/final.v | cut -d' ' -f1); \
	for ratio in $(D8_VIEWS_RATIOS); do \
	  run=$(D8_VIEWS_VECTORS)/vectors_r$$ratio; file=$$run/levee_rnk_d8_tap.vec; \
	  test -s $$file && test -s $$run/result.txt && test -s $$run/inputs.sha256 || \
	    { echo "[d8-views] no vector file or replay result in $$run: run make d8-netlist-tests"; exit 1; }; \
	  tested=$$(awk '$$2 ~ /final\.v$$/ {print $$1}' $$run/inputs.sha256); \
	  [ "$$tested" = "$$netlist" ] || { echo "[d8-views] $$file was replayed on another netlist than $(D8)/final.v"; exit 1; }; \
	  grep -qx 'replay: exit 0, .* s, VECTORS PASS' $$run/result.txt && \
	  grep -qx 'replay_slow: exit 0, .* s, VECTORS PASS' $$run/result.txt && \
	  grep -qx 'replay_flipped: exit 1, .* s, VECTORS FAIL' $$run/result.txt || \
	    { echo "[d8-views] the replays in $$run/result.txt did not pass, or the failing copy did not fail"; exit 1; }; \
	  cp -p $$file $(D8_VIEWS_DIR)/levee_rnk_d8.tap_r$$ratio.vec; \
	  echo "[d8-views] $(D8_VIEWS_DIR)/levee_rnk_d8.tap_r$$ratio.vec: replayed on this netlist, its failing copy failed"; \
	done; \
	printf '%s\n' "" \
	  "levee_rnk_d8.tap_r1.vec               TAP and memory-test vectors at one core cycle a test-clock cycle, replayed on levee_rnk_d8.v" \
	  "levee_rnk_d8.tap_r14.vec              the same at 14 core cycles a test-clock cycle (the nominal clocks)" \
	  >> $(D8_VIEWS_DIR)/README.txt
