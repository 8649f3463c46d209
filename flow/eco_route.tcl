# ECO DETAILED ROUTE, PIN EDGE PATCHES AND TOUCH-UP ROUTES
# Shared by rev A's ECO (flow/eco.tcl) and rev B's (eco/revb.tcl). Both run
# on a routed database whose changed nets have lost their wires.

if {![llength [info procs patch_thin_pin_overlaps]]} { source flow/pin_patch.tcl }

# GUIDES INSIDE THE MACROS
# A global route guide that lies well inside a macro on met1 to met3 (which
# the SRAMs obstruct) leads the detailed router into shorts: R33's rev B held
# 688, most of them there. Nets whose guides reach more than 14 um (two
# route cells) inside a macro are counted and the first few named. Rev A's
# ECO databases of R33 had 2 such nets, both at a macro's edge, and R33's
# rev B 27. A report, not a check.
proc report_guide_crossings {label {inset_um 14}} {
  set block [ord::get_db_block]
  set inset [expr {round($inset_um * [[$block getTech] getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set b [$inst getBBox]
    lappend boxes [list [$inst getName] [expr {[$b xMin] + $inset}] [expr {[$b yMin] + $inset}] \
      [expr {[$b xMax] - $inset}] [expr {[$b yMax] - $inset}]]
  }
  set crossing 0
  set named {}
  foreach net [$block getNets] {
    set hit ""
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      if {$layer ni {met1 met2 met3}} continue
      set b [$guide getBox]
      foreach macro $boxes {
        lassign $macro name x0 y0 x1 y1
        if {[$b xMin] < $x1 && [$b xMax] > $x0 && [$b yMin] < $y1 && [$b yMax] > $y0} {
          set hit "$name on $layer"
          break
        }
      }
      if {$hit ne ""} break
    }
    if {$hit eq ""} continue
    incr crossing
    if {[llength $named] < 5} { lappend named "[$net getName] ($hit)" }
  }
  puts "$label $crossing nets with a global route guide more than $inset_um um inside a macro on met1 to met3[expr {$crossing ? ": [join $named {, }]" : ""}]"
  return $crossing
}

# On the routed database the router can stop with DRT-1231, a pin with no
# access point, on a cell that the repair did not touch (run R16, a reset pin
# beside new cells). The wires of every net on that cell are then removed and
# the route is run again, up to five times. The router's messages of each
# attempt are copied to a file of their own to find the pins.
proc route_with_retries {label tag route_args} {
  global build
  set block [ord::get_db_block]
  set attempt 0
  while 1 {
    incr attempt
    set attempt_log $build/${tag}_attempt$attempt.log
    utl::teeFileBegin $attempt_log
    set failed [catch {detailed_route {*}$route_args} message]
    utl::teeFileEnd
    if {!$failed} return
    set handle [open $attempt_log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
    close $handle
    if {![llength $pins] || $attempt >= 5} {
      error "[string tolower $label]: detailed route $tag failed on attempt $attempt: $message"
    }
    set cleared 0
    foreach {match pin} $pins {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} { error "[string tolower $label]: DRT-1231 names $pin, which is not in the design" }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL" || $wire eq ""} continue
        odb::dbWire_destroy $wire
        incr cleared
      }
    }
    puts "$label route $tag attempt $attempt stopped with DRT-1231 on [expr {[llength $pins] / 2}] pins, wires of $cleared nets removed"
  }
}

# ANTENNA DIODES AFTER THE ECO ROUTE
# repair_antennas crashes on the ECO's database (signal 11 in
# GlobalRouter::mergeSegments, R31 and R33), so the ECO routed its changed
# nets without antenna repair, and R33's sign-off read 57 nets over a ratio,
# 50 of them at standard-cell inputs (ratios 401 to 2,840 against 400). A
# diode_2 joined to the gate's net beside the gate raises the allowed ratio
# to about 2,770 (the technology LEF's diffusion table at its 0.43 um2), so
# each standard-cell input that check_antennas lists gets one, placed beside
# its cell. The net loses its wire and is routed again with the diode, and
# the check runs again, for up to ECO_ANTENNA_ROUNDS rounds (default 2).
# A macro input gets its diode at the pin, legalised to the nearest free
# site: R43's third pass left three SRAM inputs over a ratio (u_smooth_ram
# addr0[5] at 7,889 against 400 on met3, a met3 piece reached from met4
# only), because its rounds left macro pins out. The ECO lifts the gap
# blockages, so rows lie near most pins; a diode that legalization puts more
# than 25 um from its pin guards too little of the wire,
# and it is taken out again and the pin counted as left.

# The standard-cell input pins over a ratio in a check_antennas report, as a
# list of {net instance terminal}
proc antenna_violating_pins {report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set pins [list]
  set seen [dict create]
  set net ""
  set pin ""
  foreach line [split $text "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net]} { set pin ""; continue }
    if {[regexp {^\s+Pin:\s+(\S+) \((\S+)\)} $line -> pin master]} { continue }
    if {[string match "*(VIOLATED)*" $line] && $pin ne "" && ![dict exists $seen $pin]} {
      dict set seen $pin 1
      set slash [string last / $pin]
      lappend pins [list $net [string range $pin 0 [expr {$slash - 1}]] [string range $pin [expr {$slash + 1}] end]]
    }
  }
  # a report that marks violations but yields no pin was not read
  if {[regexp {\(VIOLATED\)} $text] && ![llength $pins]} {
    error "eco: $report marks violations, but no pin of them was read"
  }
  return $pins
}

proc antenna_find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
  return $inst
}

