# Steps of the layout tool that OpenROAD has no command for. The flow's
# scripts call these procedures, so another tool can take their place here.

# Timing repair on extracted wires of a routed design, with the router's own
# incremental pass for the changed nets.
proc routed_timing_repair {args} {
  repair_routed_timing {*}$args
}

# Opens, dangling wires and unconnected pins of the routed design, as a count.
proc wiring_faults {} {
  return [check_wiring]
}
