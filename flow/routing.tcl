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

# GUIDES FROM A COPY WITHOUT SIGNAL WIRES
# Writes the repaired database as PREFIX_repaired.odb, routes a copy of it
# globally in a process of its own (flow/copy_guides.tcl says why) and reads
# the guides, PREFIX.guide, back onto this database. LABEL starts the error
# messages.
proc guides_from_copy {build prefix label} {
  write_db $build/${prefix}_repaired.odb
  set threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 1}]
  set log $build/${prefix}_guides.log
  file delete -force $build/$prefix.guide
  set ::env(COPY_GUIDES_DB) $build/${prefix}_repaired.odb
  set ::env(COPY_GUIDES_OUT) $build/$prefix.guide
  if {[catch {exec openroad -exit -no_init -threads $threads flow/copy_guides.tcl >& $log} message]} {
    error "$label: the global route of the copy failed ($message); see $log"
  }
  if {![file exists $build/$prefix.guide]} {
    error "$label: the global route of the copy wrote no guides; see $log"
  }
  read_guides $build/$prefix.guide
}
