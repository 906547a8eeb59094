# routing asks that OpenROAD's own commands cannot express, through the router's per-net settings

# nets held to a range of layers, and within one call matched in length to MATCH um when given
proc route_nets_on_layers {nets layers {match ""}} {
  if {$match eq ""} {
    set_net_routing -layers $layers $nets
  } else {
    set_net_routing -layers $layers -match_length $match $nets
  }
}

# a net routed ahead of others and held under LENGTH um
proc route_net_first {net length} {
  set_net_routing -max_length $length $net
}
