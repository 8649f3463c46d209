source flow/setup.tcl
read_stage $build/pdn.odb
source $build/bands.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

# SCAN REPLACEMENT
# Flops are swapped by rebuilding them, so the constraints are read afterwards
if {[file exists flow/scan_replace.tcl]} {
  source flow/scan_replace.tcl
}

# CONSTRAINTS
set ::flow_scan_en_free 1
read_sdc flow/flc_func.sdc

proc unconstrained_count {} {
  set count 0
  foreach finding [sta::check_timing_cmd 0 0 0 0 1 0 0] {
    incr count [expr {[llength $finding] - 1}]
  }
  return $count
}

set count [unconstrained_count]
if {$count} {
  check_setup -verbose -unconstrained_endpoints
  error "place: $count unconstrained endpoints"
}

# SRAM ADDRESS AND MASK DRIVERS
# These pins allow 40 ps of transition, which no driver in a band meets, so
# each gets its own inverter of drive 16 beside the pin and an inverter ahead
# of it that keeps the polarity. Both stand fixed side by side, because a free
# predriver moved towards the register and left the long wire on its own
# output: the drive-16 inverter then saw 0.9 ns at its input and passed
# 0.23 ns to the pin (run R16). Repair buffers the long net ahead of the
# predriver, and hold delay goes there too, so the drive-16 inverter and the
# nets after the predriver are untouchable. The predriver itself stays free,
# or repair cannot buffer the net into it (RSZ-3006).
set driver_cell [[ord::get_db] findMaster sky130_fd_sc_hd__inv_16]
set predriver_cell [[ord::get_db] findMaster sky130_fd_sc_hd__inv_4]
# Each inverter pair takes the nearest free sites on a row beside its pin,
# stepping away from the macro edge along the row (side pins) or along the
# edge (edge pins), so that it is legal where it stands and stays fixed. The
# pair is about 10 um wide, and in a gap window a step of 24 sites clears the
# taps, which stand every 14 um.
set halo [expr {3 * $dbu}]
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
# A soft blockage (the phasor RAMs' read data windows) keeps only the global
# placer out, and these cells are placed by hand
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient]]
}

proc free_spot {x y width height side} {
  global taken rows
  set site 460
  set row_height 2720
  foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6} {
    set steps [expr {$side in {west east} ? 24 : 8}]
    for {set step 0} {$step <= $steps} {incr step} {
      switch $side {
        west {
          set candidate_x [expr {$x - $step * $site}]
          set candidate_y [expr {$y + $shift * $row_height}]
        }
        east {
          set candidate_x [expr {$x + $step * $site}]
          set candidate_y [expr {$y + $shift * $row_height}]
        }
        south {
          set candidate_x [expr {$x + $shift * $width}]
          set candidate_y [expr {$y - $step * $row_height}]
        }
        north {
          set candidate_x [expr {$x + $shift * $width}]
          set candidate_y [expr {$y + $step * $row_height}]
        }
      }
      foreach row $rows {
        lassign $row x0 y0 x1 y1 orient
        if {$candidate_y + $height / 2 < $y0 || $candidate_y + $height / 2 >= $y1} continue
        if {$side eq "west"} {
          set snapped_x [expr {$x0 + int(floor(($candidate_x - $x0) / double($site))) * $site}]
        } else {
          set snapped_x [expr {$x0 + int(ceil(($candidate_x - $x0) / double($site))) * $site}]
        }
        if {$snapped_x < $x0 || $snapped_x + $width > $x1} continue
        set clear 1
        foreach box $taken {
          lassign $box bx0 by0 bx1 by1
          if {$snapped_x < $bx1 && $snapped_x + $width > $bx0 && $y0 < $by1 && $y0 + $height > $by0} {
            set clear 0
            break
          }
        }
        if {$clear} { return [list $snapped_x $y0 $orient] }
      }
    }
  }
  return ""
}

