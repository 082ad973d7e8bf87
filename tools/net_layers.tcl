# the router keeps the given nets on a range of layers in its estimates and routes
proc net_layers {layers nets} {
  set_net_routing -layers $layers [get_nets $nets]
}
