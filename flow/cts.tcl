source flow/setup.tcl
read_stage $build/place.odb
set block [ord::get_db_block]

set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
set ::flow_scan_en_free 1
estimate_parasitics -placement
source flow/flc_func.sdc

# Each flop's clock gate, or its port where none, for the check at the end
proc flop_gates {block} {
  set gates [dict create]
  foreach inst [$block getInsts] {
    set clk [$inst findITerm CLK]
    if {$clk eq "NULL" || [$clk getNet] eq "NULL" || ![regexp {__s?e?df} [[$inst getMaster] getName]]} { continue }
    set net [$clk getNet]
    set root ""
    for {set depth 0} {$depth < 40 && $root eq ""} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        set root [$net getName]
      } elseif {[regexp {__sdlclkp_} [[[$driver getInst] getMaster] getName]]} {
        set root [[$driver getInst] getName]
      } else {
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { set root [[$driver getInst] getName] } else { set net [$input getNet] }
      }
    }
    dict set gates [$inst getName] $root
  }
  return $gates
}
set gates_before [flop_gates $block]

puts "CTS placed: setup WNS [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"

# The clock net at the far end of a chain of buffers, or nothing where the
# chain passes a clock gate. With gates set, the clock gate is the root.
proc leaf_root {net {gates 0}} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [$net getName] }
    set master [[$driver getInst] getMaster]
    if {$gates && [regexp {__sdlclkp_} [$master getName]]} { return [[$driver getInst] getName] }
    if {![regexp {__(clk)?buf_} [$master getName]]} { return "" }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

# The index after the widest spacing along AXIS in the middle half of a
# list of {item x y} sorted on that axis, or the middle where all are equal
proc middle_gap_cut {sorted axis} {
  set count [llength $sorted]
  set cut [expr {$count / 2}]
  set widest -1
  for {set index [expr {max(1, $count / 4)}]} {$index <= (3 * $count) / 4 && $index < $count} {incr index} {
    set spacing [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
    if {$spacing > $widest} {
      set widest $spacing
      set cut $index
    }
  }
  return $cut
}

# A twin of DRIVER, a clock buffer named NAME on the same input, drives a new
# clock net NET_NAME and takes from it the pins of the entries of LOADS from
# index CUT on (each entry's first element). Returns the twin.
proc twin_clock_driver {block driver name net_name loads cut} {
  set buffer [odb::dbInst_create $block [$driver getMaster] $name]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm X] connect $net
  foreach entry [lrange $loads $cut end] {
    [lindex $entry 0] disconnect
    [lindex $entry 0] connect $net
  }
  return $buffer
}

# SRAM CLOCK PINS
# The tree builder gives macro clock pins a shallow tree of their own, which
# clocks the SRAMs well ahead of the flops that feed them. Take the pins off
# the net here and clock each at the depth of the register leaves once the
# tree is in.
# u_raw_ram ties its unused port's clock low, which stays as it is.
set sram_pins [list]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^clk\d$} [[$iterm getMTerm] getName]]} { continue }
    if {![sta::is_clock [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]} { continue }
    set root [leaf_root $net]
    if {$root eq ""} { continue }
    lappend sram_pins [list $iterm $root]
    $iterm disconnect
  }
}
puts "CTS [llength $sram_pins] SRAM clock pins taken off the tree"

# CLOCK GATES
# A gate of drive 1 takes over a nanosecond at ss to drive its branch.
set strong_gate [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set gates 0
foreach inst [$block getInsts] {
  if {[regexp {__sdlclkp_[12]$} [[$inst getMaster] getName]]} {
    $inst swapMaster $strong_gate
    incr gates
  }
}
puts "CTS $gates clock gates sized to sdlclkp_4"

# Each gate is moved to the centroid of its flops before the tree. Left
# beside its enable logic, a zone statistics gate was 190 um from one of its
# branch buffers, and those flops were the latest sinks by 0.3 ns on
# global-route parasitics.
foreach inst [$block getInsts] {
  if {![regexp {__sdlclkp_} [[$inst getMaster] getName]]} { continue }
  set branch [[$inst findITerm GCLK] getNet]
  if {$branch eq "NULL"} { continue }
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [$branch getITerms] {
    if {![$iterm isInputSignal]} { continue }
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    incr sinks
  }
  if {$sinks == 0} { continue }
  $inst setLocation [expr {$sum_x / $sinks - [[$inst getMaster] getWidth]}] [expr {$sum_y / $sinks}]
}

# CLOCK TREE
# Only the port nets get a tree, with the clock gates as its leaves. Each
# gated branch gets one or two buffers below. Left to the tree builder, every
# gate got two buffer levels of its own, and the gated flops were the latest
# sinks by 1.1 ns (run R07).
# Leaf clusters of up to 24 flops within 80 um: the tree builder's own choice
# (20 flops, 50 um) gave 251 leaves and six buffer levels, and 3.624 ns of
# insertion at ss on R30's final parasitics; with these, 159 leaves take one
# level less (trial on R31's placement).
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

clock_tree_synthesis \
  -clk_nets {pix_clk hclk} \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 80 \
  -repair_clock_nets \
  -apply_ndr none

# GATED BRANCH BUFFERS
# Driving its 16 or 17 flops itself, a gate left 1,985 clock pins over 150 ps
# of slew at tt on estimated parasitics (run R13). A clkbuf_16 at the centroid
# of the flops takes the branch instead. The gate then drives one or two pins
# and gets faster by about what the buffer adds, so the tree's balance holds.
# A clkbuf_8 left 545 pins over. The zone statistics branches spread over some
# 300 um, and on global-route parasitics one buffer left 12 of them over the
# limit, so a branch wider than 200 um is split at its median into two.
set dbu [$block getDbUnitsPerMicron]
set branch_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set gate_buffers 0
foreach inst [$block getInsts] {
  if {![regexp {__sdlclkp_} [[$inst getMaster] getName]]} { continue }
  set branch [[$inst findITerm GCLK] getNet]
  if {$branch eq "NULL"} { continue }
  set loads [list]
  foreach iterm [$branch getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
    }
  }
  if {[llength $loads] == 0} { continue }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set groups [list $loads]
  if {$width + $height > 200 * $dbu && [llength $loads] > 1} {
    set loads [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    set half [expr {[llength $loads] / 2}]
    set groups [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]]
  }

  set index 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach load $group {
      incr sum_x [lindex $load 1]
      incr sum_y [lindex $load 2]
    }
    set buffer [odb::dbInst_create $block $branch_master [$inst getName]_buffer$index]
    $buffer setLocation [expr {$sum_x / [llength $group] - [$branch_master getWidth] / 2}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block [$branch getName]_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $branch
    [$buffer findITerm X] connect $net
    foreach load $group {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $net
    }
    incr index
    incr gate_buffers
  }
}
puts "CTS $gate_buffers clkbuf_16 behind the clock gates"

