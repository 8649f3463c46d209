source flow/setup.tcl
source flow/routing.tcl
source flow/parasitics.tcl

set dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
set step_start [clock milliseconds]
proc step_done {name} {
  set now [clock milliseconds]
  puts "ECO step $name: [format %.1f [expr {($now - $::step_start) / 1000.0}]] s"
  set ::step_start $now
}

proc report_figures {label} {
  foreach {corner check} {ss max ff min} {
    set scene [sta::find_scene $corner]
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $check]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $check]]
    set kind [expr {$check eq "max" ? "setup" : "hold"}]
    puts "ECO $label: $kind at $corner WNS [format %.3f $worst] ns, TNS [format %.3f $total] ns"
  }

  # sta::max_fanout_violation_count crashes in this build, so the violators
  # are counted from the report instead.
  set file $::build/${::stage}_electrical_[string map {" " _ - ""} $label].rpt
  report_check_types -max_slew -max_capacitance -violators > $file
  set report [open $file]
  set counts [dict create slew 0 capacitance 0]
  set section ""
  foreach line [split [read $report] "\n"] {
    switch -glob -- $line {
      "max slew*" { set section slew }
      "max capacitance*" { set section capacitance }
      "*(VIOLATED)*" { if {$section ne ""} { dict incr counts $section } }
    }
  }
  close $report
  puts "ECO $label: [dict get $counts slew] slew and [dict get $counts capacitance] capacitance violators"
}

# DRIVERS OVER THE LIMITS
# repair_design judges a net by its own estimate, so a routed net that only
# its SPEF puts over the slew or capacitance limit stays as it is: 111 slew
# violators at ss came through every round of R30's ECO (scan-enable branches
# and nets loaded with antenna diodes, up to 2.58 ns). The driver of each such
# net takes the size of its own family with at least twice its drive, or the
# largest there is.
# A net with a load farther than FAR um from its driver is left to the split
# of far loads that follows: upsizing changes the net's pins, so the net
# loses its SPEF for an estimate, which the split then takes as met, and its
# wire is routed again. R37's second pass upsized place4129 (a scan-enable
# branch from the middle band to 15 flops along the south edge, 2.06 ns at
# its far pins on the first pass's SPEF) from clkbuf_8 to buf_12; its
# estimate passed, and the net came back from the route with 4,278 um of
# wire for 1,652 um at the route stage and 3.83 ns at ss.
proc upsize_electrical_drivers {report {far_um 150}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set handle [open $report]
  set pins [list]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} { lappend pins $pin }
  }
  close $handle
  set drivers [dict create]
  foreach pin $pins {
    set sta_pin [get_pins -quiet $pin]
    if {![llength $sta_pin]} { continue }
    set net [get_nets -quiet -of_objects $sta_pin]
    if {![llength $net]} { continue }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set upsized 0
  set long 0
  set far [expr {$far_um * [$block getDbUnitsPerMicron]}]
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { continue }
    set spread 0
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      lassign [split_loads_pin_xy $output] dx dy
      foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal]} continue
        lassign [split_loads_pin_xy $load] x y
        if {abs($x - $dx) + abs($y - $dy) > $far} { set spread 1 }
      }
    }
    if {$spread} { incr long; continue }
    set master [[$inst getMaster] getName]
    if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+?)_(\d+)$} $master -> family size]} { continue }
    if {[regexp {conb|diode|sdlclkp|df} $family]} { continue }
    set sizes [list]
    foreach lib [$db getLibs] {
      foreach candidate [$lib getMasters] {
        if {[regexp "^${family}_(\\d+)\$" [$candidate getName] -> other] && $other > $size} { lappend sizes $other }
      }
    }
    if {![llength $sizes]} { continue }
    set sizes [lsort -integer $sizes]
    set target [lindex $sizes end]
    foreach other $sizes {
      if {$other >= 2 * $size} { set target $other; break }
    }
    $inst swapMaster [$db findMaster ${family}_$target]
    incr upsized
  }
  puts "ECO [llength $pins] pins over a limit, [dict size $drivers] drivers, $upsized upsized, $long with a load over $far_um um away left to the split"
  return $upsized
}

