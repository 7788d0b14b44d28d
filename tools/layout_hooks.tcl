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

# Repair buffers nets for the design rules and for timing alone. The layout
# tool also sharpens the edges of every net into or over a hardened block
# against its switching neighbours, which no constraint and no sign-off
# check asks for; at the top that took over 8,000 buffers on global routes.
proc repair_for_limits_only {} {
  set_signoff_parts -noise_cures 0
}

# A layer range for some nets alone, which the global and the detailed
# router both keep.
proc route_nets_on_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# The extraction rules that every later extraction of the session reads.
proc use_extraction_rules {path} {
  set_extraction_rules_file $path
}
