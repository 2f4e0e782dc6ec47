# RELEASE 1.5: THE 1.41 GHZ PART
# The 24-macro part at 709.2 ps, implemented from synthesis by the rules of
# the 1.5 GHz grade (grade/*.mk) with the released settings: RVT and LVT
# cells, the 1.0 floorplan and outline, the 1.1 scan stage with lockups on
# every long hop, and the 1.2 spare plan on its own placement. Its shift and
# capture modes leave scan_en free (scan_enable.sdc), in the flow's hold
# repair and in its configuration. Each p1410-X target runs the grade's
# target grade-X with these settings.
P1410 := build/p1410
P1410_ARGS = GRADE=$(P1410) GRADE_SETTING=1410 GRADE_DESIGN=$(ECO2_DESIGN) \
  GRADE_SIGNOFF_CONFIG=signoff/levee_rnk_1410.toml GRADE_SIGNOFF_OUT=p1410 \
  GRADE_FUNC_SDC=constraints/func.sdc GRADE_MBIST_SDC=constraints/mbist.sdc GRADE_SHIFT_SDC=constraints/scan_enable.sdc \
  GRADE_VTS="R L" \
  GRADE_PICTURE=runs/levee_rnk_1410_route.png GRADE_CLK_NS=0.7092 GRADE_RATIO=14 \
  GRADE_FOUR_STATE_RUNS="test=reset_core test=reset_ring test=reset_tap" \
  GRADE_NETLIST_CONTROL=286,319,117,157,17,77,37:missed,57:missed,97:missed

ifndef LEVEE_GRADE
p1410-%:
	@$(MAKE) --no-print-directory grade-$* $(P1410_ARGS)

# DROP-IN REFERENCE
# The 1.5 GHz grade takes the place of the 1.41 GHz part on the chip, and its
# configuration compares its outline, ports, pins and bump-facing supply
# layers with build/eco2/final.def, which is therefore a copy of this part's
# final DEF.
.PHONY: p1410-reference
p1410-reference:
	@$(MAKE) --no-print-directory p1410-gds
	@mkdir -p $(ECO2)
	@cmp -s $(P1410)/final.def $(ECO2)/final.def || cp $(P1410)/final.def $(ECO2)/final.def
endif
