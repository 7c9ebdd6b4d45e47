# a detailed route of what is not yet routed; the count of violations left
proc route_in_detail {} {
  lassign [split $::signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_time_limit $::route_time_limit -output_drc $::env(REPORT_DIR)/route_drc.rpt -verbose 1
  set violations [finish_route]
  utl::report "$violations routing violations"
  return $violations
}
