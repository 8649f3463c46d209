# FAR LOADS ON THEIR OWN BUFFER
# repair_design plans its buffers on a Steiner tree of the pins, which runs
# straight across the macros, and judges the result by that estimate. A
# routed net that goes round the line RAMs can be several times longer, so
# the SPEF puts it over the limits where the estimate does not, and
# repair_design then leaves it as it is. On R31's final database:
#   u_gain.band[0]: an sdfxtp_4 at x 124 um with loads at x 426, 473 and a
#     buffer at x 886 um, 468 fF and 2.95 ns at the far pins (ss);
#   net76, the scan-enable branch from its input buffer (clkbuf_16 at the
#     south-east edge), 45 loads, 1.9 ns;
#   clknet_4_8__leaf_hclk and clknet_4_9__leaf_hclk, hclk leaves along the
#     south edge, each with a dummy load 595 um away, and
#     clknet_leaf_144_pix_clk_regs with flops 450 to 560 um away: 17 clock
#     pins over 150 ps at tt, up to 381 ps. Clock nets are mended by the
#     last two procedures below, not by a split.
# For such a data net the loads farther than NEAR um (Manhattan) from the driver
# are grouped, each group within RADIUS um of its farthest member, and each
# group gets a buffer of MASTER at its centre (at the pin, for an input
# port) that drives it on a net of its own. The driver keeps its near loads and the new buffers' inputs. The new
# cells are placed where the group is and are legalised with the ECO's other
# new cells. Returns the number of buffers added.

proc split_loads_pin_xy {object} {
  if {[string match "*dbBTerm*" $object]} {
    set box [[lindex [$object getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$object getAvgXY] ok x y
  if {!$ok} {
    set box [[$object getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# The route stage's diodes stand FIRM, which forbids a move (ODB-0359 on
# R42's first pass, for a stray clock-net diode), so a moved cell is made
# PLACED first
proc split_loads_move {inst x y} {
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
}

proc split_far_loads {nets master_name prefix near_um radius_um} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "split_far_loads: no master $master_name" }
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set near [expr {$near_um * $dbu}]
  set radius [expr {$radius_um * $dbu}]
  set core [$block getCoreArea]
  if {![info exists ::split_loads_count]} { set ::split_loads_count 0 }
  set added 0
  set touched [list]
  foreach net $nets {
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    # the driver: an output pin, or an input port
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set driver $bterm }
      }
    }
    if {$driver eq ""} continue
    lassign [split_loads_pin_xy $driver] dx dy
    set far [list]
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || ![$iterm isInputSignal]} continue
      lassign [split_loads_pin_xy $iterm] x y
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$distance > $near} { lappend far [list $distance $x $y $iterm] }
    }
    if {![llength $far]} continue
    # groups: the farthest load left seeds a group of every load within the
    # radius of it
    set far [lsort -real -decreasing -index 0 $far]
    while {[llength $far]} {
      lassign [lindex $far 0] distance sx sy
      set group [list]
      set rest [list]
      foreach load $far {
        lassign $load distance x y iterm
        if {abs($x - $sx) + abs($y - $sy) <= $radius} { lappend group $load } else { lappend rest $load }
      }
      set far $rest
      set cx 0
      set cy 0
      foreach load $group {
        set cx [expr {$cx + [lindex $load 1]}]
        set cy [expr {$cy + [lindex $load 2]}]
      }
      set cx [expr {round($cx / double([llength $group]))}]
      set cy [expr {round($cy / double([llength $group]))}]
      # an input port's far loads take their buffer at the pin, so that
      # the long wire is the buffer's and not the port's (R31: test_mode's
      # input buffer stood far from its pin, and the port net carried 11
      # antenna diodes at 1.68 ns)
      if {[string match "*dbBTerm*" $driver]} {
        set cx $dx
        set cy $dy
      }
      set cx [expr {min(max($cx, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set cy [expr {min(max($cy, [$core yMin]), [$core yMax] - [$master getHeight])}]
      incr ::split_loads_count
      set name ${prefix}_$::split_loads_count
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation $cx $cy
      $buffer setPlacementStatus PLACED
      set branch [odb::dbNet_create $block ${name}_net]
      if {[$net getSigType] eq "CLOCK"} { $branch setSigType CLOCK }
      foreach load $group {
        set iterm [lindex $load 3]
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      lappend touched $branch
      incr added
    }
    lappend touched $net
  }
  # the changed nets are estimated from the new places, and every delay is
  # computed again
  foreach net $touched {
    set sta_net [get_nets -quiet [$net getName]]
    if {[llength $sta_net] != 1} { error "split_far_loads: net [$net getName] not found in the timing graph" }
    est::estimate_parasitic_net $sta_net
  }
  sta::delays_invalid
  return $added
}

# The nets of the pins that a report_check_types -violators report lists,
# clock nets left out
proc split_loads_report_nets {report} {
  set handle [open $report]
  set nets [dict create]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} continue
    set sta_pin [get_pins -quiet $pin]
    if {![llength $sta_pin]} continue
    set net [get_nets -quiet -of_objects $sta_pin]
    if {![llength $net]} continue
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net getSigType] eq "CLOCK"} continue
    dict set nets [$db_net getName] $db_net
  }
  close $handle
  return [dict values $nets]
}