set drivers {}
set count 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![regexp {^(addr[01]|wmask0)\[} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set source NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set source $candidate }
    }
    if {$source eq "NULL" || [string match *conb* [[[$source getInst] getMaster] getName]]} continue

    set pin [$iterm getBBox]
    set width [expr {[$driver_cell getWidth] + [$predriver_cell getWidth]}]
    set height [$driver_cell getHeight]
    if {[$pin xMin] - [$box xMin] < $dbu} {
      set side west
      set x [expr {[$box xMin] - $halo - $width}]
      set y [expr {([$pin yMin] + [$pin yMax] - $height) / 2}]
    } elseif {[$box xMax] - [$pin xMax] < $dbu} {
      set side east
      set x [expr {[$box xMax] + $halo}]
      set y [expr {([$pin yMin] + [$pin yMax] - $height) / 2}]
    } elseif {[$pin yMin] - [$box yMin] < $dbu} {
      set side south
      set x [expr {([$pin xMin] + [$pin xMax] - $width) / 2}]
      set y [expr {[$box yMin] - $halo - $height}]
    } else {
      set side north
      set x [expr {([$pin xMin] + [$pin xMax] - $width) / 2}]
      set y [expr {[$box yMax] + $halo}]
    }
    set spot [free_spot $x $y $width $height $side]
    if {$spot eq ""} {
      error "place: no free site beside [$macro getName]/[[$iterm getMTerm] getName]"
    }
    # The cell takes its row's orientation, or its supply pins miss the
    # rails (R13: all 136 inverters were cut off from both rails)
    lassign $spot x y orient

    set middle_net [odb::dbNet_create $block sram_pin_predriver_net_$count]
    set pin_net [odb::dbNet_create $block sram_pin_driver_net_$count]
    set predriver [odb::dbInst_create $block $predriver_cell sram_pin_predriver_$count]
    set driver [odb::dbInst_create $block $driver_cell sram_pin_driver_$count]
    $iterm disconnect
    [$predriver findITerm A] connect $net
    [$predriver findITerm Y] connect $middle_net
    [$driver findITerm A] connect $middle_net
    [$driver findITerm Y] connect $pin_net
    $iterm connect $pin_net
    # The drive-16 inverter takes the end nearer the pin
    set driver_x [expr {$side eq "west" ? $x + [$predriver_cell getWidth] : $x}]
    set predriver_x [expr {$side eq "west" ? $x : $x + [$driver_cell getWidth]}]
    foreach {inst inst_x} [list $predriver $predriver_x $driver $driver_x] {
      $inst setOrient $orient
      $inst setLocation [expr {int($inst_x)}] [expr {int($y)}]
      $inst setPlacementStatus FIRM
      foreach {pin net} {VPWR vccd1 VPB vccd1 VGND vssd1 VNB vssd1} {
        [$inst findITerm $pin] connect [$block findNet $net]
      }
    }
    lappend taken [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    set_dont_touch [get_cells sram_pin_driver_$count]
    set_dont_touch [get_nets [list sram_pin_driver_net_$count sram_pin_predriver_net_$count]]
    lappend drivers [list $driver $iterm]
    incr count
  }
}
puts "PLACE $count SRAM address and mask pins get their own inverter of drive 16"

