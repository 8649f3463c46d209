# ECO DETAILED ROUTE, PIN EDGE PATCHES AND TOUCH-UP ROUTES
# Shared by rev A's ECO (flow/eco.tcl) and rev B's (eco/revb.tcl). Both run
# on a routed database whose changed nets have lost their wires.

if {![llength [info procs patch_thin_pin_overlaps]]} { source flow/pin_patch.tcl }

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
  route_with_retries $label ${tag}_route $route_args
  step_done detailed_route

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
  return $drc_report
}
