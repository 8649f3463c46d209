# ROUTING RESOURCES
# Global route holds back part of each layer for what it does not model (pin
# landings on met1, via access and strap via stacks on met2, spacing near
# macro edges and strap pads on met3 and met4). The shares are the highest of
# three sets tried on run R21's tree that left global route nearly clear; the
# specification gives the derivation and the three results.
proc set_routing_resources {} {
  set_routing_layers -signal met1-met4 -clock met2-met4
  set_global_routing_layer_adjustment met1 0.30
  set_global_routing_layer_adjustment met2 0.20
  set_global_routing_layer_adjustment met3 0.05
  set_global_routing_layer_adjustment met4 0.0
}

# GAP BLOCKAGES
# The gap windows and the outer rows past the phasor RAMs are blocked to keep
# the placer's logic off the macros' edges. Cells placed after that (repair
# buffers, antenna diodes) need those rows, so the blockages are lifted. The
# strip across the whole core above slot A stays, because its routing cell
# has no vertical capacity. Returns the number lifted.
proc lift_gap_blockages {block} {
  set core [$block getCoreArea]
  set lifted 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= [$core xMin] && [$box xMax] >= [$core xMax]} continue
    odb::dbBlockage_destroy $blockage
    incr lifted
  }
  return $lifted
}

# GUIDES FROM A COPY WITHOUT SIGNAL WIRES
# Writes the repaired database as PREFIX_repaired.odb, routes a copy of it
# globally in a process of its own (flow/copy_guides.tcl says why) and reads
# the guides, PREFIX.guide, back onto this database. LABEL starts the error
# messages.
proc guides_from_copy {build prefix label} {
  write_db $build/${prefix}_repaired.odb
  set threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 1}]
  set log $build/${prefix}_guides.log
  file delete -force $build/$prefix.guide
  set ::env(COPY_GUIDES_DB) $build/${prefix}_repaired.odb
  set ::env(COPY_GUIDES_OUT) $build/$prefix.guide
  if {[catch {exec openroad -exit -no_init -threads $threads flow/copy_guides.tcl >& $log} message]} {
    error "$label: the global route of the copy failed ($message); see $log"
  }
  if {![file exists $build/$prefix.guide]} {
    error "$label: the global route of the copy wrote no guides; see $log"
  }
  read_guides $build/$prefix.guide
  mend_detoured_guides $label
}

