# ROUTED REPAIR
# repair_routed_timing repairs setup and hold on exactly extracted wires and
# routes the changed nets again after each round.
repair_routed_timing \
  -setup_margin 0 \
  -hold_margin $routed_hold_margin \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules -exact] \
  -route_args [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer]