# CLOCK PORT BUFFERS
# The tree's root buffers sit at the middle of their sinks, so each clock port
# would drive the whole trunk. A buffer at the pin takes the trunk instead,
# and repair_clock_nets splits it.
foreach port {pix_clk hclk} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 10 * $dbu) / double($dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 10 * $dbu) / double($dbu)}]
  insert_buffer -net $port -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location [list $x $y] \
    -buffer_name ${port}_port_buffer -net_name ${port}_trunk
}
repair_clock_nets

# ROOT STAGES
# Each branch at a port buffer starts with a buffer that drives one buffer
# only: the register tree's root, and the first stage of the delay chain
# that matches the clock gates' branch to it. One stage comes out of each,
# which takes about 0.35 ns off every sink at ss (run R12).
foreach port {pix_clk hclk} {
  set port_buffer [[lindex [lmap load [[$block findNet $port] getITerms] {
    if {[$load isInputSignal]} { set load } else { continue } }] 0] getInst]
  set trunk [[$port_buffer findITerm X] getNet]
  foreach iterm [$trunk getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set stage [$iterm getInst]
    if {![regexp {__clkbuf_} [[$stage getMaster] getName]]} { continue }
    set next [[$stage findITerm X] getNet]
    set loads [lmap load [$next getITerms] { if {[$load isInputSignal]} { set load } else { continue } }]
    if {[llength $loads] != 1 || ![regexp {__clkbuf_} [[[[lindex $loads 0] getInst] getMaster] getName]]} { continue }
    set load [lindex $loads 0]
    $load disconnect
    $load connect $trunk
    puts "CTS [$stage getName] taken out of the $port trunk"
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $next
  }
}

# SOUTH BAND BRANCHES
# The drivers of the south band's leaves sit in the middle band, and the tree
# builder ran their nets straight across the lower macro row. Routed, these
# went round through the gaps, and one loaded 0.5 pF (run R13). Each gap now
# gets a clkbuf_16 at its upper end for the leaves nearest to it. On
# global-route parasitics the band was then still the latest by 0.3 ns, so the
# branch starts one stage higher up. A second clkbuf_16 beside the buffer two
# levels above the old driver feeds the gap buffer over a net of its own,
# which keeps the long wire off the tree's shared nets.
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set lower_row [list]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  if {[$box yMin] < $core_middle} {
    lappend lower_row [list [$box xMin] [$box xMax] [$box yMax]]
  }
}
set lower_row [lsort -integer -index 0 $lower_row]
set row_top [tcl::mathfunc::min {*}[lmap macro $lower_row { lindex $macro 2 }]]
set gap_centers [list]
foreach left [lrange $lower_row 0 end-1] right [lrange $lower_row 1 end] {
  lappend gap_centers [expr {([lindex $left 1] + [lindex $right 0]) / 2}]
}