# One round: diodes beside the listed pins, legalised with every other cell
# locked, the nets' wires removed, an incremental global route and a short
# detailed route. Returns the number of diodes added.
proc add_antenna_diodes {label tag round pins} {
  global build
  set block [ord::get_db_block]
  set db [ord::get_db]
  set diode [$db findMaster sky130_fd_sc_hd__diode_2]
  if {$diode eq "NULL"} { error "[string tolower $label]: no diode_2 master" }
  set targets [list]
  set skipped 0
  foreach entry $pins {
    lassign $entry net_name inst_name term
    set inst [antenna_find_inst $block $inst_name]
    if {$inst eq "NULL"} { error "[string tolower $label]: antenna report names $inst_name/$term, which is not in the design" }
    set iterm [$inst findITerm $term]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "[string tolower $label]: no net on $inst_name/$term" }
    if {[[$inst getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} { incr skipped; continue }
      lappend targets [list $inst [$iterm getNet] [list $x $y]]
    } else {
      lassign [$inst getLocation] x y
      lappend targets [list $inst [$iterm getNet] [list $x $y]]
    }
  }
  # Nothing to add leaves the database as it is. R34's second pass removed
  # the fill ahead of a round that found only macro pins, returned without
  # filling again, and its final GDS had no fill: 2,176 hvtp.1 and 13,338
  # nwell.2a markers, and vccd1 in 2,230 pieces at LVS.
  if {![llength $targets]} {
    puts "$label antenna round $round: no standard-cell input, $skipped macro pins left"
    return 0
  }
  global_route -start_incremental -allow_congestion
  remove_fillers
  set nets [dict create]
  set added [list]
  set guarded [dict create]
  foreach target $targets {
    lassign $target inst net point
    # rev B starts from rev A's final database, whose diodes carry the same
    # tag (a clash left dbInst_create with NULL in R35's rev B trial)
    set name ${tag}_antenna_[incr ::antenna_diode_count]
    while {[$block findInst $name] ne "NULL"} { set name ${tag}_antenna_[incr ::antenna_diode_count] }
    set cell [odb::dbInst_create $block $diode $name]
    lassign $point x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    # an SRAM read data net is dont_touch (flow/split_loads.tcl), which
    # forbids a new connection (ODB-0373 in R34's first pass); its hold is
    # for the repair, and it comes back after the diode joins
    set held [$net isDoNotTouch]
    if {$held} { $net setDoNotTouch 0 }
    [$cell findITerm DIODE] connect $net
    if {$held} { $net setDoNotTouch 1 }
    lappend added $cell
    dict set guarded $cell [list $inst $point]
    dict set nets [$net getName] $net
  }
  set at_macros [llength [lmap cell $added { expr {[[[lindex [dict get $guarded $cell] 0] getMaster] isBlock] ? $cell : [continue]} }]]
  puts "$label antenna round $round: [expr {[llength $added] - $at_macros}] diodes beside standard-cell inputs and $at_macros at macro pins on [dict size $nets] nets, $skipped macro pins left"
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
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set farthest 0.0
  set dropped 0
  foreach cell $added {
    lassign [$cell getLocation] x y
    lassign [dict get $guarded $cell] inst point
    lassign $point ix iy
    set distance [expr {(abs($x - $ix) + abs($y - $iy)) / double($dbu)}]
    if {[[$inst getMaster] isBlock] && $distance > 25} {
      set net [[$cell findITerm DIODE] getNet]
      set held [$net isDoNotTouch]
      if {$held} { $net setDoNotTouch 0 }
      [$cell findITerm DIODE] disconnect
      if {$held} { $net setDoNotTouch 1 }
      odb::dbInst_destroy $cell
      incr dropped
      continue
    }
    set farthest [expr {max($farthest, $distance)}]
  }
  if {$dropped} {
    puts "$label antenna round $round: $dropped diodes at macro pins taken out again, legalised more than 25 um from their pins"
  }
  filler_placement {
    sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
    sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
  }
  global_connect
  check_placement
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -allow_congestion
  puts [format "%s antenna round %d: diodes legalised, the farthest %.1f um from the cell that it guards" $label $round $farthest]
  set iterations [expr {[info exists ::env(ECO_TOUCHUP_ITERATIONS)] ? $::env(ECO_TOUCHUP_ITERATIONS) : 8}]
  route_with_retries $label ${tag}_antenna$round [list -output_drc $build/${tag}_antenna${round}_drc.rpt -droute_end_iter $iterations -verbose 1]
  return [llength $added]
}

