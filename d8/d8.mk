# RELEASE 1.4: PATCHED SOURCES, MODEL AND EQUIVALENCE AT 16 DOCUMENTS
# The derivative's sources are a copy of the 1.2 patched sources with the
# function patch, switched by DOCS, and the top patch, which renames the top
# to levee_rnk_d8 with DOCS at 8. A second copy takes the function patch only,
# keeping the released top and DOCS at 16, for the proof that the patch
# changes nothing for the parts in service.
D8 := build/d8
D8_SRC := $(D8)/src
D8_SRC16 := $(D8)/src16
D8_EQUIV16 := $(D8)/equiv16
D8_PATCHES := d8/rtl.patch d8/top.patch $(wildcard d8/tb.patch d8/tests*.patch)
D8_SRC16_PATCHES ?= d8/rtl.patch
D8_SOURCES := $(ECO2_PATCHES) $(wildcard rtl/*.sv tb/*.sv tests/models/*.sv tests/vectors/*)
# As for 1.2, a patch that applies with an offset leaves a backup, which the
# copy refuses, unless the flags allow it.
D8_PATCH_FLAGS ?=

.PHONY: d8-src d8-src16 d8-model-test d8-check-equiv-16 d8-check-equiv-16-fail

# PATCHED SOURCES
# $(1) is the copy, $(2) its patches after those of 1.2.
define d8_patched_copy
	@rm -rf $(1)
	@mkdir -p $(1)/tests
	@cp -r rtl tb $(1)/
	@cp -r tests/models tests/vectors $(1)/tests/
	@find $(1) -name '*.orig' -delete
	@for patch in $(ECO2_PATCHES) $(2); do \
	  patch -p1 --batch --quiet $(D8_PATCH_FLAGS) -d $(1) < $$patch || { echo "d8: $$patch does not apply to $(1)"; exit 1; }; \
	done
	@find $(1) -name '*.orig' -o -name '*.rej' | grep . && { echo "d8: patch left rejects in $(1)"; exit 1; } || true
	@touch $(1)/patched
endef

d8-src: $(D8_SRC)/patched
$(D8_SRC)/patched: $(D8_PATCHES) $(D8_SOURCES)
	$(call d8_patched_copy,$(D8_SRC),$(D8_PATCHES))
	@test -s $(D8_SRC)/rtl/levee_rnk_d8.sv -a ! -e $(D8_SRC)/rtl/levee_rnk.sv -a -s $(D8_SRC)/tests/models/fakeram_256x64.sv \
	  || { rm -f $@; echo "d8: $(D8_SRC) lacks levee_rnk_d8.sv or the 256x64 model, or keeps levee_rnk.sv"; exit 1; }

d8-src16: $(D8_SRC16)/patched
$(D8_SRC16)/patched: $(D8_SRC16_PATCHES) $(D8_SOURCES)
	$(call d8_patched_copy,$(D8_SRC16),$(D8_SRC16_PATCHES))

# MODEL
d8-model-test:
	$(PYTHON) model/test_model.py --docs 8

# EQUIVALENCE AT 16 DOCUMENTS
# The 16-document copy is synthesized with the released script and settings
# and proved equal to the 1.2 patched RTL, from which the proof synthesizes
# its reference. The patch puts each store macro one generate block deeper
# (g_wide), and the proof pairs macros by instance name, so the netlist copy
# takes the released names of exactly the eight store macros first.
D8_STORE_MACROS := fs_e0 fs_e1 fs_o0 fs_o1 lv_e0 lv_e1 lv_o0 lv_o1

# $(1) is the patched copy, $(2) the build folder.
define d8_synth16
	@rm -rf $(2)
	@mkdir -p $(2)/logs
	@echo "[d8 synth16] $(SYNTH_RUN) on $(1)"
	@start=$$(date +%s); \
	if env -u LEVEE_PART -u LEVEE_GRADE STAGE_DIR=$(2) STAGE_SDC=constraints/func.sdc \
	  RTL_FILES="$(patsubst $(ECO2_SRC)/%,$(1)/%,$(ECO2_RTL_FILES))" $(SYNTH_RUN) > $(2)/logs/synth.log 2>&1; then \
	  echo "synth $$(( $$(date +%s) - start )) s" > $(2)/logs/synth.time; \
	else \
	  tail -20 $(2)/logs/synth.log; echo "[d8 synth16] failed, see $(2)/logs/synth.log"; exit 1; \
	fi
	@sed -E 's/^(  fakeram_256x128 \\u_core\.u_(fs|lv)_[eo][01])\.g_wide(\.u_macro )/\1\3/' $(2)/synth.v > $(2)/synth_paired.v
	@renamed=$$(grep -c -E '^  fakeram_256x128 \\u_core\.u_(fs|lv)_[eo][01]\.u_macro ' $(2)/synth_paired.v); \
	left=$$(grep -c 'g_wide\|g_narrow' $(2)/synth_paired.v); \
	if [ "$$renamed" != 8 ] || [ "$$left" != 0 ]; then \
	  echo "[d8 synth16] $$renamed of 8 store macros take their released names, $$left generate names left"; exit 1; \
	fi
endef

$(D8_EQUIV16)/synth_paired.v: $(D8_SRC16)/patched tools/synth.tcl flow/settings.tcl constraints/func.sdc $(SDC_FILES)
	$(call d8_synth16,$(D8_SRC16),$(D8_EQUIV16))

d8-check-equiv-16: $(D8_EQUIV16)/synth_paired.v $(ECO2_SRC)/patched
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory equiv NETLIST=$(D8_EQUIV16)/synth_paired.v RTL_FILES="$(ECO2_RTL_FILES)" \
	  EQUIV_STAGES=$(D8_EQUIV16)/stages EQUIV_DIR=$(D8_EQUIV16)/equiv DESIGN_JSON=$(ECO2_DESIGN) || exit 1; \
	echo "[d8 equiv16] proved in $$(( $$(date +%s) - start )) s after synthesis"

# FAILING COPY
# The same proof on a 16-document copy whose IDCODE takes the derivative's
# part number must end in a difference (exit 1), not a pass or no answer.
D8_BAD16 := $(D8)/src16_idcode
D8_BAD16_BUILD := $(D8)/equiv16_idcode
d8-check-equiv-16-fail: $(D8_SRC16)/patched $(ECO2_SRC)/patched
	@rm -rf $(D8_BAD16)
	@cp -r $(D8_SRC16) $(D8_BAD16)
	@sed -i "s/(DOCS == 8) ? 16'h4C58 : 16'h4C52/(DOCS == 8) ? 16'h4C58 : 16'h4C58/" $(D8_BAD16)/rtl/lr_tap.sv
	@grep -q "16'h4C58 : 16'h4C58" $(D8_BAD16)/rtl/lr_tap.sv || { echo "[d8 equiv16 fail] the part number was not changed"; exit 1; }
	$(call d8_synth16,$(D8_BAD16),$(D8_BAD16_BUILD))
	@if $(MAKE) --no-print-directory equiv NETLIST=$(D8_BAD16_BUILD)/synth_paired.v RTL_FILES="$(ECO2_RTL_FILES)" \
	  EQUIV_STAGES=$(D8_BAD16_BUILD)/stages EQUIV_DIR=$(D8_BAD16_BUILD)/equiv DESIGN_JSON=$(ECO2_DESIGN); then \
	  echo "[d8 equiv16 fail] the proof passed a copy with the wrong part number"; exit 1; fi
	@grep -q ' exit 1,' $(D8_BAD16_BUILD)/equiv/synth_paired/result.txt \
	  || { echo "[d8 equiv16 fail] the proof gave no answer rather than a difference"; exit 1; }
	@echo "[d8 equiv16 fail] the difference was found, as it must be"