set south_leaves [dict create]
foreach inst [$block getInsts] {
  if {![regexp {__clkbuf_} [[$inst getMaster] getName]]} { continue }
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL"} { continue }
  lassign [$inst getLocation] x y
  if {$y >= $row_top} { continue }
  set flops 0
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {__s?e?df} [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  if {$flops == 0 || $driver eq "NULL"} { continue }
  if {![regexp {__clkbuf_} [[[$driver getInst] getMaster] getName]]} { continue }
  if {[lindex [$driver getAvgXY] 2] < $row_top} { continue }
  set distances [lmap center $gap_centers { expr {abs($center - $x)} }]
  set gap [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
  dict lappend south_leaves $gap [list [$inst findITerm A] [$driver getInst]]
}

set gap_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
dict for {gap members} $south_leaves {
  set center [lindex $gap_centers $gap]
  set nearest ""
  set nearest_distance 1e12
  foreach member $members {
    set driver [lindex $member 1]
    set distance [expr {abs([lindex [[$driver findITerm X] getAvgXY] 1] - $center)}]
    if {$distance < $nearest_distance} {
      set nearest $driver
      set nearest_distance $distance
    }
  }
  set level_above [[[[$nearest findITerm A] getNet] getFirstOutput] getInst]
  set upper_driver [[[[$level_above findITerm A] getNet] getFirstOutput] getInst]
  set source [[$upper_driver findITerm A] getNet]
  set driver [odb::dbInst_create $block $gap_master south_gap${gap}_driver]
  lassign [$upper_driver getLocation] upper_x upper_y
  $driver setLocation [expr {$upper_x + [$gap_master getWidth]}] $upper_y
  $driver setPlacementStatus PLACED
  set feed [odb::dbNet_create $block south_gap${gap}_feed]
  $feed setSigType CLOCK
  [$driver findITerm A] connect $source
  [$driver findITerm X] connect $feed

  set name south_gap${gap}_buffer
  set buffer [odb::dbInst_create $block $gap_master $name]
  set y [expr {[$core yMin] + (($row_top - [$core yMin]) / $row_height + 1) * $row_height}]
  $buffer setLocation [expr {$center - [$gap_master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block south_gap${gap}_clock]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $branch
  foreach member $members {
    set load [lindex $member 0]
    $load disconnect
    $load connect $branch
  }
  puts "CTS $name at x [format %.1f [expr {$center / double($dbu)}]] um drives [llength $members] south band leaves, fed beside [$upper_driver getName]"
}

# REGISTER LEAVES
# A leaf is a net driven by a clock buffer that reaches flop clock pins and no
# further clock buffer. Each is kept with its root and the places of its
# driver and flops. A flop that the tree builder put on a net of the level
# above (u_demod.raw_dout[25] in run R13) was clocked 0.2 ns ahead of every
# other sink, so it is moved onto the leaf with the nearest pin.
set leaves [list]
set strays [list]
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {__clkbuf_} [[[$driver getInst] getMaster] getName]]} { continue }
  set points [list [lrange [$driver getAvgXY] 1 2]]
  set flops [list]
  set inner 0
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {__clkbuf_} $master] && [[$load findITerm X] getNet] ne "NULL"} {
      set inner 1
    }
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {__s?e?df} $master]} {
      lappend flops $iterm
      lappend points [lrange [$iterm getAvgXY] 1 2]
    }
  }
  if {[llength $flops] == 0} { continue }
  # Every leaf below one clock gate has that gate as its root: R42's and
  # R43's trees moved 38 and 15 first_sum flops onto other zones' gates,
  # which sign-off's equivalence check of R43 found, while every gated leaf
  # read the same empty root.
  if {$inner} {
    foreach iterm $flops {
      lappend strays [list $iterm [leaf_root $net 1]]
    }
  } else {
    lappend leaves [list $net [leaf_root $net 1] $points]
  }
}

proc nearest_leaf {leaves root x y} {
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign $leaf net leaf_root points
    if {$leaf_root ne $root} { continue }
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return [list $best $best_distance]
}

