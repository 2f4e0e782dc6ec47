# Setup only: the hold buffers of the shift-mode ECO stay.
repair_routed_timing \
  -setup_margin 0 \
  -skip_hold \
  -skip_design \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules -exact] \
  -route_args [list -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer]