# SRAM TIE CELLS
# Every SRAM input held constant is tied by a conb_1 beside its pin, placed
# like the inverters above. Left to repair_tie_fanout and legalization, these
# tie cells stood up to 420 um from their pins, and the long tie nets broke
# the antenna rules. The cells and nets are dont_touch, so repair_tie_fanout
# leaves them alone. The spot searched for is one site wider on each side,
# because conb_1 needs that padding (npc.2).
# Pins on one edge of a macro that take the same constant and lie within
# 2 um of each other share one tie cell and net. With a net each, the router
# reached u_raw_ram's addr1[5], addr1[6] and addr1[7], 0.68 um apart, with
# met4 wires at one height, and shorted the three nets (R29's final
# database, shorts at y 1099 to 1100 um).
set tie_cell [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
set tie_width [expr {[$tie_cell getWidth] + 2 * 460}]
set tie_height [$tie_cell getHeight]

# Nearest clear site of any row, for pins on the core edge with no row
# beyond them
proc nearest_spot {x y width height reach} {
  global taken rows
  set site 460
  set nearby {}
  foreach box $taken {
    lassign $box bx0 by0 bx1 by1
    if {$bx1 < $x - $reach || $bx0 > $x + $width + $reach || $by1 < $y - $reach || $by0 > $y + $height + $reach} continue
    lappend nearby $box
  }
  set best {}
  foreach row $rows {
    lassign $row x0 y0 x1 y1 orient
    if {abs($y0 - $y) > $reach || $x1 - $x0 < $width} continue
    set start [expr {$x0 + int(round(($x - $x0) / double($site))) * $site}]
    set start [expr {min(max($start, $x0), $x1 - $width)}]
    foreach direction {-1 1} {
      for {set candidate $start} {$candidate >= $x0 && $candidate + $width <= $x1} {incr candidate [expr {$direction * $site}]} {
        set distance [expr {hypot($candidate - $x, $y0 - $y)}]
        if {$distance > $reach || ([llength $best] && $distance >= [lindex $best 0])} break
        set clear 1
        foreach box $nearby {
          lassign $box bx0 by0 bx1 by1
          if {$candidate < $bx1 && $candidate + $width > $bx0 && $y0 < $by1 && $y0 + $height > $by0} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set best [list $distance $candidate $y0 $orient]
          break
        }
      }
    }
  }
  return [lrange $best 1 end]
}

# Tied pins by macro, edge and constant
set tied_pins [dict create]
set ordinal 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set source NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set source $candidate }
    }
    if {$source eq "NULL" || ![string match *conb* [[[$source getInst] getMaster] getName]]} continue

    set pin [$iterm getBBox]
    if {[$pin xMin] - [$box xMin] < $dbu} {
      set side west
    } elseif {[$box xMax] - [$pin xMax] < $dbu} {
      set side east
    } elseif {[$pin yMin] - [$box yMin] < $dbu} {
      set side south
    } else {
      set side north
    }
    if {$side in {west east}} {
      set along [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
    } else {
      set along [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
    }
    dict lappend tied_pins [list [$macro getName] $side [[$source getMTerm] getName]] \
      [list $along $ordinal $iterm $source]
    incr ordinal
  }
}

# Pins join the group of the pin before them along the edge when their
# centres are at most 2 um apart. Groups keep the order of their first pin.
set group_reach [expr {2 * $dbu}]
set groups {}
dict for {key pins} $tied_pins {
  lassign $key macro_name side output
  set group {}
  foreach entry [lsort -real -index 0 $pins] {
    if {[llength $group] && [lindex $entry 0] - [lindex $group end 0] > $group_reach} {
      lappend groups [list [tcl::mathfunc::min {*}[lmap pin $group {lindex $pin 1}]] $side $output $group]
      set group {}
    }
    lappend group $entry
  }
  lappend groups [list [tcl::mathfunc::min {*}[lmap pin $group {lindex $pin 1}]] $side $output $group]
}
set groups [lsort -integer -index 0 $groups]

# Each group's cell is placed at the middle of its pins. Groups with a row
# beside them go first, so that the groups on the core edge take what is
# left nearby.
set tied {}
set edge_groups {}
foreach group $groups {
  lassign $group first side output pins
  set box [[[lindex $pins 0 2] getInst] getBBox]
  set middle [expr {([lindex $pins 0 0] + [lindex $pins end 0]) / 2.0}]
  switch $side {
    west {
      set x [expr {[$box xMin] - $halo - $tie_width}]
      set y [expr {int(floor($middle - $tie_height / 2.0))}]
    }
    east {
      set x [expr {[$box xMax] + $halo}]
      set y [expr {int(floor($middle - $tie_height / 2.0))}]
    }
    south {
      set x [expr {int(floor($middle - $tie_width / 2.0))}]
      set y [expr {[$box yMin] - $halo - $tie_height}]
    }
    north {
      set x [expr {int(floor($middle - $tie_width / 2.0))}]
      set y [expr {[$box yMax] + $halo}]
    }
  }
  set spot [free_spot $x $y $tie_width $tie_height $side]
  if {$spot eq ""} {
    lappend edge_groups [list $pins $output $x $y]
    continue
  }
  lappend tied [list $pins $output $spot]
  lassign $spot x y
  lappend taken [list $x $y [expr {$x + $tie_width}] [expr {$y + $tie_height}]]
}

