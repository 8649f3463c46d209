read_db $::env(HANDOFF_SOURCE)/final.odb
set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
read_lef -library $::env(HANDOFF_LEF)
set master [[ord::get_db] findMaster $design]
set faults {}

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

# OUTLINE
set die [$block getDieArea]
set width [$master getWidth]
set height [$master getHeight]
if {$width != [$die dx] || $height != [$die dy]} {
  lappend faults "size [um $width] x [um $height] um, die [um [$die dx]] x [um [$die dy]] um"
}

# PIN ORDER OF THE INTERFACE
# West and east run north to south, south runs west to east
proc bits {port width} {
  if {$width == 1} { return [list $port] }
  set names {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend names "$port\[$bit\]"
  }
  return $names
}

set expected(west) [concat pix_clk pix_rst_n pix_in_valid pix_in_sof pix_in_sol [bits pix_in_data 24]]
set expected(east) [concat pix_out_valid pix_out_sof pix_out_sol [bits pix_out_data 24]]
set expected(south) [concat hclk hresetn hsel [bits haddr 12] [bits htrans 2] hwrite [bits hsize 3] hready \
  [bits hwdata 32] [bits hrdata 32] hreadyout hresp irq scan_en test_mode [bits scan_in 8] [bits scan_out 8]]
set expected(north) {}

# SIGNAL PINS
foreach side {west east south north} {
  set found($side) {}
}
set signal_pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} continue
  lappend signal_pins $name
  set sides {}
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
      if {[$box xMin] == 0} { lappend sides [list west [expr {-[$box yMin]}]] }
      if {[$box xMax] == $width} { lappend sides [list east [expr {-[$box yMin]}]] }
      if {[$box yMin] == 0} { lappend sides [list south [$box xMin]] }
      if {[$box yMax] == $height} { lappend sides [list north [$box xMin]] }
    }
  }
  if {[llength $sides] != 1} {
    lappend faults "pin $name touches [llength $sides] edges"
    continue
  }
  if {[lsort -unique $layers] ni {met1 met2 met3 met4}} {
    lappend faults "pin $name on [lsort -unique $layers]"
  }
  lassign [lindex $sides 0] side position
  lappend found($side) [list $position $name [lindex $layers 0]]
}

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { lappend ports [$bterm getName] }
}
foreach name [lsort $ports] {
  if {$name ni $signal_pins} { lappend faults "port $name has no pin" }
}
foreach name [lsort $signal_pins] {
  if {$name ni $ports} { lappend faults "pin $name is no port of $design" }
}

foreach side {west east south north} {
  set order [lmap entry [lsort -integer -index 0 $found($side)] {lindex $entry 1}]
  set layers [lsort -unique [lmap entry $found($side) {lindex $entry 2}]]
  puts "HANDOFF LEF $side edge: [llength $order] pins[expr {[llength $layers] ? " on [join $layers {, }]" : ""}]"
  if {$order ne $expected($side)} {
    set index 0
    while {[lindex $order $index] eq [lindex $expected($side) $index]} { incr index }
    lappend faults "$side edge order differs at pin $index: [lindex $order $index], interface [lindex $expected($side) $index]"
  }
}

# SUPPLY PINS
# The met5 straps are the supply pins, fed at their west and east ends
foreach {name use} {vccd1 POWER vssd1 GROUND} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL" || [$mterm getSigType] ne $use} {
    lappend faults "no $use pin $name"
    continue
  }
  set straps 0
  set west 0
  set east 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "met5"} {
        lappend faults "$name has a shape on [[$box getTechLayer] getName]"
      }
      if {[$box xMin] == 0 && [$box xMax] == $width} { incr straps }
      if {[$box xMin] == 0} { incr west }
      if {[$box xMax] == $width} { incr east }
    }
  }
  puts "HANDOFF LEF $name: $straps met5 straps across the block, $west shapes at the west edge, $east at the east edge"
  if {!$west || !$east} {
    lappend faults "$name is not reachable at both the west and the east edge"
  }
}

# OBSTRUCTIONS
# The core and every macro must be blocked on the routing layers, since
# nothing about their wires is known at the parent
proc uncovered {rects boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    set remaining {}
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      if {$bx0 >= $x1 || $bx1 <= $x0 || $by0 >= $y1 || $by1 <= $y0} {
        lappend remaining $rect
        continue
      }
      set low [expr {max($y0, $by0)}]
      set high [expr {min($y1, $by1)}]
      if {$y0 < $by0} { lappend remaining [list $x0 $y0 $x1 $by0] }
      if {$by1 < $y1} { lappend remaining [list $x0 $by1 $x1 $y1] }
      if {$x0 < $bx0} { lappend remaining [list $x0 $low $bx0 $high] }
      if {$bx1 < $x1} { lappend remaining [list $bx1 $low $x1 $high] }
    }
    set rects $remaining
  }
  set area 0.0
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    set area [expr {$area + double($x1 - $x0) * ($y1 - $y0)}]
  }
  return $area
}

set core [$block getCoreArea]
set areas [list core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend areas [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach layer {li1 met1 met2 met3 met4} {
  set boxes {}
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq $layer} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set open {}
  foreach {name rect} $areas {
    set area [uncovered [list $rect] $boxes]
    if {$area > 0} { lappend open "$name ([format %.1f [expr {$area / $dbu / $dbu}]] um2)" }
  }
  puts "HANDOFF LEF $layer: [llength $boxes] obstruction shapes"
  if {[llength $open]} {
    lappend faults "obstruction on $layer leaves open: [join [lrange $open 0 4] {, }]"
  }
}

# LIBERTY PORTS
# Each timing view must have exactly the signal pins of the abstract, with
# their directions. write_timing_model lists the supplies as plain inputs.
set directions [dict create INPUT input OUTPUT output INOUT bidirectional]
foreach lib $::env(HANDOFF_LIBS) {
  set library [file rootname [file tail $lib]]
  read_liberty $lib
  set pins {}
  foreach pin [get_lib_pins -quiet $library/$design/*] {
    if {[$pin is_bus] || [get_name $pin] in {vccd1 vssd1}} continue
    dict set pins [get_name $pin] [get_property $pin direction]
  }
  set wrong 0
  foreach name $signal_pins {
    set mterm [$master findMTerm $name]
    if {![dict exists $pins $name] || [dict get $pins $name] ne [dict get $directions [$mterm getIoType]]} {
      incr wrong
    }
  }
  puts "HANDOFF LIB $library: [dict size $pins] pins, $wrong differ from the abstract"
  if {$wrong || [dict size $pins] != [llength $signal_pins]} {
    lappend faults "$library has [dict size $pins] pins, $wrong missing or of another direction"
  }
}

foreach fault $faults {
  puts "HANDOFF FAIL $fault"
}
if {[llength $faults]} {
  exit 1
}
puts "HANDOFF [file tail $::env(HANDOFF_LEF)] and [llength $::env(HANDOFF_LIBS)] timing views agree with the interface"
