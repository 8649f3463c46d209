source flow/setup.tcl
source flow/routing.tcl
source flow/parasitics.tcl
source flow/stream.tcl

set dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
set source_stage [expr {[info exists ::env(ANTENNA_FROM)] ? $::env(ANTENNA_FROM) : "eco3"}]
set stage antenna
set step_start [clock milliseconds]
proc step_done {name} {
  set now [clock milliseconds]
  puts "ANTENNA step $name: [format %.1f [expr {($now - $::step_start) / 1000.0}]] s"
  set ::step_start $now
}
read_stage $build/$source_stage.odb
set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]
set_dont_use $dont_use
set ::flow_scan_en_free 1
set ::clock_tree_built 1
# rev B reads its margins over rev A's constraints (eco/revb.mk)
set constraints [expr {[info exists ::env(ANTENNA_SDC)] ? $::env(ANTENNA_SDC) : "flow/flc_func.sdc"}]
read_constraints_on_spef {foreach file $::constraints { source $file }} \
  [list ss $build/${source_stage}_ss.spef ff $build/${source_stage}_ff.spef]
puts "ANTENNA from $source_stage: setup WNS at ss [format %.3f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]] ns"

# STRICT CHECK ON THE STREAMED LAYOUT
# check_antennas counts a driver or diode that only a higher metal joins, and
# sees a macro only through its LEF, so nets pass it that break the technology
# LEF's partial ratios on the layout (scripts/gds_antenna.py). Each round
# streams the database and reads that check's nets.
proc strict_antenna_nets {round} {
  global build
  set name ${::stage}_check$round
  write_db $build/$name.odb
  write_def $build/$name.def
  stream_gds $build/$name.def $build/$name.gds
  exec env PROBE_DB=$build/$name.odb PROBE_OUT=$build/$name.probes openroad -python -exit scripts/antenna_probes.py >@ stdout 2>@ stderr
  file delete -force $build/$name/antenna_nets.txt
  set status 0
  if {[catch {exec python3 scripts/gds_antenna.py $build/$name.gds --top [[ord::get_db_block] getName] \
      --probes $build/$name.probes --work $build/$name --threads $::env(NUM_THREADS) --list 40} output options]} {
    set status [lindex [dict get $options -errorcode] 2]
  }
  puts $output
  if {$status ni {0 1} || ![file exists $build/$name/antenna_nets.txt]} {
    error "antenna: the strict check of round $round did not finish (exit $status)"
  }
  set handle [open $build/$name/antenna_nets.txt]
  set entries [lmap line [split [string trim [read $handle]] "\n"] {expr {$line eq "" ? [continue] : $line}}]
  close $handle
  return $entries
}

# Allowed side-area ratio of a metal above li1 for a joined diffusion area,
# as the technology LEF's table gives it
proc metal_limit {diffusion} {
  if {$diffusion <= 0.0125} { return 400.0 }
  if {$diffusion <= 0.0225} { return [expr {400.0 + ($diffusion - 0.0125) * 220900.0}] }
  return [expr {2609.0 + ($diffusion - 0.0225) * 8991.0 / 22.4775}]
}

# An SRAM read data net is dont_touch (flow/split_loads.tcl), which forbids a
# new connection, so its hold is lifted for the join
proc join_net {iterm net} {
  set held [$net isDoNotTouch]
  if {$held} { $net setDoNotTouch 0 }
  $iterm connect $net
  if {$held} { $net setDoNotTouch 1 }
}

proc new_name {block kind} {
  set name ${::stage}_${kind}_[incr ::antenna_count]
  while {[$block findInst $name] ne "NULL"} { set name ${::stage}_${kind}_[incr ::antenna_count] }
  return $name
}

