source flow/setup.tcl
source flow/routing.tcl
read_stage $build/cts.odb
set block [ord::get_db_block]

set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
set ::flow_scan_en_free 1
set ::clock_tree_built 1
estimate_parasitics -placement
source flow/flc_func.sdc

# GLOBAL ROUTE
# Clocks may use met2, because the south band's branches cross the lower
# macro row in the gaps, where met4 alone left them overflowing (run R14).
set_routing_resources
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# A first pass may be taken to the end with overflow and a setup miss, when
# ROUTE_DIRTY is set. It skips the repair at global route and antenna
# repair, and detailed routing stops after 30 rounds.
set dirty [expr {[info exists ::env(ROUTE_DIRTY)] && $::env(ROUTE_DIRTY)}]

# ROUTE_ALLOW_OVERFLOW=1 keeps every repair but lets a route with overflow or
# a setup miss go on to detailed routing, for a full pass whose overflow is
# still open. The ECO stage then repairs on extracted parasitics.
set allow_overflow [expr {[info exists ::env(ROUTE_ALLOW_OVERFLOW)] && $::env(ROUTE_ALLOW_OVERFLOW)}]

# The first route may overflow on every pass. The repaired netlist is routed
# again below, and that route decides overflow.
pin_access
global_route -congestion_iterations 100 -allow_congestion \
  -congestion_report_file $build/route_congestion.rpt -verbose

estimate_parasitics -global_routing
set setup_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
puts "ROUTE global route: setup WNS at ss [format %.3f $setup_wns] ns"

# REPAIR AT GLOBAL ROUTE
# The resizer reroutes each net it changes. A bare -start_incremental resets
# the router to 50 congestion rounds with -allow_congestion off, and with
# overflow present the first pass of repair_design then had not ended after
# 45 minutes. With five rounds and congestion allowed, both rounds took
# 7 minutes on the R13 tree. Legalization moved some of the new buffers off
# the macros by up to 443 um, which cost 6 ns, and the second round mends it.
# The SRAM pin drivers are freed for the repair because repair_design must
# buffer the long nets into them (RSZ-3006 otherwise).
# Repaired to the limits themselves on these estimates, R43's routed
# database held 549 pins over the slew limit and 139 over capacitance on its
# SPEF (up to 3.23 ns at ss), and the ECO's first pass put 140 repeaters and
# 66 SRAM output buffers on them, 135 of which legalization then moved more
# than 20 um. Both rounds now repair with the 20% margins of the ECO, whose
# repair left 43 routed pins over where none left 185 (R30).
if {!$dirty} {
  set sram_drivers [get_cells sram_pin_driver_*]
  unset_dont_touch $sram_drivers
  foreach round {1 2} {
    global_route -start_incremental -allow_congestion -congestion_iterations 5
    repair_design -slew_margin 20 -cap_margin 20
    repair_timing -setup -setup_margin 0.05 -repair_tns 100
    repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
    detailed_placement -max_displacement [list $legal_reach $legal_reach]
    global_route -end_incremental -allow_congestion -congestion_iterations 5
    estimate_parasitics -global_routing
    set setup_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
    puts "ROUTE repair round $round: setup WNS at ss [format %.3f $setup_wns] ns"
  }
  set_dont_touch $sram_drivers
  foreach cell $sram_drivers {
    if {[get_property $cell ref_name] ne "sky130_fd_sc_hd__inv_16"} {
      error "route: repair resized the SRAM pin driver [get_full_name $cell]"
    }
  }

  set route_args [list -congestion_iterations 100 -congestion_report_file $build/route_congestion_repair.rpt -verbose]
  if {$allow_overflow} { lappend route_args -allow_congestion }
  if {[catch {global_route {*}$route_args} message]} {
    write_db $build/route_failed.odb
    error "route: global route did not converge ($message), see $build/route_congestion_repair.rpt"
  }
}

estimate_parasitics -global_routing
set setup_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
puts "ROUTE repaired: setup WNS at ss [format %.3f $setup_wns] ns"
report_tns -max -digits 3

