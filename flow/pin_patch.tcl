# PIN EDGE PATCHES
# The phasor RAMs stand turned by 90 degrees, so their met4 pins are stubs
# 1.06 um long across met4's preferred direction, on the macros' west and
# east edges. The router gives such a pin an access point on the pin's
# boundary at the macro's edge and reaches it with a met4 wire centred on
# that boundary, so that wire and pin overlap by half a wire width (0.15 um).
# Its own checker then marks the connection "NS Metal" (an overlap narrower
# than the layer's width), and further rounds leave it as it is: runs R23 to
# R28 ended with 148 to 150 of these, and a database cut down to the two RAMs
# and the cells on their edge pins gave 125 after 8 rounds (record R29).
#
# This stage runs on the routed database, after the last detailed route. For
# each such marker it adds a met4 patch to the net's wire: from the wire's
# outer side to one width inside the pin, one width tall, flush with the
# pin's side that the wire enters from. Wire, patch and pin then overlap by a
# full width in both directions. A wire or via of the same net less than a
# width outside the patch, over its height, would leave a notch, so the patch
# reaches to it. The patch stays within the pin's height, and its part
# outside the macro within the wire's own half width, so it comes no nearer
# another net than the pin or the wire does.

# Boxes of a net's routed shapes on one layer (vias that touch the layer
# count with their outline), as a flat list x0 y0 x1 y1 ...
proc net_layer_boxes {net layer} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $boxes }
  set itr [odb::new_dbWirePathItr]
  $itr begin $wire
  set path [odb::new_dbWirePath]
  set ps [odb::new_dbWirePathShape]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $ps]} {
      set s [$ps cget -shape]
      if {[$s isVia]} {
        set via [$s getTechVia]
        if {$via eq "NULL" || ([$via getTopLayer] ne $layer && [$via getBottomLayer] ne $layer)} continue
      } elseif {[$s getTechLayer] ne $layer} continue
      lappend boxes [$s xMin] [$s yMin] [$s xMax] [$s yMax]
    }
  }
  odb::delete_dbWirePathItr $itr
  return $boxes
}

# Each marker of a router report, counted
proc marker_counts {markers} {
  set counts [dict create]
  foreach {all type srcs x0 y0 x1 y1 layer} $markers {
    dict incr counts "$type|$srcs|$x0 $y0 $x1 $y1|$layer"
  }
  return $counts
}