# The phasor RAMs' pins on the core edge have no row beyond them, and their
# nearest free rows are in the gap window beside the macro, up to 106 um
# away. The reach is 120 um.
set tie_reach [expr {120 * $dbu}]
foreach entry $edge_groups {
  lassign $entry pins output x y
  set spot [nearest_spot $x $y $tie_width $tie_height $tie_reach]
  if {$spot eq ""} {
    set iterm [lindex $pins 0 2]
    error "place: no free site for a tie cell beside [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  lappend tied [list $pins $output $spot]
  lassign $spot x y
  lappend taken [list $x $y [expr {$x + $tie_width}] [expr {$y + $tie_height}]]
}

set ties {}
set tie_of [dict create]
set old_ties [dict create]
set count 0
foreach entry $tied {
  lassign $entry pins output spot
  lassign $spot x y orient
  set tie [odb::dbInst_create $block $tie_cell sram_pin_tie_$count]
  set tie_net [odb::dbNet_create $block sram_pin_tie_net_$count]
  [$tie findITerm $output] connect $tie_net
  foreach {pin net} {VPWR vccd1 VPB vccd1 VGND vssd1 VNB vssd1} {
    [$tie findITerm $pin] connect [$block findNet $net]
  }
  $tie setOrient $orient
  $tie setLocation [expr {int($x) + 460}] [expr {int($y)}]
  $tie setPlacementStatus FIRM

  set names {}
  foreach pin $pins {
    lassign $pin along first iterm source
    dict set old_ties [[$source getInst] getName] [$source getInst]
    $iterm disconnect
    $iterm connect $tie_net
    dict set tie_of [[$iterm getInst] getName]/[[$iterm getMTerm] getName] sram_pin_tie_$count
    lappend names [[$iterm getMTerm] getName]
  }
  set_dont_touch [get_cells sram_pin_tie_$count]
  set_dont_touch [get_nets sram_pin_tie_net_$count]
  lappend ties $tie
  if {[llength $pins] > 1} {
    puts "PLACE sram_pin_tie_$count ($output) ties [[$iterm getInst] getName] pins [join $names {, }]"
  }
  incr count
}

# The tie cells from synthesis go once nothing else hangs on them
dict for {name old_tie} $old_ties {
  set unused 1
  set nets {}
  foreach output [$old_tie getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    if {[llength [[$output getNet] getITerms]] > 1 || [llength [[$output getNet] getBTerms]]} { set unused 0 }
    lappend nets [$output getNet]
  }
  if {$unused} {
    odb::dbInst_destroy $old_tie
    foreach net $nets { odb::dbNet_destroy $net }
  }
}
puts "PLACE [dict size $tie_of] tied SRAM pins on [llength $ties] tie cells, [llength $edge_groups] cells on the core edge"

# GAP WINDOWS
# The window rows in the gaps keep only the SRAM pin inverters, the SRAM tie
# cells and the taps. Any other cell placed there ran its nets over the
# macros. So do the outer-band rows past the phasor RAMs, which are open only
# for their port 1 pins: slot A's fence spread its address counter into them,
# 1,500 um across the north band (R20 first start). Fixed cells are cut out of
# the blockages, so that none of them sits inside one.
set keep {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" || [regexp {^sram_pin_(driver|predriver|tie)_\d+$} [$inst getName]]} {
    set box [$inst getBBox]
    lappend keep [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set window_blocked 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set middle [expr {($y0 + $y1) / 2.0 / $dbu}]
  if {$middle < [lindex $band_y 1] || $middle > [lindex $band_y 4]} {
    set areas [list [lindex $gap_x 0] [expr {[lindex $gap_x 1] - [lindex $gap_x 0]}]]
  } elseif {($middle > [lindex $band_y 1] && $middle < [lindex $band_y 2]) ||
      ($middle > [lindex $band_y 3] && $middle < [lindex $band_y 4])} {
    set areas [concat {*}[lmap start $gap_x width $gap_width {list $start $width}]]
  } else {
    continue
  }
  foreach {start width} $areas {
    set x0 [expr {max([$box xMin], round($start * $dbu))}]
    set x1 [expr {min([$box xMax], round(($start + $width) * $dbu))}]
    if {$x1 <= $x0} continue
    set spans [list [list $x0 $x1]]
    foreach cell $keep {
      lassign $cell cx0 cy0 cx1 cy1
      if {$cy0 >= $y1 || $cy1 <= $y0} continue
      set remaining {}
      foreach span $spans {
        lassign $span low high
        if {$cx1 <= $low || $cx0 >= $high} {
          lappend remaining $span
          continue
        }
        if {$cx0 > $low} { lappend remaining [list $low $cx0] }
        if {$cx1 < $high} { lappend remaining [list $cx1 $high] }
      }
      set spans $remaining
    }
    foreach span $spans {
      lassign $span low high
      odb::dbBlockage_create $block $low $y0 $high $y1
      set window_blocked [expr {$window_blocked + ($high - $low) * ($y1 - $y0) / double($dbu) / $dbu}]
    }
  }
}
puts [format "PLACE gap windows and phasor port 1 openings: %.0f um2 blocked around the SRAM pin inverters and tie cells" $window_blocked]

# PORT BUFFERS
# buffer_ports skips inputs under case analysis, so test_mode gets its own
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets test_mode] -buffer_name test_mode_input_buffer

# BAND FENCES
# The south band holds the AHB port buffers and slot B's write registers, and
# the north band slot A's, band copies included, the registers each with the
# combinational cells between them and other registers or ports. Scan, clock
# and asynchronous reset pins are not followed, and nor are drivers of more
# than 32 loads, so no shared tree joins a band. The port buffers go alone.
# With the hclk registers and the AHB read mux fenced south as well, the
# slave's nets ran along the band, 8 rows high: up to 182 nets spanned one
# point of it, against 96 horizontal tracks on met1 and met3 before
# adjustment (scripts/band_demand.py), and the router took some straight
# over the lower macros (R15, overflow 226 after the tree). Free, the slave
# goes to the middle band: 105 nets at the worst point, and overflow 33
# after the tree (R17).
proc fanin_cone {seeds} {
  set members [dict create]
  set stack $seeds
  foreach inst $seeds { dict set members [$inst getName] $inst }
  while {[llength $stack]} {
    set inst [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] in {SCD SCE RESET_B SET_B GATE CLK}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[llength [$net getITerms]] > 33} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        set master [$source getMaster]
        if {[$master isBlock] || [$master isSequential] || [dict exists $members [$source getName]]} continue
        if {[string match *conb* [$master getName]] || [$source isFixed]} continue
        dict set members [$source getName] $source
        lappend stack $source
      }
    }
  }
  return [dict values $members]
}