foreach stray $strays {
  lassign $stray iterm root
  lassign [$iterm getAvgXY] found x y
  lassign [nearest_leaf $leaves $root $x $y] best distance
  if {$best eq ""} {
    error "cts: no register leaf of $root for [[$iterm getInst] getName]/CLK"
  }
  set old [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect $best
  puts "CTS [[$iterm getInst] getName]/CLK moved from $old to [$best getName], [format %.0f [expr {$distance / double($dbu)}]] um from its nearest pin"
}

# FAR SINKS AND LEAF DRIVERS
# The hclk tree put u_ahb_regs.data_index[2]_reg on a leaf whose other flops
# sit some 540 um away in the south band, and drove that leaf from the middle
# band across the lower macro row: 295 fF and 513 ps of slew at ss at its
# clock pin, 420 ps at tt (R30 final). A flop more than 150 um from the median
# of its leaf's flops moves to the leaf of the same root with the nearest
# flop, where one lies within 150 um, and a leaf driver more than 100 um from
# the median of its flops moves to that median.
proc leaf_flops {net} {
  set flops [list]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {__s?e?df} [[[$iterm getInst] getMaster] getName]]} {
      lappend flops $iterm
    }
  }
  return $flops
}
proc flop_median {flops} {
  set xs [lsort -integer [lmap iterm $flops { lindex [$iterm getAvgXY] 1 }]]
  set ys [lsort -integer [lmap iterm $flops { lindex [$iterm getAvgXY] 2 }]]
  set middle [expr {[llength $flops] / 2}]
  return [list [lindex $xs $middle] [lindex $ys $middle]]
}
set far_limit [expr {150 * $dbu}]
set moved_sinks 0
foreach leaf $leaves {
  lassign $leaf net root
  set flops [leaf_flops $net]
  if {[llength $flops] < 2} { continue }
  lassign [flop_median $flops] median_x median_y
  foreach iterm $flops {
    lassign [$iterm getAvgXY] found x y
    set own [expr {abs($x - $median_x) + abs($y - $median_y)}]
    if {$own <= $far_limit} { continue }
    set best ""
    set best_distance $far_limit
    foreach other $leaves {
      lassign $other other_net other_root
      if {$other_root ne $root || $other_net eq $net} { continue }
      foreach load [leaf_flops $other_net] {
        lassign [$load getAvgXY] found load_x load_y
        set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
        if {$distance < $best_distance} {
          set best $other_net
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} { continue }
    $iterm disconnect
    $iterm connect $best
    incr moved_sinks
    puts "CTS [[$iterm getInst] getName]/CLK moved from [$net getName] to [$best getName]: [format %.0f [expr {$own / double($dbu)}]] um from its leaf's median, [format %.0f [expr {$best_distance / double($dbu)}]] um from the nearest flop of the new leaf"
  }
}
# WIDE LEAVES
# A register leaf whose flops spread over more than 300 um (the half
# perimeter of their box) after the flop moves above is cut in two, and a
# second clkbuf_16 on the same input takes one half; the driver move below
# then stands each driver at the median of its own flops, and the rule for
# moved south band leaves feeds a driver that it takes into the south band
# from a gap buffer. In R46 the cut came after those two and stood the
# drivers at their medians itself: clkbuf_4_8__f_hclk went to three AHB
# registers on the south edge, still fed from clkbuf_2_2_0_hclk in the
# middle band, and the ECO put two clock repeaters in series on that feed,
# so those registers were the latest hclk sinks by 0.56 ns at ss (hclk skew
# 0.984 ns, port skew 0.839 ns). R45's clknet_4_8__leaf_hclk, one clkbuf_16 for ten
# AHB registers along 516 um of the south edge (x 422 to 938 um), left them
# at 156.98 ps of clock-pin slew at tt against 150 ps in sign-off (0.237 to
# 0.241 ns at ss). The cut falls at the widest spacing in the middle half of
# the flops along the longer side of their box. Both halves keep the leaf's
# feed, so every flop keeps its root, and the dummy loads stay with the
# first driver. Leaves behind a clock gate are left out (R45's own check: 12
# clock-net pins over 0.5 ns, all at clock gates' outputs).
set wide_leaves 0
foreach leaf $leaves {
  lassign $leaf net root
  set flops [leaf_flops $net]
  if {[llength $flops] < 4} { continue }
  set xs [lmap iterm $flops { lindex [$iterm getAvgXY] 1 }]
  set ys [lmap iterm $flops { lindex [$iterm getAvgXY] 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= 300 * $dbu} { continue }
  # a clock gate's branch is left as it is: its gate would drive one more
  # buffer, and the gates' outputs are the slowest clock-net pins already
  set feed_driver [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  set feed_driver [$feed_driver getFirstOutput]
  if {$feed_driver ne "NULL" && [regexp {__sdlclkp_} [[[$feed_driver getInst] getMaster] getName]]} { continue }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis [lmap iterm $flops { list $iterm {*}[lrange [$iterm getAvgXY] 1 2] }]]
  set count [llength $sorted]
  set cut [middle_gap_cut $sorted $axis]
  set driver [[$net getFirstOutput] getInst]
  set buffer [twin_clock_driver $block $driver [$driver getName]_half [$net getName]_half $sorted $cut]
  set half [[$buffer findITerm X] getNet]
  lassign [$driver getLocation] driver_x driver_y
  $buffer setLocation $driver_x $driver_y
  $buffer setPlacementStatus PLACED
  set points [list [list $driver_x $driver_y]]
  foreach entry [lrange $sorted $cut end] { lappend points [lrange $entry 1 2] }
  lappend leaves [list $half $root $points]
  incr wide_leaves
  puts "CTS [$net getName] over [format %.0f [expr {($width + $height) / double($dbu)}]] um cut in two: $cut flops stay on [$driver getName], [expr {$count - $cut}] go to [$buffer getName]"
}
puts "CTS $wide_leaves wide leaves cut in two"

set moved_drivers 0
set moved_leaves [list]
foreach leaf $leaves {
  lassign $leaf net
  set flops [leaf_flops $net]
  if {[llength $flops] == 0} { continue }
  lassign [flop_median $flops] median_x median_y
  set driver [[$net getFirstOutput] getInst]
  lassign [[$net getFirstOutput] getAvgXY] found x y
  set distance [expr {abs($x - $median_x) + abs($y - $median_y)}]
  if {$distance <= 100 * $dbu} { continue }
  $driver setLocation [expr {$median_x - [[$driver getMaster] getWidth] / 2}] $median_y
  $driver setPlacementStatus PLACED
  incr moved_drivers
  # the tree builder's dummy loads on the leaf go with their driver
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match clkload* [$load getName]]} { continue }
    $load setLocation [expr {$median_x + [[$driver getMaster] getWidth]}] $median_y
    $load setPlacementStatus PLACED
  }
  puts "CTS [$driver getName] moved [format %.0f [expr {$distance / double($dbu)}]] um to the median of its [llength $flops] flops"
  lappend moved_leaves $net
}
puts "CTS $moved_sinks far flops moved to a nearer leaf, $moved_drivers leaf drivers moved to their flops"

