# REV B GLOBAL ROUTE ON A COPY WITHOUT SIGNAL WIRES
# Run by eco/revb.tcl in a process of its own, on the repaired and legalised
# database that each pass writes (revb_repaired.odb or revb2_repaired.odb,
# after REVB_PREFIX). Every signal net except the clock tree's loses its
# wires here, the whole design is routed globally as the route stage routes
# it, and the guides go to revb.guide or revb2.guide. eco/revb.tcl reads them
# onto its own database, where the nets that rev B left alone keep their
# wires, so the detailed route takes the new guides only for the changed
# nets.
# On the routed database the global router counts the kept wires against its
# capacity, and the changed nets that find no room go round: R34's rev B
# trial routed net60 by way of the top edge and missed setup by 2.303 ns.
# Probes on R34's final database with rev B's repair (record R35): 82 of the
# 900 changed nets had guides over twice their half-perimeter plus 200 um on
# the routed database, 9 on this copy.
source flow/setup.tcl
source flow/routing.tcl

set prefix [expr {[info exists ::env(REVB_PREFIX)] ? $::env(REVB_PREFIX) : "revb"}]
read_stage $build/${prefix}_repaired.odb
set block [ord::get_db_block]
set stripped 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} { continue }
  odb::dbWire_destroy $wire
  incr stripped
}
puts "REVB guides: wires taken off $stripped signal nets of the copy"
set_routing_resources
global_route -congestion_iterations 100 -allow_congestion \
  -congestion_report_file $build/${prefix}_congestion.rpt
write_guides $build/$prefix.guide
puts "REVB guides: written to $prefix.guide"