# Free row spans of a band: its rows less the placement blockages
proc band_rows {y0 y1} {
  global block
  set spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y0 || [$box yMax] > $y1} continue
    set row_spans [list [list [$box xMin] [$box xMax]]]
    set obstacles [lmap blockage [$block getBlockages] {
      set b [$blockage getBBox]
      list [$b xMin] [$b yMin] [$b xMax] [$b yMax]
    }]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set b [$inst getBBox]
      lappend obstacles [list [expr {[$b xMin] - 2000}] [expr {[$b yMin] - 2720}] \
        [expr {[$b xMax] + 2000}] [expr {[$b yMax] + 2720}]]
    }
    foreach obstacle $obstacles {
      lassign $obstacle bx0 by0 bx1 by1
      if {$by0 >= [$box yMax] || $by1 <= [$box yMin]} continue
      set remaining {}
      foreach span $row_spans {
        lassign $span low high
        if {$bx1 <= $low || $bx0 >= $high} { lappend remaining $span; continue }
        if {$bx0 > $low} { lappend remaining [list $low $bx0] }
        if {$bx1 < $high} { lappend remaining [list $bx1 $high] }
      }
      set row_spans $remaining
    }
    foreach span $row_spans { lappend spans [concat $span [$box yMin] [$box yMax]] }
  }
  return $spans
}

set fences {}
proc fence_cells {name y0 y1 seeds {bare {}}} {
  global block dbu fences
  set cells [lsort -unique [concat [fanin_cone $seeds] $bare]]
  set spans [band_rows [expr {round($y0 * $dbu)}] [expr {round($y1 * $dbu)}]]
  if {![llength $spans]} { error "place: band $name has no free rows" }
  set room 0.0
  foreach span $spans {
    lassign $span low high
    set room [expr {$room + ($high - $low) * 2.72 / $dbu}]
  }
  set area 0.0
  set flops 0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isSequential]} { incr flops }
  }
  puts [format "PLACE fence %s: %d cells (%d registers), %.0f um2 in %.0f um2 of free rows (%.1f%%)" \
    $name [llength $cells] $flops $area $room [expr {100.0 * $area / $room}]]
  if {$area > 0.8 * $room} { error "place: fence $name is over 80% full" }
  lappend fences [list $name [lmap inst $seeds {$inst getName}] $spans [lmap inst $bare {$inst getName}]]
}

