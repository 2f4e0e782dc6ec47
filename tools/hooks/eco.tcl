# Hold, slew and capacitance in shift mode. The functional mode holds scan_en
# at 0 by case analysis, so the route stage's repair of slew and capacitance
# sees no transition on the scan-enable nets; here, with scan_en free in test
# mode, repair_design also runs where those nets break a limit. Shift mode has
# a wide setup margin.
repair_routed_timing \
  -setup_margin 0 \
  -hold_margin $routed_hold_margin \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules -exact] \
  -route_args [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer]