# Checks and diodes in rounds; returns the last route's report, or the one
# given if no round routed
proc repair_antenna_pins {label tag drc_report} {
  global build
  set rounds [expr {[info exists ::env(ECO_ANTENNA_ROUNDS)] ? $::env(ECO_ANTENNA_ROUNDS) : 2}]
  if {![info exists ::antenna_diode_count]} { set ::antenna_diode_count 0 }
  for {set round 1} {$round <= $rounds} {incr round} {
    set report $build/${tag}_antenna${round}_check.rpt
    check_antennas -report_file $report
    set pins [antenna_violating_pins $report]
    puts "$label antenna round $round: [llength $pins] gate pins over a ratio"
    if {![llength $pins]} break
    if {[add_antenna_diodes $label $tag $round $pins]} {
      set drc_report $build/${tag}_antenna${round}_drc.rpt
    }
    step_done "antenna round $round"
  }
  return $drc_report
}

# The router's "NS Metal" markers at the turned phasor RAMs' met4 pins are
# mended by patches on the routed wires (flow/pin_patch.tcl says why). In
# R29's ECO the route gave the rerouted pin nets the same edge access again
# (146 markers), and the patches drawn after it had no route after them:
# the router's checker afresh found 20 spacing markers between those patches
# and the wires of the neighbouring pins. So a pass that patches also
# removes the wires that come too near its patches, and a short route
# (ECO_TOUCHUP_ITERATIONS rounds, default 8) takes them round; its markers
# are patched in turn. After ECO_TOUCHUP_ROUNDS such routes (default 2) the
# last pass only patches. The reports are the router's, from before the
# patches; the finishing stage checks the patched database afresh. Returns
# the last route's report.
proc eco_route_and_patch {label tag drc_report route_args} {
  set block [ord::get_db_block]
  # the session's first detailed route: its report holds its own markers only
  set ::pin_patch_previous [dict create]
  report_guide_crossings $label
  route_with_retries $label ${tag}_route $route_args
  step_done detailed_route
  set drc_report [repair_antenna_pins $label $tag $drc_report]

  set touchups [expr {[info exists ::env(ECO_TOUCHUP_ROUNDS)] ? $::env(ECO_TOUCHUP_ROUNDS) : 2}]
  set touchup_iterations [expr {[info exists ::env(ECO_TOUCHUP_ITERATIONS)] ? $::env(ECO_TOUCHUP_ITERATIONS) : 8}]
  for {set touchup 1} {1} {incr touchup} {
    set ::pin_patches {}
    lassign [patch_thin_pin_overlaps $block $drc_report] patched unpatched
    puts "$label pass $touchup: $patched pin edge patches, $unpatched NS Metal markers on met4 left unpatched"
    step_done "pin_patches pass $touchup"
    if {$touchup > $touchups} break
    set cleared [clear_patch_neighbours $block]
    puts "$label pass $touchup: wires of $cleared nets near the patches removed"
    if {!$cleared} break
    set drc_report $::build/${tag}_touchup${touchup}_drc.rpt
    route_with_retries $label ${tag}_touchup$touchup [list -output_drc $drc_report -droute_end_iter $touchup_iterations -verbose 1]
    step_done "touchup route $touchup"
  }
  # The rows must come out filled: fill and decap carry the wells and taps
  # between the cells (R34, above)
  set fill 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller] || [regexp {__(fill|decap)_} [[$inst getMaster] getName]]} { incr fill }
  }
  puts "$label $fill fill and decap cells in the routed database"
  if {!$fill} { error "[string tolower $label]: the routed database holds no fill" }
  return $drc_report
}