proc net_pins {net} {
  set pins [list]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

# PASSES
# The first pass (ECO_STAGE=eco) starts from the routed database and the
# route stage's SPEF, and writes eco.odb with its own SPEF. A second pass
# (ECO_STAGE=eco2) runs the same repair on that database and its extracted
# SPEF, for the nets that the first pass's estimates judged met and its
# extraction did not (R32: 78 slew and 40 capacitance pins, and setup
# -0.106 ns at ss, after a first pass that ended at 0 slew violators and
# +0.237 ns on its estimates). A third pass (ECO_STAGE=eco3) repeats it on
# the second's database and SPEF: the nets that a pass changes are routed
# again on guides that do not know the other nets' wires, and some come
# back longer than their estimate (R37: 102 pins over a limit after the
# first pass's route, 30 after the second's, with the recovery path into
# u_hrst_pix at -0.292 ns and a scan-enable branch at 3.83 ns among them).
# Every file and new cell name carries the stage's name.
set stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "eco"}]
switch -- $stage {
  eco { set source route }
  eco2 { set source eco }
  eco3 { set source eco2 }
  default { error "eco: unknown ECO_STAGE $stage" }
}

# A restart from the database written ahead of detailed routing
set resume [expr {[info exists ::env(ECO_RESUME)] && $::env(ECO_RESUME)}]

