# Pin access probe: the turned phasor RAMs' met4 pins on a cut-down database.
# From a global-route database (PROBE_DB), keeps only the two phasor RAMs,
# the signal nets on their pins within 3 um of their west edges, and the
# cells on those nets; routes them again for eight rounds, and writes the
# router's report (PROBE_DIR/probe_drc.rpt) and the routed database
# (PROBE_DIR/probe.odb). With PROBE_PATCH=1 it reads that database instead
# and does what the ECO stage does: patches (flow/pin_patch.tcl), removes
# the wires that come too near a patch (not with PROBE_KEEP_NEIGHBOURS=1),
# routes eight rounds, which reads the patches, and patches what that route
# left (PROBE_DIR/probe_patched.odb). PROBE_CHECK names a database for the
# router's checker, which must run in a session of its own: after
# detailed_route in the same session it reports the router's state, not the
# database's.
set dir $::env(PROBE_DIR)
file mkdir $dir
if {[info exists ::env(PROBE_PATCH)] && $::env(PROBE_PATCH)} {
  source flow/pin_patch.tcl
  source flow/routing.tcl
  read_db $dir/probe.odb
  set_routing_resources
  set block [ord::get_db_block]
  lassign [patch_thin_pin_overlaps $block $dir/probe_drc.rpt] patched unpatched
  puts "PROBE $patched patches ahead of the route, $unpatched NS Metal markers on met4 left unpatched"
  if {![info exists ::env(PROBE_KEEP_NEIGHBOURS)] || !$::env(PROBE_KEEP_NEIGHBOURS)} {
    puts "PROBE wires of [clear_patch_neighbours $block] nets near the patches removed"
  }
  detailed_route -output_drc $dir/probe_route2_drc.rpt -droute_end_iter 8 -verbose 0
  lassign [patch_thin_pin_overlaps $block $dir/probe_route2_drc.rpt] patched unpatched
  puts "PROBE $patched patches after it, $unpatched NS Metal markers on met4 left unpatched"
  write_db $dir/probe_patched.odb
  exit
}
if {[info exists ::env(PROBE_CHECK)]} {
  read_db $::env(PROBE_CHECK)
  drt::check_drc -output_file $dir/probe_check_drc.rpt
  exit
}
source flow/routing.tcl
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set keep_nets [dict create]
set keep_insts [dict create]
foreach name {u_demod.u_raw_ram.u_macro u_smoother.u_smooth_ram.u_macro} {
  set macro [$block findInst $name]
  if {$macro eq "NULL"} { error "probe: no $name" }
  dict set keep_insts $name 1
  set west [[$macro getBBox] xMin]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[[$iterm getBBox] xMin] > $west + 3000} continue
    dict set keep_nets [$net getName] 1
    foreach other [$net getITerms] { dict set keep_insts [[$other getInst] getName] 1 }
  }
}
puts "PROBE [dict size $keep_nets] nets, [dict size $keep_insts] instances kept"
foreach net [$block getNets] { $net setDoNotTouch 0 }
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
  if {![dict exists $keep_insts [$inst getName]]} { odb::dbInst_destroy $inst }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![dict exists $keep_nets [$net getName]]} { odb::dbNet_destroy $net }
}
# PROBE_SHIFT_Y moves both RAMs up by that many nm after the cut, to judge
# a floorplan that puts their edge pins' centres on the met3 tracks
if {[info exists ::env(PROBE_SHIFT_Y)] && $::env(PROBE_SHIFT_Y) != 0} {
  foreach name {u_demod.u_raw_ram.u_macro u_smoother.u_smooth_ram.u_macro} {
    set macro [$block findInst $name]
    lassign [$macro getLocation] x y
    $macro setPlacementStatus PLACED
    $macro setLocation $x [expr {$y + $::env(PROBE_SHIFT_Y)}]
    $macro setPlacementStatus FIRM
  }
  puts "PROBE both RAMs moved up by $::env(PROBE_SHIFT_Y) nm"
}
set_routing_resources
pin_access
global_route -allow_congestion
detailed_route -output_drc $dir/probe_drc.rpt -droute_end_iter 8 -verbose 0
write_db $dir/probe.odb
