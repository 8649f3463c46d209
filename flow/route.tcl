source flow/setup.tcl
read_stage $build/cts.odb
set block [ord::get_db_block]

set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
set ::flow_scan_en_free 1
set ::clock_tree_built 1
estimate_parasitics -placement
source flow/flc_func.sdc

# GLOBAL ROUTE
set_routing_layers -signal met1-met4 -clock met3-met4
# The south band has three route-cell rows, and with 45% of met1 held back
# the router ran some 50 nets straight over the macros instead of along it
# to a gap (run R12). met3 and met4 are held back not at all.
set_global_routing_layer_adjustment met1 0.20
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# A first pass may be taken to the end with overflow and a setup miss, when
# ROUTE_DIRTY is set. It skips the repair at global route and antenna
# repair, and detailed routing stops after 30 rounds.
set dirty [expr {[info exists ::env(ROUTE_DIRTY)] && $::env(ROUTE_DIRTY)}]

pin_access
set route_args [list -congestion_iterations 100 -congestion_report_file $build/route_congestion.rpt -verbose]
if {$dirty} { lappend route_args -allow_congestion }
if {[catch {global_route {*}$route_args} message]} {
  write_db $build/route_failed.odb
  error "route: global route did not converge ($message), see $build/route_congestion.rpt"
}

estimate_parasitics -global_routing
set setup_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
puts "ROUTE global route: setup WNS at ss [format %.3f $setup_wns] ns"

# REPAIR AT GLOBAL ROUTE
# On the R12 tree repair_design had not finished its first pass over the
# 41,651 nets after 45 minutes, so a first pass skips this repair.
if {!$dirty} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0.05 -repair_tns 100
  repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
  detailed_placement -max_displacement {600 600}
  global_route -end_incremental -congestion_report_file $build/route_congestion_repair.rpt
}

estimate_parasitics -global_routing
set setup_wns [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
puts "ROUTE repaired: setup WNS at ss [format %.3f $setup_wns] ns"
report_tns -max -digits 3

# Detailed routing takes most of the run time, so a design that still misses
# setup by more than 0.7 ns stops here with its global route saved.
if {$setup_wns < -0.7 && !$dirty} {
  write_db $build/route_global.odb
  error "route: setup WNS [format %.3f $setup_wns] ns misses by more than 0.7 ns, detailed route not started"
}

# ANTENNAS
# On the R13 tree the incremental route after the first 1,777 diodes had not
# ended in 15 minutes, so a first pass leaves antennas to sign-off.
if {!$dirty} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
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
