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

# GAP BLOCKAGES
# The gap windows and the outer rows past the phasor RAMs are blocked to keep
# the placer's logic off the macros' edges. Cells placed after that (repair
# buffers, antenna diodes) need those rows, so the blockages are lifted. The
# strip across the whole core above slot A stays, because its routing cell
# has no vertical capacity. Returns the number lifted.
proc lift_gap_blockages {block} {
  set core [$block getCoreArea]
  set lifted 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= [$core xMin] && [$box xMax] >= [$core xMax]} continue
    odb::dbBlockage_destroy $blockage
    incr lifted
  }
  return $lifted
}
