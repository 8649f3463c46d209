# GLOBAL ROUTE ON A COPY WITHOUT SIGNAL WIRES
# Run in a process of its own (guides_from_copy in flow/routing.tcl) by
# rev A's ECO (flow/eco.tcl) and by rev B's (eco/revb.tcl), on the repaired
# and legalised database that a pass writes (COPY_GUIDES_DB). Every signal net except the clock tree's loses
# its wires here, the whole design is routed globally as the route stage
# routes it, and the guides go to COPY_GUIDES_OUT. The pass reads them onto
# its own database, where the nets that it left alone keep their wires, so
# the detailed route takes the new guides only for the changed nets.
# On the routed database the global router counts the kept wires against its
# capacity: R34's rev B trial routed net60 by way of the top edge and missed
# setup by 2.303 ns, and an incremental global route gave R35's ECO 15 nets
# with guides deep inside a macro; sign-off then read 147 shorts on six nets,
# 111 of them into the macros. Probes on R34's final database with rev B's repair
# (record R35): 82 of the 900 changed nets had guides over twice their
# half-perimeter plus 200 um on the routed database, 9 on this copy.
source flow/setup.tcl
source flow/routing.tcl

foreach name {COPY_GUIDES_DB COPY_GUIDES_OUT} {
  if {![info exists ::env($name)]} { error "copy_guides: $name is not set" }
}
read_stage $::env(COPY_GUIDES_DB)
set block [ord::get_db_block]
set stripped 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} { continue }
  odb::dbWire_destroy $wire
  incr stripped
}
puts "GUIDES wires taken off $stripped signal nets of the copy"
set_routing_resources
global_route -congestion_iterations 100 -allow_congestion \
  -congestion_report_file [file rootname $::env(COPY_GUIDES_OUT)]_congestion.rpt
write_guides $::env(COPY_GUIDES_OUT)
puts "GUIDES written to [file tail $::env(COPY_GUIDES_OUT)]"

