source flow/setup.tcl
source flow/routing.tcl
source flow/parasitics.tcl

set dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
set step_start [clock milliseconds]
proc step_done {name} {
  set now [clock milliseconds]
  puts "REVB step $name: [format %.1f [expr {($now - $::step_start) / 1000.0}]] s"
  set ::step_start $now
}

proc report_figures {label} {
  foreach {corner check} {ss max ss min ff min} {
    set scene [sta::find_scene $corner]
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $check]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $check]]
    set kind [expr {$check eq "max" ? "setup" : "hold"}]
    puts "REVB $label: $kind at $corner WNS [format %.3f $worst] ns, TNS [format %.3f $total] ns"
  }

  # sta::max_fanout_violation_count crashes in this build, so the violators
  # are counted from the report instead.
  set file $::build/${::prefix}_electrical_[string map {" " _ - ""} $label].rpt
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
  puts "REVB $label: [dict get $counts slew] slew and [dict get $counts capacitance] capacitance violators"
}

proc net_pins {net} {
  set pins [list]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

# The changed nets whose guides run more than twice their half-perimeter plus
# 200 um, the measure of the probes in record R35. A report, not a check.
proc report_changed_detours {names} {
  set block [ord::get_db_block]
  set detours 0
  set worst ""
  set worst_extra 0.0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { continue }
    set xs [list]
    set ys [list]
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} { lappend xs $x; lappend ys $y }
    }
    foreach bterm [$net getBTerms] {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    if {[llength $xs] < 2} { continue }
    set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    set length 0.0
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] eq "li1"} { continue }
      set box [$guide getBox]
      set length [expr {$length + max([$box dx], [$box dy]) / 1000.0 - 6.9}]
    }
    if {$length > 2 * $hpwl + 200} { incr detours }
    if {$length - $hpwl > $worst_extra} {
      set worst_extra [expr {$length - $hpwl}]
      set worst "$name, [format %.0f $hpwl] um half-perimeter, [format %.0f $length] um of guides"
    }
  }
  puts "REVB $detours of [llength $names] changed nets with guides over twice their half-perimeter plus 200 um; the longest beyond it: $worst"
}

# Rev B's margins are read over rev A's constraints, with scan_en free so
# that hold repair also sees the shift paths into the scan flops
proc read_constraints {} {
  set ::flow_scan_en_free 1
  set ::clock_tree_built 1
  source flow/flc_func.sdc
  source eco/flc_revb_func.sdc
}

# BUFFERS AT DRIVERS OF SPLIT BUFFERS
# A split buffer stands at its far loads, so the wire from the driver to it
# stays long. On R48's rev B each pass split again the far loads of a net
# that a split before it had made, and one nor4_4 output (1.125 ns of slew
# at ss) came to drive six split buffers in series, two from each pass
# (1.23 ns together, setup -0.217 ns). A net over a limit whose loads include
# a split buffer is therefore not split again: a buffer goes beside its
# driver and takes all the loads, so that the long wire is driven strongly
# and no stage is added at its far end. Returns the nets that were not
# buffered so, for the split.
proc buffer_split_drivers {nets master_name prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "buffer_split_drivers: no master $master_name" }
  set core [$block getCoreArea]
  if {![info exists ::split_loads_count]} { set ::split_loads_count 0 }
  set rest [list]
  set touched [list]
  set added 0
  foreach net $nets {
    set driver ""
    set split 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[regexp {^revb[23]?_split_\d+$} [[$iterm getInst] getName]]} {
        set split 1
      }
    }
    if {!$split || $driver eq "" || [$net isDoNotTouch]} {
      lappend rest $net
      continue
    }
    lassign [split_loads_pin_xy $driver] x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    incr ::split_loads_count
    set name ${prefix}_$::split_loads_count
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block ${name}_net]
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    lappend touched $net $branch
    incr added
  }
  foreach net $touched {
    set sta_net [get_nets -quiet [$net getName]]
    if {[llength $sta_net] != 1} { error "buffer_split_drivers: net [$net getName] not found in the timing graph" }
    est::estimate_parasitic_net $sta_net
  }
  sta::delays_invalid
  puts "REVB $added buffers beside drivers of split buffers"
  return $rest
}