# Reads the router's report and patches every "NS Metal" marker on met4 that
# lies on a macro pin's boundary at the macro's west or east edge. Returns
# the number patched and the number of such markers left unpatched.
proc patch_thin_pin_overlaps {block report} {
  set tech [$block getTech]
  set m4 [$tech findLayer met4]
  set w [$m4 getWidth]
  set dbu [$tech getDbUnitsPerMicron]
  if {![file exists $report]} { error "pin_patch: no router report $report" }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set patched 0
  set missed 0
  set pattern {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
  # A detailed route run again in the same session reports the markers of
  # the runs before it as well (R29's route stage, after each antenna round:
  # 158, 317 and 473 markers, 439 of them NS Metal). The latest run's
  # markers are what the report holds beyond the session's previous report,
  # counted marker by marker. A list of every place ever patched, as before,
  # skipped the places that a touch-up route had made thin again: in R30's
  # ECO the first touch-up report held the 87 markers of the route before it
  # and 87 of its own, 74 of them at places patched before, and the checker
  # afresh found 86 NS Metal markers on the final database.
  if {![info exists ::pin_patch_previous]} { set ::pin_patch_previous [dict create] }
  set markers [regexp -all -inline $pattern $text]
  set counts [marker_counts $markers]
  set latest [dict create]
  dict for {key count} $counts {
    set before [expr {[dict exists $::pin_patch_previous $key] ? [dict get $::pin_patch_previous $key] : 0}]
    if {$count > $before} { dict set latest $key 1 }
  }
  set ::pin_patch_previous $counts
  foreach {all type srcs x0 y0 x1 y1 layer} $markers {
    if {$type ne "NS Metal" || $layer ne "met4"} continue
    set key "$type|$srcs|$x0 $y0 $x1 $y1|$layer"
    if {![dict exists $latest $key]} continue
    dict unset latest $key
    # The report escapes brackets in net names as the database does
    if {![regexp {^net:(\S+)} $srcs -> netname]} { incr missed; continue }
    set net [$block findNet $netname]
    if {$net eq "NULL"} {
      puts "PATCH net $netname of the marker at $x0 $y0 is not in the database"
      incr missed
      continue
    }
    set mx0 [expr {round($x0 * $dbu)}]; set my0 [expr {round($y0 * $dbu)}]
    set mx1 [expr {round($x1 * $dbu)}]; set my1 [expr {round($y1 * $dbu)}]
    set done 0
    foreach it [$net getITerms] {
      set inst [$it getInst]
      if {![[$inst getMaster] isBlock]} continue
      set layers {}
      foreach mpin [[$it getMTerm] getMPins] {
        foreach box [$mpin getGeometry] { lappend layers [$box getTechLayer] }
      }
      if {[lsearch -exact $layers $m4] < 0} continue
      set bb [$inst getBBox]
      set r [$it getBBox]
      if {[$r xMin] > $mx0 || [$r xMax] < $mx1 || [$r yMin] > $my0 || [$r yMax] < $my1} continue
      # Across the edge: the wire's outer half outside, one width inside
      if {[$r xMin] == [$bb xMin]} {
        set px0 [expr {[$r xMin] - $w / 2}]; set px1 [expr {[$r xMin] + $w}]
        set reach_x0 [expr {$px0 - $w}]; set reach_x1 $px0
      } elseif {[$r xMax] == [$bb xMax]} {
        set px0 [expr {[$r xMax] - $w}]; set px1 [expr {[$r xMax] + $w / 2}]
        set reach_x0 $px1; set reach_x1 [expr {$px1 + $w}]
      } else continue
      # Along the edge: one width, from the side the wire enters
      if {$my1 >= [$r yMax]} {
        set py1 [$r yMax]; set py0 [expr {$py1 - $w}]
      } elseif {$my0 <= [$r yMin]} {
        set py0 [$r yMin]; set py1 [expr {$py0 + $w}]
      } else {
        set py0 [$r yMin]; set py1 [$r yMax]
      }
      foreach {sx0 sy0 sx1 sy1} [net_layer_boxes $net $m4] {
        if {$sy1 <= $py0 || $sy0 >= $py1} continue
        if {$sx1 > $reach_x0 && $sx1 <= $px0 && $sx0 < $px0} { set px0 [expr {min($px0, $sx0)}] }
        if {$sx0 < $reach_x1 && $sx0 >= $px1 && $sx1 > $px1} { set px1 [expr {max($px1, $sx1)}] }
      }
      set boxes [list [list $px0 $py0 $px1 $py1]]
      # A shape of the same net outside the macro, above or below the patch
      # by less than a width, would leave a notch: a second box, outside the
      # macro only, joins the two. It overlaps the patch by a full width.
      if {[$r xMin] == [$bb xMin]} { set edge [$r xMin] } else { set edge [$r xMax] }
      foreach {sx0 sy0 sx1 sy1} [net_layer_boxes $net $m4] {
        if {$sy1 > $py0 && $sy0 < $py1} continue
        set gap [expr {max($sy0 - $py1, $py0 - $sy1)}]
        if {$gap <= 0 || $gap >= $w} continue
        if {$edge == [$r xMin]} {
          if {$sx1 > $edge || $sx1 <= $reach_x0 - $w} continue
          set fx0 [expr {min($sx0, $px0)}]; set fx1 $edge
        } else {
          if {$sx0 < $edge || $sx0 >= $reach_x1 + $w} continue
          set fx0 $edge; set fx1 [expr {max($sx1, $px1)}]
        }
        if {$fx1 - $fx0 < $w} continue
        lappend boxes [list $fx0 [expr {min($sy0, $py0)}] $fx1 [expr {max($sy1, $py1)}]]
      }
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        set cx [expr {($bx0 + $bx1) / 2}]
        set cy [expr {($by0 + $by1) / 2}]
        set encoder [odb::dbWireEncoder]
        $encoder append [$net getWire]
        $encoder newPath $m4 ROUTED
        $encoder addPoint $cx $cy
        $encoder addRect [expr {$bx0 - $cx}] [expr {$by0 - $cy}] [expr {$bx1 - $cx}] [expr {$by1 - $cy}]
        $encoder end
        lappend ::pin_patches [list $net $bx0 $by0 $bx1 $by1]
      }
      incr patched
      set done 1
      break
    }
    if {!$done} {
      puts "PATCH no macro pin edge of $netname under the marker at $x0 $y0"
      incr missed
    }
  }
  return [list $patched $missed]
}

# Removes the wires of other nets whose met4 shapes come nearer than the
# layer's spacing to a patch of the first pass, and of a patch's own net
# where one of its shapes leaves a notch, so that the next detailed route
# takes them round it. Returns the number of nets cleared.
proc clear_patch_neighbours {block} {
  set tech [$block getTech]
  set m4 [$tech findLayer met4]
  set spacing [$m4 getSpacing]
  if {![info exists ::pin_patches] || ![llength $::pin_patches]} { return 0 }
  set x_low [lindex [lindex $::pin_patches 0] 1]; set x_high $x_low
  foreach patch $::pin_patches {
    lassign $patch net x0 y0 x1 y1
    set x_low [expr {min($x_low, $x0)}]; set x_high [expr {max($x_high, $x1)}]
  }
  set cleared {}
  foreach other [$block getNets] {
    if {[$other isSpecial] || [$other getSigType] in {POWER GROUND}} continue
    set wire [$other getWire]
    if {$wire eq "NULL"} continue
    set boxes {}
    foreach {sx0 sy0 sx1 sy1} [net_layer_boxes $other $m4] {
      if {$sx1 > $x_low - $spacing && $sx0 < $x_high + $spacing} { lappend boxes $sx0 $sy0 $sx1 $sy1 }
    }
    if {![llength $boxes]} continue
    set near 0
    foreach patch $::pin_patches {
      lassign $patch net x0 y0 x1 y1
      # the patch's own net counts where its shape neither touches the
      # patch nor keeps the spacing (a notch)
      set own [expr {$net eq $other}]
      foreach {sx0 sy0 sx1 sy1} $boxes {
        set dx [expr {max(0, max($x0 - $sx1, $sx0 - $x1))}]
        set dy [expr {max(0, max($y0 - $sy1, $sy0 - $y1))}]
        set gap [expr {$dx * $dx + $dy * $dy}]
        if {$gap < $spacing * $spacing && (!$own || $gap > 0)} { set near 1; break }
      }
      if {$near} break
    }
    if {$near} {
      odb::dbWire_destroy $wire
      lappend cleared [$other getName]
    }
  }
  return [llength $cleared]
}
