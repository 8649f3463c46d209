source flow/setup.tcl
read_stage $build/place.odb
set block [ord::get_db_block]

set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
set ::flow_scan_en_free 1
estimate_parasitics -placement
source flow/flc_func.sdc

puts "CTS placed: setup WNS [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"

# The clock net at the far end of a chain of buffers, or nothing where the
# chain passes a clock gate.
proc leaf_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [$net getName] }
    set master [[$driver getInst] getMaster]
    if {![regexp {__(clk)?buf_} [$master getName]]} { return "" }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

# SRAM CLOCK PINS
# The tree builder gives macro clock pins a shallow tree of their own, which
# clocks the SRAMs well ahead of the flops that feed them. Take the pins off
# the net here and hang each on the nearest register leaf once the tree is in.
# The 256x32 macros tie their unused port's clock low, which stays as it is.
set sram_pins [list]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^clk\d$} [[$iterm getMTerm] getName]]} { continue }
    if {![sta::is_clock [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]} { continue }
    set root [leaf_root $net]
    if {$root eq ""} { continue }
    lappend sram_pins [list $iterm $root]
    $iterm disconnect
  }
}
puts "CTS [llength $sram_pins] SRAM clock pins taken off the tree"

# CLOCK GATES
# A gate of drive 1 takes over a nanosecond at ss to drive its branch.
set strong_gate [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set gates 0
foreach inst [$block getInsts] {
  if {[regexp {__sdlclkp_[12]$} [[$inst getMaster] getName]]} {
    $inst swapMaster $strong_gate
    incr gates
  }
}
puts "CTS $gates clock gates sized to sdlclkp_4"

# CLOCK TREE
# Only the port nets get a tree. Each clock gate drives its 16 or 17 flops
# itself, and the gates are leaves beside the flops. Left to the tree
# builder, every gate got two buffer levels of its own, and the gated flops
# were the latest sinks by 1.1 ns (run R07).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

clock_tree_synthesis \
  -clk_nets {pix_clk hclk} \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -sink_clustering_enable \
  -repair_clock_nets \
  -apply_ndr none

# CLOCK PORT BUFFERS
# The tree's root buffers sit at the middle of their sinks, so each clock port
# would drive the whole trunk. A buffer at the pin takes the trunk instead,
# and repair_clock_nets splits it.
set dbu [$block getDbUnitsPerMicron]
foreach port {pix_clk hclk} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 10 * $dbu) / double($dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 10 * $dbu) / double($dbu)}]
  insert_buffer -net $port -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location [list $x $y] \
    -buffer_name ${port}_port_buffer -net_name ${port}_trunk
}
repair_clock_nets

# ROOT STAGES
# Each branch at a port buffer starts with a buffer that drives one buffer
# only: the register tree's root, and the first stage of the delay chain
# that matches the clock gates' branch to it. One stage comes out of each,
# which takes about 0.35 ns off every sink at ss (run R12).
foreach port {pix_clk hclk} {
  set port_buffer [[lindex [lmap load [[$block findNet $port] getITerms] {
    if {[$load isInputSignal]} { set load } else { continue } }] 0] getInst]
  set trunk [[$port_buffer findITerm X] getNet]
  foreach iterm [$trunk getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set stage [$iterm getInst]
    if {![regexp {__clkbuf_} [[$stage getMaster] getName]]} { continue }
    set next [[$stage findITerm X] getNet]
    set loads [lmap load [$next getITerms] { if {[$load isInputSignal]} { set load } else { continue } }]
    if {[llength $loads] != 1 || ![regexp {__clkbuf_} [[[[lindex $loads 0] getInst] getMaster] getName]]} { continue }
    set load [lindex $loads 0]
    $load disconnect
    $load connect $trunk
    puts "CTS [$stage getName] taken out of the $port trunk"
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $next
  }
}

# SRAM PINS ONTO REGISTER LEAVES
# A leaf is a net driven by a clock buffer that reaches flop clock pins and
# has the pin's clock net at the root of its chain, so it is never behind a
# clock gate. Each is kept with the places of its driver and flops, and a pin
# joins the leaf with the nearest of these, which adds the least wire.
set leaves [list]
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {__clkbuf_} [[[$driver getInst] getMaster] getName]]} { continue }
  set points [list [lrange [$driver getAvgXY] 1 2]]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {__s?e?df} [[[$iterm getInst] getMaster] getName]]} {
      lappend points [lrange [$iterm getAvgXY] 1 2]
    }
  }
  if {[llength $points] > 1} {
    lappend leaves [list $net [leaf_root $net] $points]
  }
}

foreach pin $sram_pins {
  lassign $pin iterm root
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign $leaf net leaf_root points
    if {$leaf_root ne $root} { continue }
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf of $root for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $best
  puts "CTS [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName], [format %.0f [expr {$best_distance / 1000.0}]] um from its nearest pin"
}

# CONSTRAINTS AFTER THE TREE
# at_mean_arrival moves to a register clock pin once clocks are propagated,
# so the mode SDC is read again before any repair.
set ::clock_tree_built 1
estimate_parasitics -placement
source flow/flc_func.sdc

puts "CTS after tree: setup WNS [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"
foreach corner {ss ff} {
  report_clock_latency -scenes $corner -digits 3
}

# TIMING REPAIR
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose

repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10 -verbose

# LEGALIZE
# The reach is widened as in placement, for the crowded pin end of the south band
detailed_placement -max_displacement {600 600}
check_placement -verbose
estimate_parasitics -placement

# REPORTS
# repair_timing names its hold buffers hold<N>
set hold_count 0
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} { continue }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold\d+$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
puts "CTS hold buffers $hold_count, [format %.1f $hold_area] um2, [format %.2f [expr {100.0 * $hold_area / $cell_area}]]% of [format %.0f $cell_area] um2 cell area"
foreach corner {ss ff} {
  report_clock_latency -scenes $corner -digits 3
  report_clock_skew -setup -scenes $corner -digits 3
  set scene [sta::find_scene $corner]
  puts "CTS $corner: setup WNS [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]] ns, TNS [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]] ns, worst hold [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]] ns"
}
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_design_area

write_db $build/cts.odb
