# A run from the global-route database, when detailed routing alone changes
if {![info exists block]} {
  source flow/setup.tcl
  read_stage $build/route_global.odb
  set block [ord::get_db_block]
  set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
  set ::flow_scan_en_free 1
  set ::clock_tree_built 1
  source flow/flc_func.sdc
  set dirty [expr {[info exists ::env(ROUTE_DIRTY)] && $::env(ROUTE_DIRTY)}]
  set allow_overflow [expr {[info exists ::env(ROUTE_ALLOW_OVERFLOW)] && $::env(ROUTE_ALLOW_OVERFLOW)}]
  set fill_masters {
    sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
    sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
  }
}

# DETAILED ROUTE
set route_args [list \
  -output_drc $build/route_drc.rpt \
  -output_maze $build/route_maze.log \
  -verbose 1]
if {[info exists ::env(ROUTE_ITERATIONS)]} {
  lappend route_args -droute_end_iter $::env(ROUTE_ITERATIONS)
} elseif {$dirty} {
  lappend route_args -droute_end_iter 30
}
detailed_route {*}$route_args

# Diodes need free sites, so the fill comes out for each repair round. The
# tie nets held at global route are passed by again, and since they keep
# their violations, a round that adds no diode ends the repair. Each round
# is a whole detailed route, and so is the ECO stage after a pass with
# overflow, so such a pass leaves the rounds out.
for {set round 1} {!$dirty && !$allow_overflow && $round <= 3 && [check_antennas]} {incr round} {
  remove_fillers
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  set masters [lmap inst [$block getInsts] {[$inst getMaster] getName}]
  set diodes [llength [lsearch -all -exact $masters sky130_fd_sc_hd__diode_2]]
  set held [lmap net [$block getNets] {expr {[$net isDoNotTouch] ? $net : [continue]}}]
  foreach net $held { $net setSpecial }
  set locked [lmap inst [$block getInsts] {expr {[$inst getPlacementStatus] eq "PLACED" ? $inst : [continue]}}]
  foreach inst $locked { $inst setPlacementStatus LOCKED }
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30
  foreach inst $locked { $inst setPlacementStatus PLACED }
  foreach net $held { $net clearSpecial }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  filler_placement $fill_masters
  global_connect
  set masters [lmap inst [$block getInsts] {[$inst getMaster] getName}]
  if {[llength [lsearch -all -exact $masters sky130_fd_sc_hd__diode_2]] == $diodes} break
  detailed_route {*}$route_args
}

# CHECKS
check_antennas -report_file $build/route_antennas.rpt
set markers 0
if {[file exists $build/route_drc.rpt]} {
  set report [open $build/route_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} { incr markers }
  }
  close $report
}
puts "ROUTE $markers DRC markers after detailed route"
report_design_area

# extract_parasitics drops the router's patches, so the database is written
# before it.
write_db $build/route.odb

# EXTRACTED TIMING
# The calibre rules carry no via resistance. Use the kit's figures per cut.
set tech [ord::get_db_tech]
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
foreach {corner rules} {ss max ff min} {
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
  write_spef $build/route_$corner.spef
}
foreach corner {ss ff} {
  read_spef -corner $corner $build/route_$corner.spef
}

foreach corner {ss ff} {
  set scene [sta::find_scene $corner]
  puts "ROUTE $corner extracted: setup WNS [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]] ns, TNS [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]] ns, worst hold [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]] ns"
  report_clock_skew -setup -scenes $corner -digits 3
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