set south_seeds {}
set south_bare {}
set ahb_ports {hsel haddr* htrans* hwrite hsize* hready hwdata* hrdata* hreadyout hresp irq}
foreach bterm [$block getBTerms] {
  set match 0
  foreach pattern $ahb_ports { if {[string match $pattern [$bterm getName]]} { set match 1 } }
  if {!$match} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[regexp {^(input|output)\d+$} [[$iterm getInst] getName]]} {
      lappend south_bare [$iterm getInst]
    }
  }
}
set north_seeds {}
foreach inst [$block getInsts] {
  if {[regexp {^u_line_delay\.(?:wr_\w+_(a|b)|u_line_(a|b)_b\d\.(?:din0|addr0|csb0))(\\?\[\d+\\?\])?_reg$} [$inst getName] -> copy_slot port_slot]} {
    set slot [expr {$copy_slot ne "" ? $copy_slot : $port_slot}]
    if {$slot eq "a"} { lappend north_seeds $inst } else { lappend south_seeds $inst }
  }
}
fence_cells south_band [lindex $band_y 0] [lindex $band_y 1] $south_seeds $south_bare
fence_cells north_band [lindex $band_y 4] [lindex $band_y 5] $north_seeds

# GLOBAL PLACEMENT
# The placer's own regions gave the bands a negative target density, so the
# fenced cells are placed with the rest first, then moved into their band in
# x order and held there while the rest is placed again around them.
global_placement -timing_driven -density 0.60

# The timing-driven placer resizes and buffers, so the cones are traced
# again. A cell in both cones stays free: one that fed the write data of
# both slots, fenced south, ran 20 nets across both macro rows (run R10).
set fenced [dict create]
set count [dict create]
foreach fence $fences {
  lassign $fence name seeds spans bare
  set cells [lsort -unique [concat [fanin_cone [lsearch -all -inline -not [lmap seed $seeds {$block findInst $seed}] NULL]] \
    [lsearch -all -inline -not [lmap bare_name $bare {$block findInst $bare_name}] NULL]]]
  dict set fenced $name $cells
  foreach inst $cells { dict incr count [$inst getName] }
}
foreach fence $fences {
  lassign $fence name seeds spans bare
  set cells [lmap inst [dict get $fenced $name] {
    if {[dict get $count [$inst getName]] > 1} continue
    set inst
  }]
  dict set fenced $name $cells
  set rows [dict create]
  foreach span [lsort -integer -index 0 $spans] {
    dict lappend rows [lindex $span 2] [lrange $span 0 1]
  }
  # Each cell, in x order, goes to the row where it lands nearest its
  # placed spot, to the right of the cells already put there. Stretching
  # the whole group evenly over the band instead spread a 10-bit counter
  # over 500 um (run R10).
  set fill [dict create]
  dict for {row_y row_spans} $rows { dict set fill $row_y [list 0 [lindex $row_spans 0 0]] }
  # A cell placed east of the band's last opening counts as 60 um short of its
  # end, so that those cells line up there
  set east_end 0
  dict for {row_y row_spans} $rows { set east_end [expr {max($east_end, [lindex $row_spans end 1])}] }
  set east_limit [expr {$east_end - 60 * $dbu}]
  set order [lsort -integer -index 1 [lmap inst $cells {
    lassign [$inst getLocation] x y
    list $inst [expr {min($x, $east_limit)}] $y
  }]]
  foreach entry $order {
    lassign $entry inst x y
    set width [[$inst getMaster] getWidth]
    set best {}
    dict for {row_y row_spans} $rows {
      lassign [dict get $fill $row_y] span_index pointer
      set start [expr {max($x, $pointer)}]
      while {$span_index < [llength $row_spans]} {
        lassign [lindex $row_spans $span_index] low high
        set start [expr {max($start, $low)}]
        if {$start + $width <= $high} break
        incr span_index
      }
      if {$span_index >= [llength $row_spans]} continue
      set cost [expr {abs($start - $x) + abs($row_y - $y) / 100.0}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $row_y $span_index $start]
      }
    }
    if {![llength $best]} { error "place: fence $name is full" }
    lassign $best cost row_y span_index start
    set low [lindex [dict get $rows $row_y] $span_index 0]
    set start [expr {$start + (460 - ($start - $low) % 460) % 460}]
    $inst setLocation $start $row_y
    $inst setPlacementStatus FIRM
    dict set fill $row_y [list $span_index [expr {$start + $width}]]
  }
}

