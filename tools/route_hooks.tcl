# commands of the router's own that the base route stage calls through these
# procedures, so that flow/route.tcl keeps to OpenROAD's commands

# ends a detailed route and returns the count of routing violations left
proc count_route_violations {} {
  return [finish_route]
}