if {!$resume} {
  read_stage $build/$source.odb
  set block [ord::get_db_block]
  set_dont_use $dont_use

  # CONSTRAINTS AND PARASITICS
  # On the source's SPEF, as sign-off reads them (flow/parasitics.tcl)
  set ::flow_scan_en_free 1
  set ::clock_tree_built 1
  read_constraints_on_spef {source flow/flc_func.sdc} \
    [list ss $build/${source}_ss.spef ff $build/${source}_ff.spef]
  step_done read
  report_figures "routed"

  # PIN EDGE PATCHES, FIRST PASS
  # Patched ahead of this stage's detailed route, which reads them. The
  # wires that a patch comes too near (a neighbour's via, or its own net's
  # shape across a notch) are removed, so that the route takes them round it
  # (the pin-access probe on R28's global route: 20 markers left after
  # patching alone, 9 after patch, route and patch, and none at the RAMs
  # once those wires are removed as well).
  # The second pass starts from patched wires, so it patches only after its
  # own route.
  source flow/pin_patch.tcl
  if {$stage eq "eco"} {
    lassign [patch_thin_pin_overlaps $block $build/route_drc.rpt] patched unpatched
    set cleared [clear_patch_neighbours $block]
    puts "ECO $patched pin edge patches ahead of the route, $unpatched NS Metal markers on met4 left unpatched, wires of $cleared nets near them removed"
  }

  # CELLS AND NETS BEFORE REPAIR
  set old_masters [dict create]
  foreach inst [$block getInsts] {
    dict set old_masters [$inst getName] [[$inst getMaster] getName]
  }
  set old_pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
    dict set old_pins [$net getName] [net_pins $net]
  }
  step_done snapshot

  # REPAIR
  set_routing_resources
  remove_fillers

  # Nets that repair changes are estimated from placement, and the others
  # keep their SPEF parasitics. With global-route estimates every repair move
  # reroutes the changed nets through all congestion rounds, which the R13
  # layout always uses up. Some R13 guides also miss a pin, and building a
  # buffer tree from them stops repair_design with RSZ-0074. Without any
  # source the changed nets are timed with no wire at all (EST-0027).
  est::set_parasitics_src placement

  # REPAIR AND LEGALIZATION, IN ROUNDS
  # Repair places its buffers along a net's route, over the macros and in
  # the blocked gaps too, and legalization then moves them to the nearest
  # free row. In R29's ECO, buffers on the smoothed RAM's read data nets were
  # put beside the RAM's east edge and moved up to 431 um, into the middle
  # band and along the south band: repair had judged them where it put them
  # (setup +0.053 ns), the routed result was -1.957 ns at ss, with a delay
  # cell driving the moved wire. So each round repairs, legalizes and
  # measures how far legalization moved the free cells. Moving a cell marks
  # its nets' estimates stale, and the next round's repair starts from the
  # legalized places. Rounds end when no free cell moved more than
  # ECO_MOVE_LIMIT um (default 20), or after ECO_REPAIR_ROUNDS (default 3).
  # The gap blockages sent R29's repair buffers on RAM pin nets to the
  # nearest open row, hundreds of um away, so they are lifted for the ECO's
  # legalization (flow/routing.tcl)
  set lifted [lift_gap_blockages $block]
  puts "ECO $lifted placement blockages lifted, [llength [$block getBlockages]] kept"

  # FAR CLOCK LOADS
  # flow/split_loads.tcl says why: dummy loads far from their leaf driver
  # are put beside it, and a leaf's flops over 300 um from its driver move
  # to the leaf of the same root whose driver is within 150 um of them. The
  # estimates of these clock nets read far below
  # the routed figures (0.08 ns slew at ss for the hclk leaf that routed at
  # 0.84 ns), so the extracted timing after the route is what judges them.
  source flow/split_loads.tcl
  set free_cells [dict create]
  foreach inst [place_far_dummy_loads 100] {
    dict set free_cells [$inst getName] 1
  }
  set sinks_moved [move_far_sinks_to_near_leaf 300 150]
  puts "ECO far clock loads: [dict size $free_cells] dummy loads and diodes moved beside their driver ([join [dict keys $free_cells] {, }]), $sinks_moved flops moved to a nearer leaf of their root"

  # RESET SYNCHRONIZER INPUTS
  # Off a delay cell that hold repair put ahead of the port's other loads
  # (flow/split_loads.tcl); the pins are those of the SDC's set_max_delay
  # from each reset port (flow/flc_func.sdc)
  foreach {port patterns} {
    hresetn {u_hrst_pix.stages*_reg/RESET_B}
    pix_rst_n {u_pix_rst.stages*_reg/RESET_B u_prst_h.stages*_reg/RESET_B}
  } {
    set names [lmap pin [get_pins $patterns] {get_full_name $pin}]
    foreach inst [isolate_delayed_port_pins $port $names sky130_fd_sc_hd__buf_12 ${stage}_reset] {
      dict set free_cells [$inst getName] 1
    }
  }

  # SOUTH-BAND LEAVES OF HCLK FROM ITS PORT
  # Fed from the port buffer's trunk along the south band through three
  # buffers, in place of the feeds down the gaps from the root in the middle
  # band (flow/split_loads.tcl says why). Probe on R47's route database,
  # with estimates for the changed nets and the route stage's SPEF for the
  # rest, late arrivals at ss: with one buffer the south flops came at
  # 0.857-0.907 ns and the middle band's at 1.109-1.290 (skew 0.515 ns),
  # with two at 1.062-1.113 (0.329), with three at 1.268-1.318 (0.315).
  # Estimates read the routed clock nets low (the middle band's flops at
  # 2.023-2.209 ns on the SPEF), and the trunk up gap 0, which only the
  # middle band's flops follow, is routed again in this pass, so the south
  # side takes three.
  # Later passes find the leaves fed from the band and change nothing.
  foreach inst [feed_south_leaves_from_port hclk sky130_fd_sc_hd__clkbuf_16 3 ${stage}_south_feed] {
    dict set free_cells [$inst getName] 1
  }

  # SLOW CLOCK NETS
  # A clkbuf_16 half way along each clock net with a load over 0.45 ns on
  # the SPEF, 10% inside the specification's 0.5 ns (flow/split_loads.tcl)
  set repeaters [repeat_slow_clock_nets {pix_clk hclk} 0.45 300 sky130_fd_sc_hd__clkbuf_16 ${stage}_clock_repeater]
  foreach inst $repeaters { dict set free_cells [$inst getName] 1 }
  puts "ECO slow clock nets: [llength $repeaters] buffers half way"

  # SRAM OUTPUTS OVER THEIR LIMIT BY THE SPEF
  # Buffered at the pin ahead of the repair, which would otherwise put its
  # own buffer on the net where its estimate says (flow/split_loads.tcl).
  # Those within 5% of the limit join them, since the violators report
  # leaves out the smallest excesses (flow/split_loads.tcl).
  set macro_nets [lindex [split_loads_macro_driven [split_loads_report_nets $build/${stage}_electrical_routed.rpt]] 0]
  set near_nets [list]
  foreach net [macro_outputs_near_limit $build/views 0.95] {
    if {[lsearch -exact $macro_nets $net] < 0} { lappend near_nets $net }
  }
  set macro_buffers [buffer_macro_outputs [concat $macro_nets $near_nets] sky130_fd_sc_hd__buf_4 ${stage}_macro_out]
  foreach name $::macro_outputs_moved { dict set free_cells $name 1 }
  puts "ECO SRAM outputs over a limit by the SPEF: [llength $macro_nets] nets, and [llength $near_nets] within 5% of it; $macro_buffers buffers added or moved to the pin"

  # LONG NETS OVER A LIMIT BY THE SPEF
  # Repeaters half way, ahead of the repair, which would otherwise resize
  # their drivers and judge them on estimates (flow/split_loads.tcl)
  set long_nets [lindex [split_loads_macro_driven [split_loads_report_nets $build/${stage}_electrical_routed.rpt]] 1]
  set long_repeaters [repeat_far_loads $long_nets sky130_fd_sc_hd__buf_8 ${stage}_repeat 400]
  puts "ECO long nets over a limit by the SPEF: [llength $long_repeaters] repeaters on [llength $long_nets] nets over a limit"

  # The limit that the SDC sets on data nets (flow/flc_func.sdc)
  set slew_limit 1.5

  set rounds [expr {[info exists ::env(ECO_REPAIR_ROUNDS)] ? $::env(ECO_REPAIR_ROUNDS) : 3}]
  set move_limit [expr {[info exists ::env(ECO_MOVE_LIMIT)] ? $::env(ECO_MOVE_LIMIT) : 20}]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set dbu [[$block getTech] getDbUnitsPerMicron]
  for {set round 1} {$round <= $rounds} {incr round} {
    # With no margin, 185 routed pins stayed over the limits on R30's final
    # database after the upsizing below; at 20% there were 43.
    repair_design -slew_margin 20 -cap_margin 20
    step_done "repair_design round $round"
    report_figures "repair_design round $round"
    upsize_electrical_drivers $build/${stage}_electrical_repair_design_round_$round.rpt
    report_figures "upsized round $round"
    # Nets over a limit by their SPEF that repair_design left as they are:
    # their far loads get a buffer of their own (flow/split_loads.tcl)
    lassign [split_loads_macro_driven [split_loads_report_nets $build/${stage}_electrical_upsized_round_$round.rpt]] macro_nets split_nets
    set macro_buffers [buffer_macro_outputs $macro_nets sky130_fd_sc_hd__buf_4 ${stage}_macro_out]
    foreach name $::macro_outputs_moved { dict set free_cells $name 1 }
    set split_repeaters [llength [repeat_far_loads $split_nets sky130_fd_sc_hd__buf_8 ${stage}_repeat 400]]
    set split_buffers [split_far_loads $split_nets sky130_fd_sc_hd__buf_8 ${stage}_split 150 150]
    puts "ECO round $round: $macro_buffers buffers at macro outputs, $split_repeaters repeaters and $split_buffers buffers for far loads on [llength $split_nets] other nets over a limit"
    report_figures "split round $round"

    # NETS OF THIS PASS NEAR THE SLEW LIMIT
    # Nets that this pass made or changed are timed on estimates, and the
    # estimates of long nets read low: after R33's second pass, whose repair
    # had left every estimate at or under 1.2 ns (its 20% margin), 32 pins
    # routed at 1.51 to 1.60 ns, on nets of its own repair buffers (net5131,
    # a scan-enable branch from wire5132 at the east edge along 950 um of the
    # band's south rows, and net4890 from wire4891 to a group of loads 900 um
    # west). So the far loads of each such net whose estimate exceeds two
    # thirds of the limit get a buffer of their own, as above. Nets that keep
    # their pins keep their extracted figures and are left out.
    set_max_transition [expr {$slew_limit * 2.0 / 3.0}] [current_design]
    set tight_report $build/${stage}_electrical_tight_round_$round.rpt
    report_check_types -max_slew -violators > $tight_report
    set_max_transition $slew_limit [current_design]
    set tight_nets [list]
    foreach net [split_loads_report_nets $tight_report] {
      set name [$net getName]
      if {[dict exists $old_pins $name] && [dict get $old_pins $name] eq [net_pins $net]} continue
      if {[$net isDoNotTouch]} continue
      lappend tight_nets $net
    }
    set tight_buffers [split_far_loads $tight_nets sky130_fd_sc_hd__buf_8 ${stage}_split 150 150]
    puts "ECO round $round: $tight_buffers buffers for far loads on [llength $tight_nets] nets of this pass over two thirds of the slew limit"
    report_figures "near-limit split round $round"

    # R30's ECO repaired to +0.053 ns at ss on estimates and routed to
    # -0.206 ns, so the repair keeps a margin. A net whose pins a move
    # changes loses its extracted parasitics for a placement estimate, which
    # reads low on routed nets: in R51's first pass (flow of bb79501), two
    # pin swaps, two buffers and three upsizes took -0.088 ns (after
    # repair_design) to +0.297 ns on estimates, and the pass's extraction read -0.122 ns at
    # u_demod.remainder[2]_reg, whose path kept every cell and lost 0.22 ns
    # on the one net that a pin swap had given back to the router
    # (_63987_/Y, 0.041 to 0.048 pF on a nand3_1). The second pass gained
    # 0.344 ns on estimates from one upsize and one pin swap, and R50's
    # second pass read -0.107 ns after its route. So pin swaps, which change
    # no cell and gain only the estimate, are left out, and the margin
    # (0.5 ns) exceeds the largest loss read between a pass's estimates and
    # its extraction (0.42 ns).
    repair_timing -setup -setup_margin 0.5 -repair_tns 100 -skip_pin_swap
    step_done "repair_setup round $round"
    report_figures "repair_timing -setup round $round"

    repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
    step_done "repair_hold round $round"
    report_figures "repair_timing -hold round $round"

    # Cells that kept their master are locked, so that only new and
    # resized cells move.
    set locked [list]
    set added 0
    set resized 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $old_masters $name]} {
        incr added
      } elseif {[dict get $old_masters $name] ne [[$inst getMaster] getName]} {
        incr resized
      } elseif {[dict exists $free_cells $name]} {
        # moved dummy loads are legalised where they now stand
      } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    puts "ECO round $round: $added cells added, $resized resized, [llength $locked] locked"
    # The antenna repair of the route stage puts diodes beside tie cells
    # regardless of their padding (R29: two diodes abutting one conb_1,
    # placed FIRM), and the placer's own check then stops on them. A locked
    # or firm cell within a site of a tie cell is freed to move; its nets
    # are routed again below.
    set row_cells [dict create]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isFiller]} continue
      set box [$inst getBBox]
      dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst [$master getName]]
    }
    set freed 0
    dict for {y cells} $row_cells {
      set cells [lsort -integer -index 0 $cells]
      for {set i 0} {$i < [llength $cells]} {incr i} {
        lassign [lindex $cells $i] x0 x1 inst master
        if {$master ne "sky130_fd_sc_hd__conb_1"} continue
        foreach j [list [expr {$i - 1}] [expr {$i + 1}]] {
          if {$j < 0 || $j >= [llength $cells]} continue
          lassign [lindex $cells $j] ox0 ox1 other omaster
          set gap [expr {$j < $i ? $x0 - $ox1 : $ox0 - $x1}]
          if {$gap < $site_width && [$other getPlacementStatus] in {LOCKED FIRM} && $omaster ne "sky130_fd_sc_hd__conb_1"} {
            $other setPlacementStatus PLACED
            set locked [lsearch -all -inline -not -exact $locked $other]
            incr freed
          }
        }
      }
    }
    puts "ECO round $round: $freed cells beside tie cells freed to move"
    set before [dict create]
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isFiller]} {
        dict set before [$inst getName] [$inst getLocation]
      }
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement -max_displacement [list $legal_reach $legal_reach]
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement
    step_done "detailed_placement round $round"
    set far 0
    set farthest {0 none}
    set moved_cells {}
    dict for {name location} $before {
      lassign $location x0 y0
      lassign [[$block findInst $name] getLocation] x1 y1
      set moved [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
      if {$moved > 0} { lappend moved_cells $name }
      if {$moved > $move_limit} { incr far }
      if {$moved > [lindex $farthest 0]} { set farthest [list $moved $name] }
    }
    puts [format "ECO round %d: %d free cells moved more than %s um by legalization, farthest %.1f um (%s)" \
      $round $far $move_limit {*}$farthest]
    # The estimates of a moved cell's nets are not renewed by the move (a
    # trial on R29's route: setup read +0.053 ns at ss before and after the
    # 431 um move), so they are estimated again here from the new places.
    set nets [dict create]
    set unfound 0
    foreach name $moved_cells {
      set cell [get_cells -quiet $name]
      if {![llength $cell]} { incr unfound; continue }
      foreach net [get_nets -quiet -of_objects [get_pins -of_objects $cell]] {
        # an unconnected pin (a dummy clock load's output) gives NULL
        if {$net in {NULL ""}} continue
        dict set nets [get_full_name $net] $net
      }
    }
    if {$unfound} { error "eco: $unfound moved cells not found by name in the timing graph" }
    dict for {name net} $nets {
      set db_net [sta::sta_to_db_net $net]
      if {$db_net eq "NULL" || [$db_net getSigType] in {POWER GROUND}} continue
      est::estimate_parasitic_net $net
    }
    # New estimates alone left the cached delays in place (the same trial
    # read +0.053 ns after them), so every delay is computed again.
    sta::delays_invalid
    puts "ECO round $round: [dict size $nets] nets of [llength $moved_cells] moved cells estimated again"
    report_figures "legalized round $round"
    if {!$far} break
  }

  # STALE WIRES
  # Nets whose pins changed lose their wires and are routed again. The rest
  # keep theirs: in run R16 the router started from the routed state.
  set changed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} { continue }
    set name [$net getName]
    if {[dict exists $old_pins $name] && [dict get $old_pins $name] eq [net_pins $net]} { continue }
    odb::dbWire_destroy $wire
    incr changed
  }
  puts "ECO wires removed from $changed changed nets"

  # GLOBAL ROUTE
  # An incremental global route on the routed database gave R35's ECO 15
  # nets with guides deep inside a macro (and R34's 2), and sign-off read
  # 147 shorts on six of its nets, 111 into the macros. The guides come from
  # a copy without signal wires, as rev B's do (flow/copy_guides.tcl).
  guides_from_copy $build $stage ECO
  step_done global_route

  # FILL
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  filler_placement {
    sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
    sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
  }
  global_connect
  check_placement
  step_done fill

  write_db $build/${stage}_global.odb
  step_done write_global
} else {
  read_stage $build/${stage}_global.odb
  set block [ord::get_db_block]
  set_dont_use $dont_use
  set ::flow_scan_en_free 1
  set ::clock_tree_built 1
  # The source's SPEF carries no parasitics for this pass's new nets, but
  # it gives the clock arrivals that the constraints are measured on.
  read_constraints_on_spef {source flow/flc_func.sdc} \
    [list ss $build/${source}_ss.spef ff $build/${source}_ff.spef]
  step_done read
}