# PASSES
# Rev B runs in two passes, as rev A's ECO does. The first (REVB_STAGE=eco)
# starts from rev A's final database and its SPEF. The second (eco2) repairs
# again on the first pass's database and its extracted SPEF: the first
# pass's repair judges the nets that it changes on placement estimates, and
# after one pass R35's trial had 444 pins over the 1.0 ns slew limit. A
# third (eco3) repeats it on the second's: after R35's second pass 65 pins
# were still over, most of them inputs of that pass's own far-load buffers,
# whose nets it had judged on estimates (revb2_split_4/A at 1.52 ns).
set stage [expr {[info exists ::env(REVB_STAGE)] ? $::env(REVB_STAGE) : "eco"}]
switch -- $stage {
  eco {
    set source start
    set spef_files {ss start_ss_100C_1v60.spef ff start_ff_n40C_1v95.spef}
    set prefix revb
  }
  eco2 {
    set source eco
    set spef_files {ss eco_ss.spef ff eco_ff.spef}
    set prefix revb2
  }
  eco3 {
    set source eco2
    set spef_files {ss eco2_ss.spef ff eco2_ff.spef}
    set prefix revb3
  }
  default { error "revb: unknown REVB_STAGE $stage" }
}

set spef_paths {}
foreach {corner file} $spef_files { lappend spef_paths $corner $build/$file }

# A restart from the database written ahead of detailed routing
set resume [expr {[info exists ::env(REVB_RESUME)] && $::env(REVB_RESUME)}]