# MOVED SOUTH BAND LEAVES
# A leaf driver that the move above takes into the south band is still fed
# from the middle band, over a wire across the lower macro row that the
# south band branches above never saw. In R43, clkbuf_4_8__f_hclk moved
# 789 um and clkbuf_4_9__f_hclk 535 um to the AHB registers along the south
# edge, and their feed from clkbuf_2_2_0_hclk reached them at 0.77 ns of
# slew on the route stage's SPEF: the hclk registers there were the latest
# by 1.0 ns at ss (cfg_regs[10] at 2.664 ns, the earliest 1.661 ns), and the
# ECO's clock repeaters on those nets added to it. Each such leaf is now fed
# from a clkbuf_16 at the upper end of the gap nearest it, driven from the
# net one level above its old feed, so the leaf starts a level earlier and
# its long wire has a driver of its own; the balance passes below judge it
# with the rest.
set late_leaves [dict create]
foreach net $moved_leaves {
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  if {$y >= $row_top} { continue }
  set feed [[$driver findITerm A] getNet]
  set feed_driver [$feed getFirstOutput]
  if {$feed_driver eq "NULL" || ![regexp {__clkbuf_} [[[$feed_driver getInst] getMaster] getName]]} { continue }
  if {[lindex [$feed_driver getAvgXY] 2] < $row_top} { continue }
  set source [[[$feed_driver getInst] findITerm A] getNet]
  set distances [lmap center $gap_centers { expr {abs($center - $x)} }]
  set gap [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
  dict lappend late_leaves [list $gap [$source getName]] [$driver findITerm A]
}
dict for {key members} $late_leaves {
  lassign $key gap source
  set center [lindex $gap_centers $gap]
  set name south_gap${gap}_[regsub -all {[^A-Za-z0-9_]} $source ""]_buffer
  set buffer [odb::dbInst_create $block $gap_master $name]
  set y [expr {[$core yMin] + (($row_top - [$core yMin]) / $row_height + 1) * $row_height}]
  $buffer setLocation [expr {$center - [$gap_master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  set branch [odb::dbNet_create $block ${name}_clock]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet $source]
  [$buffer findITerm X] connect $branch
  foreach load $members {
    $load disconnect
    $load connect $branch
  }
  puts "CTS $name at x [format %.1f [expr {$center / double($dbu)}]] um drives [llength $members] moved south band leaves from $source"
}


# SRAM CLOCK BUFFERS
# Each SRAM clock pin gets a clkbuf_8 of its own beside the driver of the
# nearest leaf, and on the same net, so the macro is clocked at the depth of
# the flops. Hung on a leaf directly, a pin in a gap between the upper macros
# was 185 um from the nearest flop and over 150 ps of slew at tt.
set sram_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set sram_buffers [list]
foreach pin $sram_pins {
  lassign $pin iterm root
  lassign [$iterm getAvgXY] found x y
  lassign [nearest_leaf $leaves $root $x $y] best distance
  if {$best eq ""} {
    error "cts: no register leaf of $root for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set leaf_driver [[$best getFirstOutput] getInst]
  set feed [[$leaf_driver findITerm A] getNet]
  lassign [$leaf_driver getLocation] leaf_x leaf_y
  set name [[$iterm getInst] getName]_[[$iterm getMTerm] getName]
  set buffer [odb::dbInst_create $block $sram_master ${name}_buffer]
  $buffer setLocation [expr {$leaf_x - [$sram_master getWidth]}] $leaf_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $net
  $iterm connect $net
  lappend sram_buffers [list $buffer $best [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  puts "CTS [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on a buffer beside [$leaf_driver getName], [format %.0f [expr {$distance / double($dbu)}]] um from its nearest pin"
}

# CONSTRAINTS AFTER THE TREE
# at_mean_arrival moves to a register clock pin once clocks are propagated,
# so the mode SDC is read again before any repair.
set ::clock_tree_built 1
estimate_parasitics -placement
source flow/flc_func.sdc

puts "CTS after tree: setup WNS [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"
foreach corner {ss ff} {
  report_clock_latency -scenes $corner -digits 3
}

# GATED BRANCH BALANCE
# The tree builder balances the clock gates' CLK pins against the flops, so
# the gate and its branch buffer come on top of the flops' depth. In R30 the
# gated flops were the latest sinks at ss on the final parasitics (median
# 3.435 ns against 3.181 ns for the other flops, latest 3.624 ns against the
# specification's 3.5 ns), and they gained 0.11 ns more than the others from
# the tree's estimate to the final parasitics. Stages of the delay chain at
# the head of the gates' tree come out while the skew on the estimate,
# with those 0.11 ns added to the gated flops, shrinks, or stays
# within 0.02 ns while the latest arrival falls. Arrivals
# are the late rising arrivals at ss without the SDC's derates, as
# scripts/check_clocks.py measures them.
proc clock_root_port {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]] > 0} { return [[lindex [$net getBTerms] 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} { set input [[$driver getInst] findITerm CLK] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}
proc behind_gate {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {__s?dlclkp_} $master]} { return 1 }
    if {![regexp {__(clk)?buf_} $master]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}
proc late_arrival {pin_name} {
  set arrival [get_property [get_pins $pin_name] arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival < -1e6} { return "" }
  return $arrival
}
# free and gated late arrivals of each clock port's sinks
proc clock_sink_arrivals {block} {
  set groups [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set pins [lmap iterm [$inst getITerms] {
        if {[regexp {^clk\d$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} { set iterm } else { continue } }]
    } elseif {[regexp {__s?e?df} [$master getName]]} {
      set pins [list [$inst findITerm CLK]]
    } else {
      continue
    }
    foreach iterm $pins {
      set net [$iterm getNet]
      if {$net eq "NULL"} { continue }
      set arrival [late_arrival [$inst getName]/[[$iterm getMTerm] getName]]
      if {$arrival eq ""} { continue }
      set port [clock_root_port $net]
      if {$port eq ""} { continue }
      dict lappend groups "$port [expr {[behind_gate $net] ? {gated} : {free}}]" $arrival
    }
  }
  return $groups
}
proc delay_chain {block port} {
  # the single-fanout buffers at the head of the tree that reaches the gates
  set chains [list]
  foreach inst [$block getInsts] {
    if {![regexp {__s?dlclkp_} [[$inst getMaster] getName]]} { continue }
    set net [[$inst findITerm CLK] getNet]
    set path [list]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {__clkbuf_} [[[$driver getInst] getMaster] getName]]} { break }
      set path [linsert $path 0 [$driver getInst]]
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net eq "NULL" || [clock_root_port $net] ne $port} { continue }
    # drop the port buffer, then keep the leading stages that drive one buffer
    set chain [list]
    foreach stage [lrange $path 1 end] {
      set loads [lmap load [[[$stage findITerm X] getNet] getITerms] { if {[$load isInputSignal]} { set load } else { continue } }]
      if {[llength $loads] != 1} { break }
      lappend chain $stage
    }
    return $chain
  }
  return [list]
}

# HEAVY STAGES
# The tree builder's upper stages each drive a wide region, and the heaviest
# set the latest sinks: in the R35 tree the root took 0.54 ns and
# clkbuf_4_1_0, with 16 loads from the middle band to the north band, 0.68 ns
# and 0.57 ns of slew. A pix_clk buffer above the leaves whose stage takes
# more than 0.42 ns at ss gets a second clkbuf_16 beside it on the same input,
# and its loads are cut in two. The cut separates loads on either side of a
# macro row where there are any, and otherwise falls at the widest spacing in
# the middle half of the loads along their longer extent. The new buffer
# stands beside the old one, so the net above only gains a pin. A second pass
# takes the stages that are still slow.
proc split_stage {block inst suffix} {
  set dbu [$block getDbUnitsPerMicron]
  set output [[$inst findITerm X] getNet]
  set loads [list]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
    }
  }
  set count [llength $loads]

  # a macro row between the loads
  set by_y [lsort -integer -index 2 $loads]
  set widest 0
  for {set index 1} {$index < $count} {incr index} {
    set spacing [expr {[lindex $by_y $index 2] - [lindex $by_y [expr {$index - 1}] 2]}]
    if {$spacing > $widest} {
      set widest $spacing
      set cut $index
    }
  }

  # otherwise the widest spacing near the middle
  if {$widest > 200 * $dbu} {
    set loads $by_y
  } else {
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set cut [middle_gap_cut $loads $axis]
  }

  set buffer [twin_clock_driver $block $inst [$inst getName]_split$suffix [$output getName]_split$suffix $loads $cut]
  lassign [$inst getLocation] x y
  $buffer setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
  $buffer setPlacementStatus PLACED
  return [list $cut [expr {$count - $cut}]]
}

set heavy_stage 0.42
set split_stages 0
foreach pass {1 2} {
  unset_timing_derate
  estimate_parasitics -placement
  set heavy [list]
  foreach inst [$block getInsts] {
    if {![regexp {__clkbuf_16$} [[$inst getMaster] getName]] || [regexp {_port_buffer} [$inst getName]]} { continue }
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [clock_root_port $output] ne "pix_clk" || [llength [leaf_flops $output]] > 0} { continue }
    set loads [lmap iterm [$output getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
    if {[llength $loads] < 4} { continue }
    set input_arrival [late_arrival [$inst getName]/A]
    set output_arrival [late_arrival [$inst getName]/X]
    if {$input_arrival eq "" || $output_arrival eq ""} { continue }
    set delay [expr {$output_arrival - $input_arrival}]
    if {$delay > $heavy_stage} {
      lappend heavy [list $inst $delay]
    }
  }
  foreach entry $heavy {
    lassign $entry inst delay
    lassign [split_stage $block $inst $pass] kept moved
    incr split_stages
    puts [format "CTS pass %d: %s split, %.3f ns stage, %d and %d loads" $pass [$inst getName] $delay $kept $moved]
  }
}
puts "CTS $split_stages heavy pix_clk stages split"

# EARLY LEAVES
# A register leaf whose latest flop comes more than 0.15 ns ahead of its
# clock's free flops' median gets a clkbuf_4 ahead of its driver, where the
# stage that this adds brings the leaf nearer the median: the south band's
# leaves behind the gap buffers were up to 0.9 ns early on the shallower tree.
# A second pass, on the arrivals after the first, may add one more.
unset_timing_derate
set early_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
set early_stage 0.3
set early_limit 0.15
set delayed_leaves 0
foreach pass {1 2} {
  set inserted [list]
  set medians [dict create]
  dict for {key arrivals} [clock_sink_arrivals $block] {
    lassign $key port kind
    if {$kind ne "free"} { continue }
    dict set medians $port [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
  }
  foreach leaf $leaves {
    lassign $leaf net
    set flops [leaf_flops $net]
    if {[llength $flops] == 0} { continue }
    set port [clock_root_port $net]
    if {![dict exists $medians $port]} { continue }
    set clock_median [dict get $medians $port]
    set arrivals [lmap iterm $flops {
      set arrival [late_arrival [[$iterm getInst] getName]/CLK]
      if {$arrival eq ""} { continue } else { set arrival } }]
    if {[llength $arrivals] == 0} { continue }
    set latest [tcl::mathfunc::max {*}$arrivals]
    if {$latest >= $clock_median - $early_limit || abs($latest + $early_stage - $clock_median) >= abs($latest - $clock_median)} { continue }
    set driver [[$net getFirstOutput] getInst]
    set input [$driver findITerm A]
    set feed [$input getNet]
    lassign [$driver getLocation] x y
    set buffer [odb::dbInst_create $block $early_master [$driver getName]_delay$pass]
    $buffer setLocation [expr {$x - $pass * [$early_master getWidth]}] $y
    $buffer setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block [$net getName]_delayed$pass]
    $delayed setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm X] connect $delayed
    $input disconnect
    $input connect $delayed
    incr delayed_leaves
    lappend inserted [list $net $input $feed $buffer $delayed $latest $clock_median]
    puts [format "CTS pass %d: %s gets a clkbuf_4 ahead of %s, latest flop %.3f ns against a median of %.3f ns" $pass [$net getName] [$driver getName] $latest $clock_median]
  }
  estimate_parasitics -placement

  # A leaf driver at the end of a long wire gets slower input slew from the
  # new stage than it had, so a stage can add twice its own delay (north band
  # leaves, 0.55 ns). Each stage stays only where its leaf came nearer the
  # median by 0.05 ns or more.
  set undone 0
  foreach entry $inserted {
    lassign $entry net input feed buffer delayed before clock_median
    set after [tcl::mathfunc::max {*}[lmap iterm [leaf_flops $net] {
      set arrival [late_arrival [[$iterm getInst] getName]/CLK]
      if {$arrival eq ""} { continue } else { set arrival } }]]
    if {abs($after - $clock_median) <= abs($before - $clock_median) - 0.05} { continue }
    $input disconnect
    $input connect $feed
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $delayed
    incr delayed_leaves -1
    incr undone
    puts [format "CTS pass %d: delay stage ahead of %s taken out again, latest flop %.3f ns with it" $pass [$net getName] $after]
  }
  if {$undone > 0} {
    estimate_parasitics -placement
  }
}
puts "CTS $delayed_leaves clkbuf_4 ahead of early leaves"

# SRAM CLOCK BALANCE
# Beside a leaf driver, a macro's clock buffer clocks it one leaf stage ahead
# of the flops: the SRAM pins were the earliest sinks at ss in R30 (2.828 ns
# against a median of 3.181 ns). Each buffer moves onto the net, from its feed
# down to the leaf, that brings its pin nearest the free flops' median
# arrival: the leaf itself or a delay stage ahead of it. This comes after the
# early leaves, whose delay stages leave the feed as it was, so the buffer's
# choice sees the leaf as it stays.
estimate_parasitics -placement
set groups [clock_sink_arrivals $block]
set median [lindex [lsort -real [dict get $groups "pix_clk free"]] [expr {[llength [dict get $groups "pix_clk free"]] / 2}]]
set moved_sram 0
foreach entry $sram_buffers {
  lassign $entry buffer leaf pin
  set arrival [late_arrival $pin]
  if {$arrival eq ""} { continue }
  set input [$buffer findITerm A]
  set feed [$input getNet]
  set feed_arrival [late_arrival [[[$feed getFirstOutput] getInst] getName]/X]
  set best $feed
  set best_arrival $arrival
  set net $leaf
  for {set depth 0} {$depth < 6 && $net ne $feed} {incr depth} {
    set driver [[$net getFirstOutput] getInst]
    set predicted [expr {$arrival + [late_arrival [$driver getName]/X] - $feed_arrival}]
    if {abs($predicted - $median) < abs($best_arrival - $median)} {
      set best $net
      set best_arrival $predicted
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$best eq $feed} { continue }
  $input disconnect
  $input connect $best
  incr moved_sram
  puts [format "CTS %s: buffer moved onto %s, %.3f ns expected from %.3f ns against a median of %.3f ns" $pin [$best getName] $best_arrival $arrival $median]
}
puts "CTS $moved_sram SRAM clock buffers moved down to their leaf"

# Removing a chain stage moves the gated flops by less than the stage's own
# delay, because the stage ahead of it then drives the longer wire (R35 tree:
# 0.25 ns against 0.41 ns). Stages come out one at a time, each judged on
# the arrivals measured without it, and the first that does not pay is put
# back.
set gated_bias 0.11
proc gated_spread {block port bias} {
  set groups [clock_sink_arrivals $block]
  set free [dict get $groups "$port free"]
  set gated [lmap arrival [dict get $groups "$port gated"] { expr {$arrival + $bias} }]
  set low [expr {min([tcl::mathfunc::min {*}$free], [tcl::mathfunc::min {*}$gated])}]
  set high [expr {max([tcl::mathfunc::max {*}$free], [tcl::mathfunc::max {*}$gated])}]
  return [list [expr {$high - $low}] $high \
    [tcl::mathfunc::min {*}$free] [tcl::mathfunc::max {*}$free] \
    [expr {[tcl::mathfunc::min {*}$gated] - $bias}] [expr {[tcl::mathfunc::max {*}$gated] - $bias}]]
}

set groups [clock_sink_arrivals $block]
foreach port {pix_clk hclk} {
  if {![dict exists $groups "$port gated"] || ![dict exists $groups "$port free"]} { continue }
  lassign [gated_spread $block $port $gated_bias] best_skew best_latest free_min free_max gated_min gated_max
  set chain [delay_chain $block $port]
  puts [format "CTS %s: free flops and SRAM pins %.3f to %.3f ns, gated flops %.3f to %.3f ns with %.2f ns added, %d stages in the gates' delay chain" \
    $port $free_min $free_max $gated_min $gated_max $gated_bias [llength $chain]]
  set count 0
  foreach stage $chain {
    set name [$stage getName]
    set master [$stage getMaster]
    lassign [$stage getLocation] x y
    set input [[$stage findITerm A] getNet]
    set output [[$stage findITerm X] getNet]
    set output_name [$output getName]
    set loads [lmap load [$output getITerms] { if {[$load isInputSignal]} { set load } else { continue } }]
    foreach load $loads {
      $load disconnect
      $load connect $input
    }
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $output
    incr count
    estimate_parasitics -placement
    lassign [gated_spread $block $port $gated_bias] skew latest free_min free_max gated_min gated_max
    puts [format "CTS %s: without %d chain stages the gated flops measure %.3f to %.3f ns, skew %.3f ns with %.2f ns added" \
      $port $count $gated_min $gated_max $skew $gated_bias]
    # within 0.02 ns of skew, the lower insertion wins
    if {$skew < $best_skew - 0.02 || ($skew < $best_skew + 0.02 && $latest < $best_latest)} {
      set best_skew $skew
      set best_latest $latest
      puts "CTS $name taken out of the $port gates' delay chain"
      continue
    }

    # put the stage back
    set stage [odb::dbInst_create $block $master $name]
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
    set output [odb::dbNet_create $block $output_name]
    $output setSigType CLOCK
    [$stage findITerm A] connect $input
    [$stage findITerm X] connect $output
    foreach load $loads {
      $load disconnect
      $load connect $output
    }
    estimate_parasitics -placement
    break
  }
}

estimate_parasitics -placement
source flow/flc_func.sdc

# TIMING REPAIR
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -verbose

repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10 -verbose

# LEGALIZE
detailed_placement -max_displacement [list $legal_reach $legal_reach]
check_placement -verbose
estimate_parasitics -placement

# REPORTS
# repair_timing names its hold buffers hold<N>
set hold_count 0
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} { continue }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold\d+$} [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
puts "CTS hold buffers $hold_count, [format %.1f $hold_area] um2, [format %.2f [expr {100.0 * $hold_area / $cell_area}]]% of [format %.0f $cell_area] um2 cell area"
foreach corner {ss ff} {
  report_clock_latency -scenes $corner -digits 3
  report_clock_skew -setup -scenes $corner -digits 3
  set scene [sta::find_scene $corner]
  puts "CTS $corner: setup WNS [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]] ns, TNS [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]] ns, worst hold [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]] ns"
}
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_design_area

# GATED FLOPS
# The tree may move a flop between leaves of one clock gate, never to another
# gate: that changes the design's function.
set regated [list]
dict for {name gate} [flop_gates $block] {
  if {[dict exists $gates_before $name] && [dict get $gates_before $name] ne $gate} {
    lappend regated "$name ([dict get $gates_before $name] to $gate)"
  }
}
if {[llength $regated]} {
  error "cts: [llength $regated] flops on another clock gate or port than before the tree: [join [lrange $regated 0 4] {, }]"
}
puts "CTS every flop keeps its clock gate or port"

write_db $build/cts.odb
