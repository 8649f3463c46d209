source flow/setup.tcl
source flow/routing.tcl
read_stage $build/place.odb
source $build/bands.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::flow_scan_en_free 1
read_sdc flow/flc_func.sdc

# GLOBAL ROUTE
set_routing_resources
global_route -allow_congestion -verbose -congestion_iterations 100 -congestion_report_file $build/groute_congestion.rpt

# GAP USAGE
# A net crosses a horizontal cut through a macro row when one of its vertical
# guides (met2 or met4) spans the cut inside a gap. The tracks are those of
# met2 (0.46 um) and met4 (0.92 um) across the gap widths.
set tracks 0
foreach width $gap_width {
  set tracks [expr {$tracks + int($width / 0.46) + int($width / 0.92)}]
}

set vertical_guides {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer ni {met2 met4}} continue
    set box [$guide getBox]
    lappend vertical_guides [list [$net getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

set worst_usage 0.0
set worst_cut {}
foreach {row_bottom row_top} [list [lindex $band_y 1] [lindex $band_y 2] [lindex $band_y 3] [lindex $band_y 4]] {
  for {set y [expr {$row_bottom + 10.0}]} {$y < $row_top - 5.0} {set y [expr {$y + 20.0}]} {
    set crossing [dict create]
    foreach guide $vertical_guides {
      lassign $guide name x low high
      if {$low >= $y || $high <= $y} continue
      foreach start $gap_x width $gap_width {
        if {$x >= $start && $x <= $start + $width} {
          dict set crossing $name 1
          break
        }
      }
    }
    set usage [expr {double([dict size $crossing]) / $tracks}]
    if {$usage > $worst_usage} {
      set worst_usage $usage
      set worst_cut [list $y [dict size $crossing]]
    }
  }
}
puts [format "GROUTE gap usage: worst cut at y %.1f um, %d nets on %d vertical gap tracks, %.1f%% (limit 70%%)" \
  [lindex $worst_cut 0] [lindex $worst_cut 1] $tracks [expr {100 * $worst_usage}]]

# TIMING
estimate_parasitics -global_routing
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "GROUTE setup at ss after global route: WNS %.3f ns, TNS %.2f ns" [expr {min(0.0, $wns)}] $tns]
puts [format "GROUTE worst hold slack %.3f ns over ss and ff, ideal clocks, before hold repair" $hold]
report_checks -path_delay max -group_path_count 10 -corner ss -fields {fanout slew cap} -digits 3 > $build/groute_paths.rpt

write_guides $build/groute.guide
write_db $build/groute.odb
