# ROUTING RESOURCES
# Global route holds back part of each layer for what it does not model (pin
# landings on met1, via access and strap via stacks on met2, spacing near
# macro edges and strap pads on met3 and met4). The shares are the highest of
# three sets tried on run R21's tree that left global route nearly clear; the
# specification gives the derivation and the three results.
proc set_routing_resources {} {
  set_routing_layers -signal met1-met4 -clock met2-met4
  set_global_routing_layer_adjustment met1 0.30
  set_global_routing_layer_adjustment met2 0.20
  set_global_routing_layer_adjustment met3 0.05
  set_global_routing_layer_adjustment met4 0.0
}