# The tree builder's dummy loads (clkload*) balance a leaf's load. One that
# legalisation left far from its leaf adds a long wire instead: R31's two
# hclk leaves along the south edge each drove a clkinv_2 595 um away, in the
# middle band, which made their clock pins the slowest of the design (381 ps
# at tt). Each dummy farther than FAR um from its driver is placed beside the
# driver for legalisation, with the antenna diodes of its input net that
# stand within 30 um of it: they guard the dummy's input, and one left behind
# keeps the long wire. In R37's first pass clkload2 moved from x 1409 um to
# its driver at x 1003 um and ANTENNA_1205 stayed, 419 um away, on a branch
# of the leaf that carried six flops within 20 um of the driver; their clock
# pins read 155.67 ps at tt at sign-off, the slowest of the design.
# Diodes on a clock net farther than FAR um from its driver, with no other
# load within 30 um, are moved beside the driver as well (R37's stray diode
# from an earlier pass). Returns the cells moved.
proc place_far_dummy_loads {far_um} {
  set block [ord::get_db_block]
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set far [expr {$far_um * $dbu}]
  set guard [expr {30 * $dbu}]
  set moved [list]
  foreach inst [$block getInsts] {
    if {![string match clkload* [$inst getName]]} continue
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm }
    }
    if {$input eq ""} continue
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    lassign [split_loads_pin_xy $input] x y
    lassign [split_loads_pin_xy $driver] dx dy
    if {abs($x - $dx) + abs($y - $dy) <= $far} continue
    lassign [[$driver getInst] getLocation] lx ly
    foreach iterm [[$input getNet] getITerms] {
      set cell [$iterm getInst]
      if {![string match "*__diode*" [[$cell getMaster] getName]]} continue
      lassign [split_loads_pin_xy $iterm] ax ay
      if {abs($ax - $x) + abs($ay - $y) > $guard} continue
      split_loads_move $cell $lx $ly
      lappend moved $cell
    }
    split_loads_move $inst $lx $ly
    lappend moved $inst
  }
  # stray diodes on clock nets
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set driver ""
    set diodes [list]
    set others [list]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; continue }
      if {![$iterm isInputSignal]} continue
      if {[string match "*__diode*" [[[$iterm getInst] getMaster] getName]]} {
        lappend diodes $iterm
      } else {
        lappend others [split_loads_pin_xy $iterm]
      }
    }
    if {$driver eq "" || ![llength $diodes]} continue
    lassign [split_loads_pin_xy $driver] dx dy
    lassign [[$driver getInst] getLocation] lx ly
    foreach iterm $diodes {
      lassign [split_loads_pin_xy $iterm] x y
      if {abs($x - $dx) + abs($y - $dy) <= $far} continue
      set alone 1
      foreach xy $others {
        lassign $xy ox oy
        if {abs($x - $ox) + abs($y - $oy) <= $guard} { set alone 0; break }
      }
      if {!$alone} continue
      set cell [$iterm getInst]
      if {[lsearch -exact $moved $cell] >= 0} continue
      puts [format "clock net %s: diode %s %.1f um from its driver and 30 um from any other load, moved beside the driver" \
        [$net getName] [$cell getName] [expr {(abs($x - $dx) + abs($y - $dy)) / double($dbu)}]]
      split_loads_move $cell $lx $ly
      lappend moved $cell
    }
  }
  return $moved
}

