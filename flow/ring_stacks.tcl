# PHASOR RAM RING STACKS
# The grid joins met5 to the turned 32x256 RAMs' met3 rings by via stacks
# whose met4 pad lands inside the macro. Where the RAM has met4 of its own
# there (pin wires that run on past the LEF's pin stubs, and the ring's own
# via landings), the stack shorts a supply to a RAM pin or touches its inner
# met4: R30's LVS found 29 pins on the supplies and 14 touches. The LEF hides
# that metal under one obstruction, so the keep-out spans come from the
# macro's GDS (flow/ring_keepout.py), and the stacks over them are removed.
proc drop_ring_stacks {block keepout_file} {
  set dbu [$block getDbUnitsPerMicron]
  set bands [dict create]
  set handle [open $keepout_file]
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] < 1} continue
    dict set bands [lindex $line 0] [lmap span [lrange $line 1 end] {split $span :}]
  }
  close $handle

  # ring segment centres across the ring, and half the stack's met4 pad along it
  set ring_y {vssd1_low 2.23 vccd1_low 5.63 vccd1_high 391.87 vssd1_high 395.27}
  set half_along 1.565
  set dropped 0
  set kept [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_sram_1kbyte_1rw1r_32x256_8"} continue
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {MXR90 R270}} { error "ring_stacks: [$inst getName] stands $orient, not handled" }
    foreach net {vccd1 vssd1} {
      foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
          if {![$shape isVia]} continue
          set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
          set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
          if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
          set across [expr {($x - [$box xMin]) / double($dbu)}]
          if {$orient eq "MXR90"} {
            set along [expr {($y - [$box yMin]) / double($dbu)}]
          } else {
            set along [expr {([$box yMax] - $y) / double($dbu)}]
          }
          set band ""
          foreach {name centre} $ring_y {
            if {abs($across - $centre) < 0.05} { set band $name }
          }
          if {$band eq ""} continue
          set hit 0
          foreach span [dict get $bands $band] {
            lassign $span low high
            if {$along - $half_along < $high && $along + $half_along > $low} { set hit 1; break }
          }
          if {$hit} {
            odb::dbSBox_destroy $shape
            incr dropped
          } else {
            dict incr kept "[$inst getName] $band"
          }
        }
      }
    }
  }
  if {[dict size $kept] < 8} { error "ring_stacks: a ring segment of a phasor RAM has no stack left" }
  return $dropped
}