# The rest is placed again from where it stands, with the outer bands closed
# to it. An incremental placement found every cell placed and did nothing
# (GPL-0156, every run up to R13), so free cells stayed under the fenced ones
# and legalization moved them up to 600 um. The open south band also held
# 8,000 um2 of other logic, whose nets crossed the macro row and crowded the
# band's few horizontal tracks.
set core [$block getCoreArea]
set band_blockages {}
foreach {low high} [list [lindex $band_y 0] [lindex $band_y 1] [lindex $band_y 4] [lindex $band_y 5]] {
  lappend band_blockages [odb::dbBlockage_create $block [$core xMin] [expr {round($low * $dbu)}] \
    [$core xMax] [expr {round($high * $dbu)}]]
}
global_placement -timing_driven -skip_initial_place -density 0.60
foreach blockage $band_blockages { odb::dbBlockage_destroy $blockage }

# The detailed placer's own regions crashed here, so the fenced cells are
# simply freed again and legalized where they stand
dict for {name cells} $fenced {
  foreach inst $cells { $inst setPlacementStatus PLACED }
}

# Repair may size a predriver up, so it is legalized where it stands from here
foreach inst [$block getInsts] {
  if {[string match sram_pin_predriver_* [$inst getName]]} { $inst setPlacementStatus PLACED }
}

# SCAN STITCH
if {[file exists flow/scan_stitch.tcl]} {
  source flow/scan_stitch.tcl
}

# REPAIR
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI

# Global placement leaves some predrivers, wire buffers and reset
# synchronizers over the macros or in blocked gap windows, which legalization
# moved up to 390 um in run R15.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement [list $legal_reach $legal_reach]

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement -max_displacement [list $legal_reach $legal_reach]
optimize_mirroring
check_placement -verbose
global_connect

# CHECKS
set count [unconstrained_count]
if {$count} {
  check_setup -verbose -unconstrained_endpoints
  error "place: $count unconstrained endpoints after repair"
}

set distances {}
foreach pair $drivers {
  lassign $pair driver iterm
  set cell [$driver getBBox]
  set pin [$iterm getBBox]
  set dx [expr {max(0, max([$cell xMin] - [$pin xMax], [$pin xMin] - [$cell xMax]))}]
  set dy [expr {max(0, max([$cell yMin] - [$pin yMax], [$pin yMin] - [$cell yMax]))}]
  lappend distances [list [expr {hypot($dx, $dy) / $dbu}] [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
    [expr {[$cell xMin] / double($dbu)}] [expr {[$cell yMin] / double($dbu)}]]
}
set distances [lsort -real -decreasing -index 0 $distances]
set beyond 0
foreach entry $distances {
  if {[lindex $entry 0] > 10.0} { incr beyond }
}
puts [format "PLACE SRAM pin inverters: %d of %d more than 10 um from their pin, farthest %.1f um (%s)" \
  $beyond [llength $distances] [lindex $distances 0 0] [lindex $distances 0 1]]
foreach entry [lrange $distances 0 4] {
  puts [format "PLACE   %.1f um %s, inverter at %.2f %.2f" {*}$entry]
}

# Tied SRAM pins, followed from the pin to whatever drives it now. Each must
# still hang on the tie cell placed for it, and every placed cell on a pin.
set distances {}
set used_ties [dict create]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    foreach source [$net getITerms] {
      if {![$source isOutputSignal] || ![string match *conb* [[[$source getInst] getMaster] getName]]} continue
      set name [$macro getName]/[[$iterm getMTerm] getName]
      set tie_name [[$source getInst] getName]
      if {![dict exists $tie_of $name]} {
        error "place: $name is tied by $tie_name, but no SRAM tie cell was placed for it"
      }
      if {$tie_name ne [dict get $tie_of $name]} {
        error "place: $name is tied by $tie_name, not by [dict get $tie_of $name]"
      }
      dict set used_ties $tie_name 1
      set cell [[$source getInst] getBBox]
      set pin [$iterm getBBox]
      set dx [expr {max(0, max([$cell xMin] - [$pin xMax], [$pin xMin] - [$cell xMax]))}]
      set dy [expr {max(0, max([$cell yMin] - [$pin yMax], [$pin yMin] - [$cell yMax]))}]
      lappend distances [list [expr {hypot($dx, $dy) / $dbu}] $name $tie_name \
        [expr {[$cell xMin] / double($dbu)}] [expr {[$cell yMin] / double($dbu)}]]
    }
  }
}
if {[llength $distances] != [dict size $tie_of] || [dict size $used_ties] != [llength $ties]} {
  error "place: [llength $distances] tied SRAM pins on [dict size $used_ties] tie cells after repair,\
    [dict size $tie_of] pins on [llength $ties] cells placed"
}
set distances [lsort -real -decreasing -index 0 $distances]
set beyond 0
foreach entry $distances {
  if {[lindex $entry 0] > 10.0} { incr beyond }
}
puts [format "PLACE SRAM tie cells: %d pins on %d cells, %d pins more than 10 um from their cell, farthest %.1f um (%s)" \
  [llength $distances] [dict size $used_ties] $beyond [lindex $distances 0 0] [lindex $distances 0 1]]