# DETAILED ROUTE, PIN EDGE PATCHES AND TOUCH-UP ROUTES
# flow/eco_route.tcl says how; rev B's ECO routes the same way.
source flow/eco_route.tcl
set route_args [list \
  -output_drc $build/${stage}_drc.rpt \
  -output_maze $build/${stage}_maze.log \
  -verbose 1]
if {[info exists ::env(ECO_ROUTE_ITERATIONS)] && $::env(ECO_ROUTE_ITERATIONS) ne ""} {
  lappend route_args -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)
}
set drc_report [eco_route_and_patch ECO $stage $build/${stage}_drc.rpt $route_args]

# CHECKS
check_antennas -report_file $build/${stage}_antennas.rpt
set markers 0
if {[file exists $drc_report]} {
  set report [open $drc_report]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} { incr markers }
  }
  close $report
}
puts "ECO $markers DRC markers in the last route's report ([file tail $drc_report]), before its patches"
report_design_area

# extract_parasitics drops the router's patches, so the database is written
# before it.
write_db $build/$stage.odb
step_done checks

# EXTRACTED TIMING
# The calibre rules carry no via resistance. Use the kit's figures per cut.
set tech [ord::get_db_tech]
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
foreach {corner rules} {ss max ff min} {
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
  write_spef $build/${stage}_$corner.spef
}
foreach corner {ss ff} {
  read_spef -corner $corner $build/${stage}_$corner.spef
}
step_done extraction

report_figures "extracted"
foreach corner {ss ff} {
  report_clock_skew -setup -scenes $corner -digits 3
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
