# Hold only: shift mode has a wide setup margin, and slew and capacitance were
# repaired in the route stage.
repair_routed_timing \
  -setup_margin 0 \
  -hold_margin $routed_hold_margin \
  -skip_design \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules -exact] \
  -route_args [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer]