proc pin_iterm {block pin} {
  set cut [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
  if {$inst eq "NULL"} { error "antenna: the check names $pin, which is not in the design" }
  return [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
}

# REPAIR
# A diode_2 beside a gate adds its 0.4347 um2 of diffusion from the lowest
# metal, which lifts the allowed ratio from 400 to about 2,770. Where the
# ratio stands higher than two diodes allow, each standard-cell input of the
# over-limit piece instead takes a buffer beside it, so that the long metal
# ends on the buffer's larger gate and the input keeps a short net of its
# own. The buffer is the smallest whose gate brings the ratio to 80% of the
# limit. Clock nets and macro pins take diodes only, since a buffer there
# would move the clock or sit away from the pin's own driver.
set buffer_masters {
  sky130_fd_sc_hd__buf_4 0.2475 sky130_fd_sc_hd__buf_6 0.495 sky130_fd_sc_hd__buf_8 0.7425
  sky130_fd_sc_hd__buf_12 0.99 sky130_fd_sc_hd__buf_16 1.485
}
proc repair_round {round entries} {
  global block dbu build
  set db [ord::get_db]
  set diode_master [$db findMaster sky130_fd_sc_hd__diode_2]
  set added [list]
  set targets [dict create]
  set nets [dict create]
  set done [dict create]
  set diodes 0
  set buffers 0
  set left [list]
  foreach entry $entries {
    # names keep their backslashes, so the line is split by words, not read as a list
    set pins [lassign [regexp -all -inline {\S+} $entry] net_name layer ratio limit gate diffusion]
    if {[dict exists $done $net_name]} continue
    dict set done $net_name 1
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { error "antenna: the check names net $net_name, which is not in the design" }
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    set cells [list]
    foreach pin $pins {
      set iterm [pin_iterm $block $pin]
      if {![[[$iterm getInst] getMaster] isBlock]} { lappend cells $iterm }
    }
    if {$layer eq "li1"} {
      lappend left "$net_name on li1"
      continue
    }

    set needed 0
    while {$needed < 3 && [metal_limit [expr {$diffusion + 0.4347 * $needed}]] < 1.1 * $ratio} { incr needed }
    if {$needed < 3 || $clock || ![llength $cells]} {
      # diodes beside the first pins of the piece, or at a macro pin
      set guarded $cells
      if {![llength $guarded]} { set guarded [lmap pin $pins {pin_iterm $block $pin}] }
      if {$needed == 0} { set needed 1 }
      if {$needed > 2} { lappend left "$net_name on $layer (ratio $ratio, limit $limit, diodes only)" }
      for {set index 0} {$index < min($needed, 2)} {incr index} {
        set iterm [lindex $guarded [expr {$index % [llength $guarded]}]]
        lassign [split_loads_pin_xy $iterm] x y
        set diode [odb::dbInst_create $block $diode_master [new_name $block diode]]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        join_net [$diode findITerm DIODE] $net
        lappend added $diode
        dict set targets $diode [list $x $y]
        incr diodes
      }
      dict set nets $net_name $net
      continue
    }

    # buffers: the gate that the piece needs, shared among its cell inputs
    set wanted [expr {$ratio * $gate / (0.8 * $limit * [llength $cells])}]
    set master_name ""
    foreach {name area} $::buffer_masters {
      set master_name $name
      if {$area >= $wanted} break
    }
    if {$area < $wanted} { lappend left "$net_name on $layer (ratio $ratio, limit $limit, $master_name short of the gate it needs)" }
    set master [$db findMaster $master_name]
    foreach iterm $cells {
      lassign [split_loads_pin_xy $iterm] x y
      set name [new_name $block buffer]
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set branch [odb::dbNet_create $block ${name}_net]
      set held [$net isDoNotTouch]
      if {$held} { $net setDoNotTouch 0 }
      $iterm disconnect
      $iterm connect $branch
      [$buffer findITerm A] connect $net
      if {$held} { $net setDoNotTouch 1 }
      [$buffer findITerm X] connect $branch
      lappend added $buffer
      dict set targets $buffer [list $x $y]
      dict set nets ${name}_net $branch
      incr buffers
    }
    dict set nets $net_name $net
  }
  puts "ANTENNA round $round: [dict size $done] nets, $diodes diodes and $buffers buffers added"
  foreach line $left { puts "ANTENNA round $round: not repaired: $line" }
  return [list $added $nets $targets]
}

# PLACE AND ROUTE THE NEW CELLS
# Every other cell is locked while the new ones are legalized, as for the
# ECO's diodes (flow/eco_route.tcl).
source flow/split_loads.tcl
source flow/eco_route.tcl
set ::antenna_count 0
set rounds [expr {[info exists ::env(ANTENNA_ROUNDS)] ? $::env(ANTENNA_ROUNDS) : 2}]
set drc_report ""
for {set round 1} {1} {incr round} {
  set entries [strict_antenna_nets $round]
  puts "ANTENNA round $round: [llength $entries] nets and metals over the limit on the streamed layout"
  if {![llength $entries] || $round > $rounds} break

  set_routing_resources
  remove_fillers
  lassign [repair_round $round $entries] added nets targets
  set locked [list]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement -max_displacement [list $::legal_reach $::legal_reach]
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  foreach inst $locked { $inst setPlacementStatus PLACED }
  set farthest 0.0
  foreach cell $added {
    lassign [$cell getLocation] x y
    lassign [dict get $targets $cell] tx ty
    set farthest [expr {max($farthest, (abs($x - $tx) + abs($y - $ty)) / double($dbu))}]
  }
  puts [format "ANTENNA round %d: new cells legalized, the farthest %.1f um from its pin" $round $farthest]

  # the changed nets lose their wires and take guides from a copy, as in the
  # ECO passes (flow/routing.tcl)
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
  }
  guides_from_copy $build ${stage}$round ANTENNA
  filler_placement {
    sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
    sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
  }
  global_connect
  check_placement
  set route_args [list -output_drc $build/${stage}_route$round.rpt -verbose 1]
  if {[info exists ::env(ECO_ROUTE_ITERATIONS)] && $::env(ECO_ROUTE_ITERATIONS) ne ""} {
    lappend route_args -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)
  }
  set drc_report [eco_route_and_patch ANTENNA ${stage}$round $build/${stage}_route$round.rpt $route_args]
}
if {[llength $entries]} {
  puts "ANTENNA [llength $entries] nets and metals left over the limit after [expr {$round - 1}] rounds"
}

# CHECKS AND DATABASE
check_antennas -report_file $build/${stage}_antennas.rpt
write_db $build/$stage.odb

# EXTRACTED TIMING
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
foreach {corner check} {ss max ff min} {
  set scene [sta::find_scene $corner]
  puts "ANTENNA extracted: [expr {$check eq "max" ? "setup" : "hold"}] at $corner WNS [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene $check]]] ns"
}
report_checks -path_delay max -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -violators