# DETOURED GUIDES
# The copy's global route allows congestion, and where a gap overflows it
# sends a few nets round the die: in R43's third ECO pass net3957, four pins
# within 85 by 406 um at the south end of gap 1, got guides along the south,
# west and north edges (a box of 1,877 by 1,187 um), was routed on them at
# 0.936 pF and reached its load at 9.4 ns of slew at ss; the second pass's
# net4590 went by the east edge. The detailed router on the routed database
# sees the real wires, not the copy's estimate. So a net without wires whose
# guides reach more than DETOUR_UM beyond the bounding box of its pins gets
# guides over a box instead: the pins' box widened by 1 or 3 routing cells
# on each side, the first in which the pins' cells join through cells that
# no macro covers (the macros block met1 to met4, which are all the signal
# layers), so that the box holds a way through a gap. Boxes widened up to
# 31 cells, for nets across a macro row, held R43's second pass in the
# detailed router's 14th round for over 25 minutes at 94 markers, so such
# nets keep their guides. The
# guides are strips over the box's free cells and the pins' cells, along
# each row on the horizontal layers and each column on the vertical layers
# of met1 to met4, and li1 at the cells of the pins.
# A net whose pins join in no such box keeps its guides. Returns the number
# of nets mended.
proc mend_detoured_guides {label {detour_um 150}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set detour [expr {round($detour_um * $dbu)}]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} { error "[string tolower $label]: no routing cell grid to mend detoured guides on" }
  set die [$block getDieArea]
  set xs [lsort -integer -unique [concat [$grid getGridX] [$die xMax]]]
  set ys [lsort -integer -unique [concat [$grid getGridY] [$die yMax]]]
  set columns [expr {[llength $xs] - 1}]
  set rows [expr {[llength $ys] - 1}]
  set layers [list]
  foreach name {met1 met2 met3 met4} {
    set layer [$tech findLayer $name]
    lappend layers [list $layer [$layer getDirection]]
  }
  set li1 [$tech findLayer li1]

  # cells that a macro covers whole
  array set blocked {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set c0 [mend_cell_index $xs [$box xMin]]
    set c1 [mend_cell_index $xs [$box xMax]]
    set r0 [mend_cell_index $ys [$box yMin]]
    set r1 [mend_cell_index $ys [$box yMax]]
    for {set c $c0} {$c <= $c1} {incr c} {
      if {[lindex $xs $c] < [$box xMin] || [lindex $xs [expr {$c + 1}]] > [$box xMax]} continue
      for {set r $r0} {$r <= $r1} {incr r} {
        if {[lindex $ys $r] < [$box yMin] || [lindex $ys [expr {$r + 1}]] > [$box yMax]} continue
        set blocked($c,$r) 1
      }
    }
  }

  set mended [list]
  set kept [list]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} continue
    set guides [$net getGuides]
    if {![llength $guides]} continue
    set points [list]
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} { lassign [[$iterm getInst] getLocation] x y }
      lappend points [list $x $y]
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {[llength $points] < 2} continue
    set px [lmap point $points { lindex $point 0 }]
    set py [lmap point $points { lindex $point 1 }]
    set x0 [tcl::mathfunc::min {*}$px]
    set x1 [tcl::mathfunc::max {*}$px]
    set y0 [tcl::mathfunc::min {*}$py]
    set y1 [tcl::mathfunc::max {*}$py]
    set gx0 $x0; set gx1 $x1; set gy0 $y0; set gy1 $y1
    foreach guide $guides {
      set box [$guide getBox]
      set gx0 [expr {min($gx0, [$box xMin])}]
      set gx1 [expr {max($gx1, [$box xMax])}]
      set gy0 [expr {min($gy0, [$box yMin])}]
      set gy1 [expr {max($gy1, [$box yMax])}]
    }
    set beyond [expr {max($x0 - $gx0, $gx1 - $x1, $y0 - $gy0, $gy1 - $y1)}]
    if {$beyond <= $detour} continue

    # the smallest widened box whose free cells join the pins
    set cells [lsort -unique [lmap point $points {
      lassign $point x y
      list [mend_cell_index $xs $x] [mend_cell_index $ys $y]
    }]]
    set pc [lmap cell $cells { lindex $cell 0 }]
    set pr [lmap cell $cells { lindex $cell 1 }]
    set found ""
    foreach widen {1 3} {
      set c0 [expr {max(0, [tcl::mathfunc::min {*}$pc] - $widen)}]
      set c1 [expr {min($columns - 1, [tcl::mathfunc::max {*}$pc] + $widen)}]
      set r0 [expr {max(0, [tcl::mathfunc::min {*}$pr] - $widen)}]
      set r1 [expr {min($rows - 1, [tcl::mathfunc::max {*}$pr] + $widen)}]
      # no wider than the guides that it replaces
      if {[lindex $xs $c0] < $gx0 && [lindex $xs [expr {$c1 + 1}]] > $gx1 \
          && [lindex $ys $r0] < $gy0 && [lindex $ys [expr {$r1 + 1}]] > $gy1} break
      array unset seen
      array set seen {}
      lassign [lindex $cells 0] c r
      set queue [list [list $c $r]]
      set seen($c,$r) 1
      set pins_left [dict create]
      foreach cell $cells { dict set pins_left [join $cell ,] 1 }
      dict unset pins_left $c,$r
      while {[llength $queue] && [dict size $pins_left]} {
        set queue [lassign $queue cell]
        lassign $cell c r
        foreach {dc dr} {1 0 -1 0 0 1 0 -1} {
          set nc [expr {$c + $dc}]
          set nr [expr {$r + $dr}]
          if {$nc < $c0 || $nc > $c1 || $nr < $r0 || $nr > $r1 || [info exists seen($nc,$nr)]} continue
          set seen($nc,$nr) 1
          if {[dict exists $pins_left $nc,$nr]} {
            dict unset pins_left $nc,$nr
          } elseif {[info exists blocked($nc,$nr)]} {
            continue
          }
          lappend queue [list $nc $nr]
        }
      }
      if {![dict size $pins_left]} { set found [list $c0 $c1 $r0 $r1 $widen]; break }
    }
    if {$found eq ""} {
      lappend kept [$net getName]
      continue
    }
    lassign $found c0 c1 r0 r1 widen
    foreach guide $guides { odb::dbGuide_destroy $guide }
    # strips along each layer's direction over the runs of free cells and
    # the pins' cells, so that no guide lies inside a macro
    set open_cells [dict create]
    foreach cell $cells { dict set open_cells [join $cell ,] 1 }
    foreach entry $layers {
      lassign $entry layer direction
      if {$direction eq "HORIZONTAL"} {
        for {set row $r0} {$row <= $r1} {incr row} {
          foreach run [mend_free_runs $c0 $c1 [lmap column [mend_range $c0 $c1] {
                expr {![info exists blocked($column,$row)] || [dict exists $open_cells $column,$row]} }]] {
            lassign $run start end
            odb::dbGuide_create $net $layer $layer [odb::new_Rect [lindex $xs $start] [lindex $ys $row] [lindex $xs $end] [lindex $ys [expr {$row + 1}]]] 0
          }
        }
      } else {
        for {set column $c0} {$column <= $c1} {incr column} {
          foreach run [mend_free_runs $r0 $r1 [lmap row [mend_range $r0 $r1] {
                expr {![info exists blocked($column,$row)] || [dict exists $open_cells $column,$row]} }]] {
            lassign $run start end
            odb::dbGuide_create $net $layer $layer [odb::new_Rect [lindex $xs $column] [lindex $ys $start] [lindex $xs [expr {$column + 1}]] [lindex $ys $end]] 0
          }
        }
      }
    }
    foreach cell $cells {
      lassign $cell column row
      odb::dbGuide_create $net $li1 $li1 [odb::new_Rect [lindex $xs $column] [lindex $ys $row] \
        [lindex $xs [expr {$column + 1}]] [lindex $ys [expr {$row + 1}]]] 0
    }
    lappend mended [format "%s (guides %.0f um beyond its pins' box of %.0f by %.0f um; widened %d cells)" [$net getName] \
      [expr {$beyond / double($dbu)}] [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] $widen]
  }
  puts "$label [llength $mended] nets with guides more than $detour_um um beyond their pins' box given guides over a box round their pins[expr {[llength $mended] ? ": [join [lrange $mended 0 9] {, }]" : ""}]"
  puts "$label [llength $kept] such nets keep their guides, their pins joined in no narrower box[expr {[llength $kept] ? ": [join [lrange $kept 0 9] {, }]" : ""}]"
  return [llength $mended]
}

# The indices FIRST to LAST
proc mend_range {first last} {
  set indices [list]
  for {set index $first} {$index <= $last} {incr index} { lappend indices $index }
  return $indices
}

# The runs of free cells along one row or column from FIRST to LAST, given
# a flag per cell, as {start end} with END one past the run's last cell
proc mend_free_runs {first last flags} {
  set runs [list]
  set start ""
  set index $first
  foreach free [concat $flags 0] {
    if {$free && $start eq ""} { set start $index }
    if {!$free && $start ne ""} {
      lappend runs [list $start $index]
      set start ""
    }
    incr index
  }
  return $runs
}

# The index of the routing cell that holds coordinate V, on a sorted list of
# cell boundaries
proc mend_cell_index {bounds v} {
  set low 0
  set high [expr {[llength $bounds] - 2}]
  while {$low < $high} {
    set middle [expr {($low + $high + 1) / 2}]
    if {[lindex $bounds $middle] <= $v} { set low $middle } else { set high [expr {$middle - 1}] }
  }
  return $low
}