foreach entry [lrange $distances 0 [expr {max(4, $beyond - 1)}]] {
  puts [format "PLACE   %.1f um %s, %s at %.2f %.2f" {*}$entry]
}

write_db $build/place.odb
write_verilog $build/place.v

# REPORTS
estimate_parasitics -placement
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "PLACE setup at ss: WNS %.3f ns, TNS %.2f ns" [expr {min(0.0, $wns)}] $tns]
puts [format "PLACE worst setup slack %.3f ns" $wns]
puts [format "PLACE worst hold slack %.3f ns over ss and ff, ideal clocks, before hold repair" $hold]

report_checks -path_delay max -group_path_count 20 -corner ss -fields {fanout slew cap} -digits 3 > $build/place_paths.rpt
report_check_types -max_slew -max_capacitance -violators > $build/place_electrical.rpt
report_design_area

sta::redirect_string_begin
report_checks -path_delay max -group_path_count 20 -corner ss -format end
set endpoints [sta::redirect_string_end]
puts $endpoints

# Logic depth of the worst paths: cells between start and end point
foreach path_end [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack -corner ss] {
  set instances {}
  foreach pin [[$path_end path] pins] {
    set name [get_full_name [$pin instance]]
    if {[lsearch -exact $instances $name] < 0} { lappend instances $name }
  }
  puts [format "PLACE path %s -> %s slack %.3f ns, %d logic levels" \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
    [sta::time_sta_ui [$path_end slack]] [expr {max(0, [llength $instances] - 2)}]]
}

# Density of each band over the rows it holds. Rows within a macro row belong
# to the middle band in the phasor column (its recesses) and to the gaps
# elsewhere.
proc band_of {x y} {
  global band_y column_x column_extent
  if {$y < [lindex $band_y 1]} { return south }
  if {$y >= [lindex $band_y 4]} { return north }
  if {$y >= [lindex $band_y 2] && $y < [lindex $band_y 3]} { return middle }
  if {$x >= [lindex $column_x 0] && $x < [lindex $column_x 0] + [lindex $column_extent 0]} { return middle }
  return gaps
}

set capacity [dict create north 0.0 middle 0.0 south 0.0 gaps 0.0]
set used [dict create north 0.0 middle 0.0 south 0.0 gaps 0.0]
foreach row [$block getRows] {
  set box [$row getBBox]
  set band [band_of [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / double($dbu)}]]
  dict set capacity $band [expr {[dict get $capacity $band] + ([$box dx] / double($dbu)) * ([$box dy] / double($dbu))}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set band [band_of [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / double($dbu)}]]
  dict set used $band [expr {[dict get $used $band] + [$box getDX] / double($dbu) * [$box getDY] / double($dbu)}]
}
foreach band {north middle south gaps} {
  set rows [dict get $capacity $band]
  puts [format "PLACE band %-6s %8.0f um2 of cells in %8.0f um2 of rows, %.1f%%" $band [dict get $used $band] $rows \
    [expr {$rows > 0 ? 100 * [dict get $used $band] / $rows : 0}]]
}