# The route above is made afresh and takes other detours than the
# incremental rounds did (run R26: +0.063 to -0.905 ns at zero overflow). One
# more repair round runs on it, and its incremental route must clear every
# overflow again, since congestion is not allowed there.
if {!$dirty} {
  unset_dont_touch $sram_drivers
  # With ROUTE_ALLOW_OVERFLOW this round keeps the overflow that the route
  # above was allowed, instead of stopping on it
  set round_args [list -congestion_iterations 30]
  if {$allow_overflow} { lappend round_args -allow_congestion }
  global_route -start_incremental {*}$round_args
  repair_timing -setup -setup_margin 0.05 -repair_tns 100
  repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
  detailed_placement -max_displacement [list $legal_reach $legal_reach]
  if {[catch {global_route -end_incremental {*}$round_args} message]} {
    write_db $build/route_failed.odb
    error "route: the last repair round left overflow ($message)"
  }
  set_dont_touch $sram_drivers
  estimate_parasitics -global_routing
  set setup_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
  puts "ROUTE repair round 3: setup WNS at ss [format %.3f $setup_wns] ns"
}

# ANTENNAS
# The tie cells of the SRAMs' unused inputs stand up to 465 um from their
# pins, which lie on the core edge or between placement blockages. Diodes at
# those pins cannot be legalized (DPL-0036), so the tie nets are set
# dont_touch, and every dont_touch net is made special while the diodes go
# in. The tie nets are left for a placement fix and show in check_antennas.
if {!$dirty} {
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} continue
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match *conb* [[[$driver getInst] getMaster] getName]]} {
          $net setDoNotTouch 1
        }
      }
    }
  }

  # A diode for a gate in or beside the blocked gap rows finds no free site
  # (DPL-0036 three times in R35: on the input of an SRAM pin inverter in a
  # window, twice, and on south_gap0_clock at a delay stage under the
  # smoothed RAM). The gap blockages are lifted for the rest of the stage, as
  # the ECO lifts them.
  set lifted [lift_gap_blockages $block]
  puts "ROUTE $lifted placement blockages lifted for the antenna diodes"
  set held [lmap net [$block getNets] {expr {[$net isDoNotTouch] ? $net : [continue]}}]
  foreach net $held { $net setSpecial }
  # Legalizing the diodes moved logic of the north band across the upper
  # macro row (setup -0.82 -> -33.07 ns, run R15), so every placed cell is
  # locked while the diodes go in.
  set locked [lmap inst [$block getInsts] {expr {[$inst getPlacementStatus] eq "PLACED" ? $inst : [continue]}}]
  foreach inst $locked { $inst setPlacementStatus LOCKED }
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -allow_congestion
  foreach inst $locked { $inst setPlacementStatus PLACED }
  foreach net $held { $net clearSpecial }
  check_antennas

  estimate_parasitics -global_routing
  set setup_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
  puts "ROUTE antennas repaired: setup WNS at ss [format %.3f $setup_wns] ns"

  # The ECO stage repairs what the antenna reroute costs, on extracted
  # parasitics. A repair round here, between incremental global routes,
  # stopped with EST-0104 (inconsistent parasitics state) after the diodes
  # went in (run R17, first attempt).
}

# Detailed routing takes most of the run time, so a design that still misses
# setup by more than 0.7 ns stops here with its global route saved. This is
# judged after antenna repair, whose diodes and reroutes took the R13 tree
# from -0.42 to -2.70 ns.
if {$setup_wns < -0.7 && !$dirty && !$allow_overflow} {
  write_db $build/route_global.odb
  error "route: setup WNS [format %.3f $setup_wns] ns misses by more than 0.7 ns, detailed route not started"
}
check_placement -verbose

# DECAP AND FILL
# Placed before detailed routing, so the router sees the decap cells' metal.
# The conb_1 padding is for logic neighbours only and would fail the fill.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
set fill_masters {
  sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
  sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
filler_placement $fill_masters
global_connect
check_placement

write_db $build/route_global.odb

source flow/droute.tcl