if {!$resume} {
  read_stage $build/$source.odb
  set block [ord::get_db_block]
  set_dont_use $dont_use

  # CONSTRAINTS AND PARASITICS
  # On the source's SPEF, as sign-off reads them (flow/parasitics.tcl)
  read_constraints_on_spef read_constraints $spef_paths
  step_done read
  report_figures "rev A"

  # FROZEN CLOCK TREE
  # The tree's nets and its buffers and inverters stay as rev A built them.
  # The clock gates are left free, because a held cell also holds its data
  # pins, and repair_design then stops at a gate's scan enable (RSZ-3006).
  set held_nets [list]
  set held_insts [list]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    $net setDoNotTouch 1
    lappend held_nets $net
  }
  foreach net $held_nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set clocked 1
      foreach input [$inst getITerms] {
        if {![$input isInputSignal]} continue
        if {[$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK"} { set clocked 0 }
      }
      if {$clocked && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_insts $inst
      }
    }
  }
  puts "REVB clock tree held: [llength $held_nets] nets, [llength $held_insts] driving cells"

  # CELLS AND NETS BEFORE REPAIR
  # Fill and decap are left out, because they come out for the repair
  set old_masters [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [regexp {__(fill|decap)_} [$master getName]]} continue
    dict set old_masters [$inst getName] [$master getName]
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

  # Changed nets are estimated from placement and the others keep rev A's
  # SPEF, as in the rev A ECO round. The global route comes after the
  # repair, for the whole design (GLOBAL ROUTE below says why).
  est::set_parasitics_src placement

  # The SRAM pin drivers are freed for the repair, as in routing, because
  # under the 1.0 ns limit repair_design must buffer the nets into them
  # (RSZ-3006 otherwise). Their own nets to the pins stay held.
  set sram_drivers [get_cells sram_pin_driver_*]
  unset_dont_touch $sram_drivers
  # No margin: at rev A's 20% (a trial on R32's final database) repair
  # resized 832 cells and 2,297 nets lost their wires, and after 8 rounds the
  # route held 2,511 markers (2,013 shorts, many into the macros and the
  # supply straps); without one R32's rev B resized 296 and its route held
  # 937 at the same round
  repair_design
  step_done repair_design
  report_figures "repair_design"

  # Nets over a limit by their SPEF that repair_design left as they are:
  # their far loads get a buffer of their own, as in rev A's ECO
  # (flow/split_loads.tcl). The clock tree is held, so only data nets.
  source flow/split_loads.tcl
  lassign [split_loads_macro_driven [split_loads_report_nets $build/${prefix}_electrical_repair_design.rpt]] macro_nets split_nets
  set macro_buffers [buffer_macro_outputs $macro_nets sky130_fd_sc_hd__buf_4 ${prefix}_macro_out]
  set split_nets [buffer_split_drivers $split_nets sky130_fd_sc_hd__buf_8 ${prefix}_drive]
  set split_buffers [split_far_loads $split_nets sky130_fd_sc_hd__buf_8 ${prefix}_split 150 150]
  # A split buffer stands at its loads, so a driver whose far loads form one
  # group still drives the whole wire: R45's third pass put revb3_split_1 at
  # its loads 325 um from their xor2_4 driver, and that wire routed at
  # 1.258 ns at ss, the worst of rev B's 29 pins over 1.0 ns. So each such
  # net then gets repeaters half way to its loads farther than 250 um, as rev
  # A's ECO does at 400 um for its 1.5 ns limit (flow/split_loads.tcl,
  # repeat_far_loads). Never in a macro row's gap: on R46 the three passes
  # stood 83 of their 173 repeaters in the gaps (gap 1 is 19 um wide), and
  # the route left 7 shorts at gap 1's south end, 5 on repeater nets.
  set split_repeaters [llength [repeat_far_loads $split_nets sky130_fd_sc_hd__buf_8 ${prefix}_repeat 250 150 0]]
  puts "REVB $macro_buffers buffers at macro outputs, $split_buffers buffers for far loads and $split_repeaters repeaters on [llength $split_nets] other nets over a limit"
  step_done split_far_loads
  report_figures "split"

  # NETS OF THIS PASS NEAR THE SLEW LIMIT
  # As in rev A's ECO (flow/eco.tcl): the nets that this pass made or
  # changed are timed on estimates, which read low for long nets, so the far
  # loads of each such net whose estimate exceeds two thirds of the 1.0 ns
  # limit get a buffer of their own. Nets that keep their pins keep their
  # SPEF and are left out, as are held nets.
  set slew_limit 1.0
  set_max_transition [expr {$slew_limit * 2.0 / 3.0}] [current_design]
  set tight_report $build/${prefix}_electrical_tight.rpt
  report_check_types -max_slew -violators > $tight_report
  set_max_transition $slew_limit [current_design]
  set tight_nets [list]
  foreach net [split_loads_report_nets $tight_report] {
    set name [$net getName]
    if {[dict exists $old_pins $name] && [dict get $old_pins $name] eq [net_pins $net]} continue
    if {[$net isDoNotTouch]} continue
    lappend tight_nets $net
  }
  set tight_nets [buffer_split_drivers $tight_nets sky130_fd_sc_hd__buf_8 ${prefix}_drive]
  set tight_buffers [split_far_loads $tight_nets sky130_fd_sc_hd__buf_8 ${prefix}_split 150 150]
  set tight_repeaters [llength [repeat_far_loads $tight_nets sky130_fd_sc_hd__buf_8 ${prefix}_repeat 250 150 0]]
  puts "REVB $tight_buffers buffers for far loads and $tight_repeaters repeaters on [llength $tight_nets] nets of this pass over two thirds of the slew limit"
  step_done near_limit_split
  report_figures "near-limit split"

  repair_timing -setup -setup_margin 0.05 -repair_tns 100
  step_done repair_setup
  report_figures "repair_timing -setup"

  # The 60 ps uncertainty is in the SDC. The margin on top covers the
  # difference between placement estimates and the extracted wires of the
  # new buffers, which the rev A round measured at up to 50 ps.
  repair_timing -hold -hold_margin 0.04 -max_buffer_percent 10
  step_done repair_hold
  report_figures "repair_timing -hold"

  set_dont_touch $sram_drivers
  foreach cell $sram_drivers {
    if {[get_property $cell ref_name] ne "sky130_fd_sc_hd__inv_16"} {
      error "revb: repair resized the SRAM pin driver [get_full_name $cell]"
    }
  }

  # LEGALIZATION
  # Cells that kept their master are locked, so that only new and resized
  # cells move.
  set locked [list]
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old_masters $name]} {
      incr added
    } elseif {[dict get $old_masters $name] ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {[lsearch -exact $::macro_outputs_moved $name] >= 0} {
      # a buffer moved to its SRAM output pin, with its diodes, is
      # legalised where it now stands
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set removed [expr {[dict size $old_masters] - ([llength [$block getInsts]] - $added)}]
  puts "REVB $added cells added, $resized resized, $removed removed, [llength $locked] locked"
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement -max_displacement {600 600}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  step_done detailed_placement

  # STALE WIRES
  # Nets whose pins changed lose their wires and are routed again
  set changed 0
  set changed_names [list]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} { continue }
    set name [$net getName]
    if {[dict exists $old_pins $name] && [dict get $old_pins $name] eq [net_pins $net]} { continue }
    odb::dbWire_destroy $wire
    lappend changed_names $name
    incr changed
  }
  puts "REVB wires removed from $changed changed nets"

  # GLOBAL ROUTE
  # R33's rev B routed its changed nets by an incremental global route, and 27
  # of them got guides deep inside a macro (net72, the pixel start-of-frame
  # input, by way of met1 across the raw RAM); its detailed route then held
  # 688 shorts, most into the macros. A full global route on the routed
  # database (R34's trial) kept them out of the macros, but the router counts
  # the kept wires against its capacity, and some changed nets went round
  # (net60 by way of the top edge, 5.12 ns; setup missed by 2.303 ns at ss).
  # So the guides come from a copy on which every signal net but the clock
  # tree's has lost its wires (flow/copy_guides.tcl, a process of its own);
  # here the nets that rev B left alone keep their wires, and the detailed
  # route takes the new guides for the changed nets.
  guides_from_copy $build $prefix revb
  report_changed_detours $changed_names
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

  # The hold on the tree is only for the repair
  foreach net $held_nets { $net setDoNotTouch 0 }
  foreach inst $held_insts { $inst setDoNotTouch 0 }

  write_db $build/${stage}_global.odb
  step_done write_global
} else {
  read_stage $build/${stage}_global.odb
  set block [ord::get_db_block]
  set_dont_use $dont_use
  # The source's SPEF carries no parasitics for this pass's new nets, but
  # it gives the clock arrivals that the constraints are measured on.
  read_constraints_on_spef read_constraints $spef_paths
  step_done read
}

# DETAILED ROUTE, PIN EDGE PATCHES AND TOUCH-UP ROUTES
# As in rev A's ECO (flow/eco_route.tcl). R31's rev B route with the router
# alone stayed near 400 markers from its 10th to its 29th round.
source flow/eco_route.tcl
set route_args [list \
  -output_drc $build/${stage}_drc.rpt \
  -output_maze $build/${stage}_maze.log \
  -verbose 1]
if {[info exists ::env(REVB_ROUTE_ITERATIONS)] && $::env(REVB_ROUTE_ITERATIONS) ne ""} {
  lappend route_args -droute_end_iter $::env(REVB_ROUTE_ITERATIONS)
}
set drc_report [eco_route_and_patch REVB $stage $build/${stage}_drc.rpt $route_args]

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
puts "REVB $markers DRC markers in the last route's report ([file tail $drc_report]), before its patches"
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
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
