# Metal-only change: the router's antenna cure with metal bridges alone,
# since its default cure adds diodes and ties gates with an open output
proc route_changed_nets {args} {
  detailed_route {*}$args -bridge_antennas
}