# MACRO OUTPUTS OVER THEIR CAPACITANCE LIMIT
# The SRAMs' data outputs allow 27.56 fF, and a read data net to loads that
# stand near the macro still came to 43.3 fF at tt in R31 (the smoothed RAM's
# dout0 pins), so splitting far loads does not help there. Each such net gets
# a buffer of MASTER at the macro pin, which takes every load; the pin then
# drives the buffer's input and a short wire. Returns the buffers added or
# moved.
# In R33 the second pass's repair_design had already put a clkbuf_2 on most
# of these nets (wire5182 on the smoothed RAM's dout0[13]), and legalisation
# had moved it up to 263 um from the pin, to the corner below the macro: 71 fF
# at the pin. So a net whose one load (antenna diodes aside) is a buffer keeps
# that buffer, which moves to the pin; the net's diodes, which guard that
# buffer's input, move with it. The net
# is then set dont_touch, so that later repair rounds leave the pin's buffer
# as it stands. The cells moved are listed in ::macro_outputs_moved, for the
# caller to free for legalisation. The phasor RAMs' read data pins stand in
# the blocked west gap, whose nearest rows are the pin windows, up to 150 um
# along the gap; legalisation takes the buffer to the nearest free site.
proc buffer_macro_outputs {nets master_name prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "buffer_macro_outputs: no master $master_name" }
  set core [$block getCoreArea]
  if {![info exists ::split_loads_count]} { set ::split_loads_count 0 }
  set ::macro_outputs_moved [list]
  set added 0
  set moved 0
  set touched [list]
  foreach net $nets {
    if {[$net isDoNotTouch]} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    lassign [split_loads_pin_xy $driver] x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set loads [list]
    set diodes [list]
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      if {[[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
        lappend diodes [$iterm getInst]
      } else {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [regexp {__(clkbuf|buf)_\d+$} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      foreach inst [concat [list [[lindex $loads 0] getInst]] $diodes] {
        split_loads_move $inst $x $y
        lappend ::macro_outputs_moved [$inst getName]
        foreach iterm [$inst getITerms] {
          set other [$iterm getNet]
          if {$other ne "NULL" && [$other getSigType] ni {POWER GROUND}} { lappend touched $other }
        }
      }
      incr moved
    } else {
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
      # the diodes stay beside the gates that they guard, on the branch
      lappend touched $net $branch
      incr added
    }
    $net setDoNotTouch 1
  }
  foreach net [lsort -unique $touched] {
    set sta_net [get_nets -quiet [$net getName]]
    if {[llength $sta_net] != 1} { error "buffer_macro_outputs: net [$net getName] not found in the timing graph" }
    est::estimate_parasitic_net $sta_net
  }
  sta::delays_invalid
  puts "buffer_macro_outputs: $added buffers added, $moved moved to their pin, [llength $::macro_outputs_moved] cells freed"
  return [expr {$added + $moved}]
}

# SRAM OUTPUTS NEAR THEIR LIMIT
# The timer's violators report leaves out a pin that is over its limit by
# less than the timer's comparison tolerance: on R39's third-pass database
# u_smooth_ram dout1[1] stood at 27.81 fF against 27.56 fF at ss, which
# report_check_types -verbose marks as violated and -violators does not
# list, so the ECO counted no capacitance pin and sign-off failed it. The
# nets of the macro outputs whose total capacitance on the parasitics as
# read exceeds FRACTION of the SRAMs' output limit are returned, for the
# buffer at the pin above. The limit is the smallest max_capacitance of the
# Liberty copies in VIEWS (0.02756 pF); none there stops the ECO.
proc macro_outputs_near_limit {views fraction} {
  set limits [list]
  foreach file [glob -nocomplain $views/*.lib] {
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach {all value} [regexp -all -inline {max_capacitance\s*:\s*([0-9.eE+-]+)} $text] { lappend limits $value }
  }
  if {![llength $limits]} { error "macro_outputs_near_limit: no max_capacitance in the Liberty copies in $views" }
  set limit [tcl::mathfunc::min {*}$limits]
  set nets [list]
  set pins [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == output"]
  if {![llength $pins]} { error "macro_outputs_near_limit: no macro output pin found" }
  foreach pin $pins {
    set net [get_nets -quiet -of_objects $pin]
    # an unconnected output gives NULL
    if {![llength $net] || $net eq "NULL"} continue
    sta::redirect_string_begin
    report_net -digits 5 [get_full_name $net]
    set text [sta::redirect_string_end]
    if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
      error "macro_outputs_near_limit: no total capacitance read for [get_full_name $net]"
    }
    set cap [expr {$high ne "" ? max($low, $high) : $low}]
    if {$cap > $fraction * $limit} { lappend nets [sta::sta_to_db_net $net] }
  }
  return $nets
}

# The nets of a violators report that a macro output drives, and the others
proc split_loads_macro_driven {nets} {
  set driven [list]
  set others [list]
  foreach net $nets {
    set macro 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} { set macro 1 }
    }
    if {$macro} { lappend driven $net } else { lappend others $net }
  }
  return [list $driven $others]
}

# FAR CLOCK SINKS ONTO A NEARER LEAF
# A clkbuf_8 beside a leaf's far flops (R32) fixed their pin slew but added
# its own delay to the long wire's: sm_word[29] and [30], 450 to 560 um from
# their leaf driver, came to 3.72 ns at ss, the latest sinks of pix_clk
# (insertion 3.729 ns, skew 0.877 ns). Two leaves of the same root stood 49
# and 109 um from them, with their drivers' outputs at 3.03 and 3.04 ns
# (R31's final database). So a flop farther than FAR um from its leaf driver
# moves to the leaf of the same root whose driver is nearest, if that driver
# is within NEAR um of it; so does an antenna diode that far out, which
# would otherwise keep the long wire. The root is the first cell above the leaf that is
# not a buffer or inverter (a clock gate, or the port), with the number of
# inverters on the way. Returns the flops moved.
proc clock_leaf_root {net} {
  set inversions 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return [list [$net getName] $inversions] }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf|dlygate)} $master]} {
      return [list [[$driver getInst] getName] $inversions]
    }
    if {[regexp {inv} $master]} { incr inversions }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm }
    }
    if {$input eq ""} { return [list [[$driver getInst] getName] $inversions] }
    set net [$input getNet]
  }
  error "clock_leaf_root: no root within 32 levels above [$net getName]"
}

proc move_far_sinks_to_near_leaf {far_um near_um} {
  set block [ord::get_db_block]
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set far [expr {$far_um * $dbu}]
  set near [expr {$near_um * $dbu}]
  # leaf nets with their driver's place and root
  set leaves [list]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set driver ""
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; continue }
      set load [$iterm getInst]
      if {[string match clkload* [$load getName]]} continue
      if {[[$load getMaster] isBlock] || [regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf|dlygate|dlymetal)} [[$load getMaster] getName]]} { set leaf 0 }
    }
    if {!$leaf || $driver eq ""} continue
    lassign [split_loads_pin_xy $driver] dx dy
    lappend leaves [list $net $dx $dy [clock_leaf_root $net]]
  }
  set moved [list]
  foreach entry $leaves {
    lassign $entry net dx dy root
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      # antenna diodes move too: one left behind keeps the long wire
      if {[string match clkload* [$sink getName]]} continue
      lassign [split_loads_pin_xy $iterm] x y
      if {abs($x - $dx) + abs($y - $dy) <= $far} continue
      set best ""
      set best_distance $near
      foreach other $leaves {
        lassign $other other_net ox oy other_root
        if {$other_net eq $net || $other_root ne $root} continue
        set distance [expr {abs($x - $ox) + abs($y - $oy)}]
        if {$distance <= $best_distance} { set best $other_net; set best_distance $distance }
      }
      if {$best eq ""} continue
      lappend moved [list $iterm $net $best [expr {$best_distance / double($dbu)}]]
    }
  }
  set touched [dict create]
  foreach move $moved {
    lassign $move iterm from to distance
    $iterm disconnect
    $iterm connect $to
    dict set touched [$from getName] $from
    dict set touched [$to getName] $to
    puts [format "clock sink %s moved from %s to %s, %.1f um from its driver" [[$iterm getInst] getName] [$from getName] [$to getName] $distance]
  }
  dict for {name net} $touched {
    set sta_net [get_nets -quiet $name]
    if {[llength $sta_net] != 1} { error "move_far_sinks_to_near_leaf: net $name not found in the timing graph" }
    est::estimate_parasitic_net $sta_net
  }
  sta::delays_invalid
  return [llength $moved]
}

# SLOW CLOCK NETS
# The SDC's 0.5 ns transition limit on clock nets is not applied by the
# timer to propagated clocks, so repair_design never sees a clock net over
# it (scripts/check_clocks.py measures it). On R35's routed database two
# kinds of clock net were over it at ss, both long wires through a gap of
# the lower macro row: clknet_2_2_0_hclk, from the middle band to the two
# hclk leaves that the tree stage moved to their flops at the south edge
# (1.10 ns at the leaves), and south_gap2_clock, from the top of gap 2 to
# two delay stages at the south edge (0.63 ns). A wire's own transition
# grows with the square of its length, so a buffer at the far loads would
# leave it as it is: each such net gets a buffer of MASTER half way along,
# which takes the loads farther than FAR um from the driver (and the
# antenna diodes among them). Where a macro row stands between the driver
# and those loads, the buffer goes into the gap of that row that the route
# takes, at the row's mid-height; otherwise at the midpoint. The nets are
# judged on the SPEF as read: LIMIT is in ns, and nets with no load over it
# are left as they are. Returns the new buffers.
proc clock_tree_nets {ports} {
  set block [ord::get_db_block]
  set queue [list]
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "clock_tree_nets: no net at clock port $port" }
    lappend queue [$bterm getNet]
  }
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} { continue }
    dict set seen [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__s?dlclkp_} $master]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} { continue }
      } elseif {![regexp {__(buf|clkbuf|clkdlybuf|dlygate|dlymetal|inv|clkinv)} $master]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
  return [dict values $seen]
}

# The point half way between a driver at DX DY and loads about CX CY. Where
# a macro row stands between them, the point goes into the gap of that row
# that the route takes, at the row's mid-height; otherwise it is the
# midpoint. MACROS lists the macros' boxes. A row whose mid-height lies
# within MARGIN um of either end does not count, so that a buffer already in
# the gap is not given another beside it. Returns x, y and a description.
proc halfway_point {macros dx dy cx cy {margin_um 0}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set margin [expr {$margin_um * $dbu}]

  # a macro row between the driver and the far loads
  set low [expr {min($dy, $cy)}]
  set high [expr {max($dy, $cy)}]
  # the macros whose middle lies between them, of the row nearest half way
  set crossed [list]
  foreach box $macros {
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$middle > $low + $margin && $middle < $high - $margin} {
      lappend crossed [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] $middle]
    }
  }
  set row [list]
  if {[llength $crossed]} {
    set half [expr {($low + $high) / 2}]
    set nearest [lindex [lsort -integer -index 0 [lmap box $crossed { list [expr {abs([lindex $box 4] - $half)}] [lindex $box 4] }]] 0 1]
    foreach box $crossed {
      if {abs([lindex $box 4] - $nearest) < 100 * $dbu} { lappend row $box }
    }
  }
  if {[llength $row]} {
    set row [lsort -integer -index 0 $row]
    set row_low [tcl::mathfunc::min {*}[lmap box $row { lindex $box 2 }]]
    set row_high [tcl::mathfunc::max {*}[lmap box $row { lindex $box 3 }]]
    set best ""
    foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
      if {[lindex $right 0] <= [lindex $left 1]} { continue }
      set gx [expr {([lindex $left 1] + [lindex $right 0]) / 2}]
      set cost [expr {abs($dx - $gx) + abs($gx - $cx)}]
      if {$best eq "" || $cost < [lindex $best 1]} { set best [list $gx $cost] }
    }
    if {$best eq ""} {
      set x [expr {($dx + $cx) / 2}]
    } else {
      set x [lindex $best 0]
    }
    set y [expr {($row_low + $row_high) / 2}]
    set where "in the gap at x [format %.1f [expr {$x / double($dbu)}]] um"
  } else {
    set x [expr {($dx + $cx) / 2}]
    set y [expr {($dy + $cy) / 2}]
    set where "half way"
  }
  return [list $x $y $where]
}

proc repeat_slow_clock_nets {ports limit far_um master_name prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set far [expr {$far_um * $dbu}]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "repeat_slow_clock_nets: no master $master_name" }
  set macros [list]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
  }
  set added [list]
  set index 0
  foreach net [clock_tree_nets $ports] {
    set driver ""
    set loads [list]
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; continue }
      if {![$iterm isInputSignal]} { continue }
      lappend loads $iterm
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "NULL"} { error "repeat_slow_clock_nets: no timing pin for a load of [$net getName]" }
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
    }
    if {$driver eq "" || $worst <= $limit} { continue }
    lassign [split_loads_pin_xy $driver] dx dy
    set far_loads [list]
    set sx 0
    set sy 0
    set counted 0
    foreach iterm $loads {
      lassign [split_loads_pin_xy $iterm] x y
      if {abs($x - $dx) + abs($y - $dy) <= $far} { continue }
      lappend far_loads $iterm
      if {[string match "*__diode*" [[[$iterm getInst] getMaster] getName]]} { continue }
      incr sx $x
      incr sy $y
      incr counted
    }
    if {$counted == 0} {
      puts [format "clock net %s: %.3f ns at a load, none farther than %d um from its driver, left as it is" [$net getName] $worst $far_um]
      continue
    }
    set cx [expr {$sx / $counted}]
    set cy [expr {$sy / $counted}]
    lassign [halfway_point $macros $dx $dy $cx $cy] x y where

    set name ${prefix}_$index
    incr index
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block ${name}_net]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    foreach iterm $far_loads {
      $iterm disconnect
      $iterm connect $branch
    }
    lappend added $buffer
    puts [format "clock net %s: %.3f ns at a load; %s %s takes %d of its %d loads" \
      [$net getName] $worst $name $where [llength $far_loads] [llength $loads]]
    foreach changed [list [$net getName] [$branch getName]] {
      set sta_net [get_nets -quiet $changed]
      if {[llength $sta_net] != 1} { error "repeat_slow_clock_nets: net $changed not found in the timing graph" }
      est::estimate_parasitic_net $sta_net
    }
  }
  sta::delays_invalid
  return $added
}

# RESET SYNCHRONIZER INPUTS ON A BRANCH OF THEIR OWN
# A reset port's synchronizer inputs are bounded by set_max_delay (15 ns
# with the port's input delay, flow/flc_func.sdc) and have no hold check,
# while the port's other loads keep recovery and removal at their flops. The
# route stage's hold repair of those other loads put a delay cell at the
# port, ahead of the buffer that drives every load: in R37 hold4497
# (dlygate4sd3_1, 1.24 ns at ss) sat between hresetn and input12, whose net
# ran 1 mm from the south edge to u_hrst_pix in the middle band, and
# sign-off read -0.292 ns at ss into u_hrst_pix.stages[1]_reg/RESET_B once
# the ECO had routed that net again (0.427 ns on the wire). Where a delay
# cell stands between PORT and any of PINS (names of leaf pins), the pins
# get a buffer of MASTER at the port pin, driven from the port's own net,
# and leave the delayed branch; the delay cell stays for the loads that need
# it. A port whose pins already hang on such a buffer, or reach the port
# through buffers alone, is left as it is. Returns the new buffers.
proc isolate_delayed_port_pins {port pins master_name prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "isolate_delayed_port_pins: no master $master_name" }
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "isolate_delayed_port_pins: no net at port $port" }
  set port_net [$bterm getNet]
  if {![llength $pins]} { error "isolate_delayed_port_pins: no pins named for $port" }
  set delayed [list]
  foreach name $pins {
    set slash [string last / $name]
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    # the database keeps the netlist's escaped brackets
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
    if {$inst eq "NULL"} { error "isolate_delayed_port_pins: no instance for $name" }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "isolate_delayed_port_pins: no net on $name" }
    # back from the pin to the port through buffers
    set net [$iterm getNet]
    set through_delay 0
    set reached 0
    for {set depth 0} {$depth < 16} {incr depth} {
      if {[$net getName] eq [$port_net getName]} { set reached 1; break }
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver $other }
      }
      if {$driver eq ""} break
      set cell [$driver getInst]
      set cell_master [[$cell getMaster] getName]
      if {![regexp {__(buf_|clkbuf_|clkdlybuf|dlygate|dlymetal)} $cell_master]} break
      if {[regexp {__(clkdlybuf|dlygate|dlymetal)} $cell_master]} { set through_delay 1 }
      set input ""
      foreach other [$cell getITerms] {
        if {[$other isInputSignal] && [$other getNet] ne "NULL"} { set input $other }
      }
      if {$input eq ""} break
      set net [$input getNet]
    }
    if {!$reached} { error "isolate_delayed_port_pins: $name does not reach $port through buffers" }
    if {$through_delay} { lappend delayed $iterm }
  }
  if {![llength $delayed]} {
    puts "reset port $port: no delay cell ahead of its [llength $pins] synchronizer pins, left as it is"
    return [list]
  }
  lassign [split_loads_pin_xy $bterm] px py
  set core [$block getCoreArea]
  set px [expr {min(max($px, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set py [expr {min(max($py, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set name ${prefix}_$port
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $px $py
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $branch
  set touched [dict create [$port_net getName] 1 [$branch getName] 1]
  foreach iterm $delayed {
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
    $iterm connect $branch
  }
  puts "reset port $port: [llength $delayed] of [llength $pins] synchronizer pins behind a delay cell, now on $name at the port"
  foreach changed [dict keys $touched] {
    set sta_net [get_nets -quiet $changed]
    if {[llength $sta_net] != 1} { error "isolate_delayed_port_pins: net $changed not found in the timing graph" }
    est::estimate_parasitic_net $sta_net
  }
  sta::delays_invalid
  return [list $buffer]
}

# LONG NETS OVER A LIMIT: REPEATERS HALF WAY
# A data net that its SPEF puts over a limit and whose loads stand far from
# its driver keeps its far pins however the driver is sized, and resizing
# the driver replaces the net's SPEF by an estimate, which then passes. In
# R39's second pass net3464 ran from place3464 (x 1388 um) to loads at x 531
# and x 28 um in the middle band, 3.89 ns at ss on the route stage's SPEF and
# 3.54 ns after the second pass: each pass's repair_design upsized the driver
# (buf_4 to buf_6 to clkbuf_16) and the route ran the net again on met1 and
# met2. So the loads of such a net farther than FAR um from its driver are
# grouped (the farthest left seeds a group of those within RADIUS um of it),
# and each group gets a buffer of MASTER half way between the driver and the
# group's centroid (in the gap of a macro row that stands between them,
# halfway_point), which takes the group and the antenna diodes among it. A
# half-way point within 20 um of the driver gives way to the centroid. The
# new nets and the driver's net are judged again the same way, each net at
# most 8 times, so that no driver keeps a load farther than FAR um. Groups of
# diodes alone, clock nets and held nets are left as they are.
# With INTO_GAPS 0 a group whose half-way point lies in a gap keeps its
# driver.
# R41's first pass took all 24 far loads of a scan-enable branch onto one
# buffer at the centroid of loads on both sides of the driver, whose own
# loads then stood as far away, and stopped after 2,466 buffers; hence the
# groups.
proc repeat_far_loads {nets master_name prefix far_um {radius_um 150} {into_gaps 1}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set far [expr {$far_um * $dbu}]
  set radius [expr {$radius_um * $dbu}]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "repeat_far_loads: no master $master_name" }
  set core [$block getCoreArea]
  set macros [list]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
  }
  if {![info exists ::repeat_loads_count]} { set ::repeat_loads_count 0 }
  set added [list]
  set touched [dict create]
  set judged [dict create]
  set queue $nets
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} continue
    dict incr judged [$net getName]
    if {[dict get $judged [$net getName]] > 8} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set driver $bterm }
      }
    }
    if {$driver eq ""} continue
    lassign [split_loads_pin_xy $driver] dx dy
    set far_loads [list]
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || ![$iterm isInputSignal]} continue
      lassign [split_loads_pin_xy $iterm] x y
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$distance > $far} { lappend far_loads [list $distance $x $y $iterm] }
    }
    set far_loads [lsort -real -decreasing -index 0 $far_loads]
    set split 0
    while {[llength $far_loads]} {
      lassign [lindex $far_loads 0] distance sx sy
      set group [list]
      set rest [list]
      foreach load $far_loads {
        lassign $load distance x y iterm
        if {abs($x - $sx) + abs($y - $sy) <= $radius} { lappend group $load } else { lappend rest $load }
      }
      set far_loads $rest
      set cx 0
      set cy 0
      set counted 0
      foreach load $group {
        lassign $load distance x y iterm
        if {[string match "*__diode*" [[[$iterm getInst] getMaster] getName]]} continue
        incr cx $x
        incr cy $y
        incr counted
      }
      if {!$counted} continue
      set cx [expr {$cx / $counted}]
      set cy [expr {$cy / $counted}]
      lassign [halfway_point $macros $dx $dy $cx $cy 50] x y where
      if {!$into_gaps && [string match "in the gap*" $where]} {
        puts [format "long net %s: %d loads farther than %d um left on the net, its half-way point in a gap" \
          [$net getName] [llength $group] $far_um]
        continue
      }
      if {abs($x - $dx) + abs($y - $dy) < 20 * $dbu} {
        set x $cx
        set y $cy
        set where "at its loads"
      }
      set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
      set name ${prefix}_[incr ::repeat_loads_count]
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set branch [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      foreach load $group {
        set iterm [lindex $load 3]
        $iterm disconnect
        $iterm connect $branch
      }
      lappend added $buffer
      dict set touched [$branch getName] 1
      puts [format "long net %s: %s %s takes %d of its loads farther than %d um" [$net getName] $name $where [llength $group] $far_um]
      lappend queue $branch
      incr split
    }
    if {$split} {
      dict set touched [$net getName] 1
      lappend queue $net
    }
  }
  foreach name [dict keys $touched] {
    set sta_net [get_nets -quiet $name]
    if {[llength $sta_net] != 1} { error "repeat_far_loads: net $name not found in the timing graph" }
    est::estimate_parasitic_net $sta_net
  }
  sta::delays_invalid
  return $added
}

# SOUTH-BAND LEAVES FED FROM THE PORT
# The clock port of hclk lies on the south edge, in the band under the lower
# macro row, and its buffer's trunk climbs a gap to the tree's root in the
# middle band. The tree stage feeds the leaf drivers that it moves down to
# the south band's flops from that root, through a buffer at the top of a
# gap, so their clock climbs the gap and comes down it again. On R47's route
# the gaps' feeds came back from the router 3 times as long as the drop (a
# single-load net from the top of gap 1 to the south edge, 457 um apart:
# 0.290 pF and 1,368 ohm on the route stage's SPEF, 0.601 ns of slew at its
# load), the ECO put a repeater in series on three of them, and the south
# leaves' flops came 1.124 ns after the earliest hclk flop at ss on the
# final database (sign-off's hclk port skew 0.916 ns against 0.6).
# Here each leaf driver of PORT's tree that stands in the south band and is
# fed from outside it is fed instead from the port buffer's trunk through
# STAGES buffers of MASTER along the band: the first beside the port buffer,
# so that the trunk only gains a near pin, and the others at the leaves'
# centre. A feed
# net that is left with no load but diodes goes, with its diodes and its
# driver, when that driver has no other load. Returns the new buffers.
proc feed_south_leaves_from_port {port master_name stages prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "feed_south_leaves_from_port: no master $master_name" }
  set band_top ""
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set y [[$inst getBBox] yMin]
    if {$band_top eq "" || $y < $band_top} { set band_top $y }
  }
  if {$band_top eq ""} { error "feed_south_leaves_from_port: no macro, so no south band" }
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "feed_south_leaves_from_port: no net at port $port" }
  set port_buffer ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[regexp {__clkbuf_} [[[$iterm getInst] getMaster] getName]]} { set port_buffer [$iterm getInst] }
  }
  if {$port_buffer eq ""} { error "feed_south_leaves_from_port: no clock buffer at port $port" }
  if {[[$port_buffer getBBox] yMax] > $band_top} {
    puts "feed_south_leaves_from_port: the buffer of $port stands above the south band, nothing done"
    return {}
  }
  set trunk ""
  foreach iterm [$port_buffer getITerms] {
    if {[$iterm isOutputSignal]} { set trunk [$iterm getNet] }
  }
  if {$trunk eq "" || $trunk eq "NULL"} { error "feed_south_leaves_from_port: the buffer of $port drives nothing" }
  set leaves [list]
  foreach net [clock_tree_nets [list $port]] {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [[$driver getBBox] yMax] <= $band_top} continue
    # A feed of an earlier pass is not a leaf's net from outside the band,
    # though legalization may have put its first buffer in the row above
    # (R51: eco_south_feed_0 at y 29.92 um, on the band's top; the second
    # and third passes each took the first pass's feed as a leaf and fed it
    # through three more buffers, and hclk's south flops came 0.896 ns
    # after its earliest at ss on the final database)
    if {[string match *_south_feed_* [$driver getName]]} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {__clkbuf_} [[$inst getMaster] getName]]} continue
      if {[[$inst getBBox] yMax] > $band_top} continue
      lappend leaves $iterm
    }
  }
  if {![llength $leaves]} {
    puts "feed_south_leaves_from_port: no leaf of $port in the south band is fed from outside it"
    return {}
  }
  set sx 0
  set sy 0
  foreach iterm $leaves {
    lassign [[$iterm getInst] getLocation] x y
    incr sx $x
    incr sy $y
  }
  set cx [expr {$sx / [llength $leaves]}]
  set cy [expr {$sy / [llength $leaves]}]
  set feeds [dict create]
  foreach iterm $leaves {
    set net [$iterm getNet]
    dict set feeds [$net getName] $net
    $iterm disconnect
  }
  set added [list]
  set input $trunk
  for {set stage 0} {$stage < $stages} {incr stage} {
    set name ${prefix}_$stage
    set buffer [odb::dbInst_create $block $master $name]
    if {$stage == 0 && $stages > 1} {
      lassign [$port_buffer getLocation] px py
      $buffer setLocation [expr {$px + [[$port_buffer getMaster] getWidth]}] $py
    } else {
      $buffer setLocation [expr {$cx + ($stage - 1) * [$master getWidth]}] $cy
    }
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    lappend added $buffer
    set input $output
  }
  foreach iterm $leaves {
    $iterm connect $input
    puts [format "south leaf %s of %s at (%.1f, %.1f) um: fed from %s through %d buffers, the last at (%.1f, %.1f) um" \
      [[$iterm getInst] getName] $port {*}[lmap v [[$iterm getInst] getLocation] {expr {$v / 1000.0}}] \
      [$trunk getName] $stages [expr {$cx / 1000.0}] [expr {$cy / 1000.0}]]
  }
  set changed [list [$trunk getName]]
  foreach buffer $added {
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} { lappend changed [[$iterm getNet] getName] }
    }
  }
  set removed 0
  dict for {name net} $feeds {
    set driver ""
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
      if {![string match "*__diode*" [[[$iterm getInst] getMaster] getName]]} { incr others }
    }
    if {$others} { lappend changed $name; continue }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match "*__diode*" [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    set upstream ""
    if {$driver ne ""} {
      set outputs 0
      foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { incr outputs }
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set upstream [[$iterm getNet] getName] }
      }
      if {$outputs} {
        set driver ""
        lappend changed $name
      }
    }
    if {$driver ne ""} {
      puts "feed net $name: no load left, its driver [$driver getName] and its diodes removed"
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      if {$upstream ne ""} { lappend changed $upstream }
    }
  }
  foreach name [lsort -unique $changed] {
    set sta_net [get_nets -quiet $name]
    if {[llength $sta_net] != 1} continue
    est::estimate_parasitic_net $sta_net
  }
  sta::delays_invalid
  puts "feed_south_leaves_from_port: [llength $leaves] leaves of $port fed from its trunk through [llength $added] buffers, $removed feed nets removed"
  return $added
}
