# SCAN CHAIN STITCHING

proc scan_is_buffer {master_name} {
  regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} $master_name
}

proc scan_is_inverter {master_name} {
  regexp {__(inv|clkinv)} $master_name
}

proc scan_is_flop {master_name} {
  regexp {__s?e?df} $master_name
}

proc scan_port_net {block port_name} {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan: port $port_name is missing or unconnected"
  }
  set net [$bterm getNet]
  while {1} {
    set loads [list]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} { break }
    set inst [[lindex $loads 0] getInst]
    if {![scan_is_buffer [[$inst getMaster] getName]]} { break }
    set out [$inst getFirstOutput]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} { break }
    set net [$out getNet]
  }
  return $net
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Walks back from a pin through buffers, inverters and (for clocks) clock
# gates. Returns {kind name inversions}: kind is port, pin, tie or none.
proc scan_trace {iterm through_gates} {
  set inversions 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return [list none "" $inversions] }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] $inversions] }
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} { return [list none [$net getName] $inversions] }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[scan_is_buffer $master_name]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[scan_is_inverter $master_name]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } elseif {$through_gates && [regexp {__s?dlclkp_} $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__conb_} $master_name]} {
      return [list tie [$inst getName] $inversions]
    } else {
      return [list pin [$inst getName] $inversions]
    }
  }
  error "scan: no source within 64 cells of [[$iterm getInst] getName]"
}

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable_net [scan_port_net $block scan_en]
set clock_ports {pix_clk hclk}
set chains_per_clock {7 1}

# FLOPS BY DOMAIN
set flops [dict create]
set errors [list]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![scan_is_flop $master_name]} { continue }
  if {![regexp {__s} $master_name]} {
    lappend errors "[$inst getName]: $master_name is not a scan flop"
    continue
  }
  lassign [scan_trace [$inst findITerm CLK] 1] kind clock inversions
  if {$kind ne "port" || [lsearch -exact $clock_ports $clock] < 0 || $inversions % 2} {
    lappend errors "[$inst getName]: clocked from $kind $clock with $inversions inversions"
    continue
  }
  lassign [scan_trace [$inst findITerm SCE] 0] kind enable inversions
  if {$kind ne "port" || $enable ne "scan_en" || $inversions % 2} {
    lappend errors "[$inst getName]: SCE comes from $kind $enable"
  }
  dict set flops [$inst getName] [list $inst $clock]
}
if {[llength $errors]} {
  foreach line [lrange $errors 0 49] { puts "scan_stitch: $line" }
  error "scan_stitch: [llength $errors] flops cannot be stitched"
}

# SYNCHRONIZER FIRST STAGES
# A chain must not end on one, or its Q would also drive scan_out and the
# stage would feed more than the next flop. Found by the RTL's register names
# and by a D pin that comes from the other domain or from a tie cell.
if {![info exists ::scan_sync_patterns]} {
  set ::scan_sync_patterns {*first_stage* *stages*}
}
set protected [dict create]
dict for {name entry} $flops {
  lassign $entry inst domain
  set plain [string map {\\ ""} $name]
  foreach pattern $::scan_sync_patterns {
    if {[string match $pattern $plain]} { dict set protected $name 1 }
  }
  lassign [scan_trace [$inst findITerm D] 0] kind source inversions
  if {$kind eq "tie"} {
    dict set protected $name 1
  } elseif {$kind eq "pin" && [dict exists $flops $source]
            && [lindex [dict get $flops $source] 1] ne $domain} {
    dict set protected $name 1
  }
}

# ORDER AND SPLIT
# Serpentine through horizontal strips, south to north, then cut into
# consecutive runs, so each chain covers one patch of the core.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set chains [list]
foreach clock $clock_ports count $chains_per_clock {
  set members [list]
  dict for {name entry} $flops {
    if {[lindex $entry 1] eq $clock} { lappend members $name }
  }
  set total [llength $members]
  if {$total < $count * 2} {
    error "scan_stitch: $total flops on $clock for $count chains"
  }
  set strip [expr {max(2720, int(sqrt($core_area / $total)))}]
  set keyed [list]
  foreach name $members {
    set inst [lindex [dict get $flops $name] 0]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {($y - [$core yMin]) / $strip}]
    set along [expr {$row % 2 ? [$core xMax] - $x : $x - [$core xMin]}]
    lappend keyed [list [expr {wide($row) * 100000000 + $along}] $name]
  }
  set ordered [list]
  foreach item [lsort -integer -index 0 $keyed] { lappend ordered [lindex $item 1] }

  set start 0
  for {set i 0} {$i < $count} {incr i} {
    set length [expr {$total / $count + ($i < $total % $count ? 1 : 0)}]
    set chain [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length
    set last [expr {$length - 1}]
    while {$last >= 0 && [dict exists $protected [lindex $chain $last]]} { incr last -1 }
    if {$last < 0} {
      error "scan_stitch: chain $i holds only synchronizer stages"
    }
    if {$last != $length - 1} {
      set tail [lindex $chain $last]
      set chain [concat [lreplace $chain $last $last] [list $tail]]
    }
    lappend chains $chain
  }
}

# CONNECT
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
set input_buffer_master [$db findMaster sky130_fd_sc_hd__buf_4]
set input_buffers 0
set index 0
foreach chain $chains {
  set previous [scan_port_net $block "scan_in\[$index\]"]
  # buffer_ports found no load on scan_in before stitching, so the port would
  # reach its first flop with no buffer (signoff electrical, R30). A buf_4 at
  # the pin takes the port net, as buffer_ports gives every other input.
  set scan_in_bterm [$block findBTerm "scan_in\[$index\]"]
  if {$previous eq [$scan_in_bterm getNet]} {
    set pin_box [[lindex [$scan_in_bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set pin_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [$input_buffer_master getWidth])}]
    set pin_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [$input_buffer_master getHeight])}]
    set buffer [odb::dbInst_create $block $input_buffer_master "scan_in_buffer_$index"]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set buffered [odb::dbNet_create $block "scan_in_buffered_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $buffered
    set previous $buffered
    incr input_buffers
  }
  foreach name $chain {
    set inst [lindex [dict get $flops $name] 0]
    set scd [$inst findITerm SCD]
    if {[$scd getNet] ne "NULL"} { $scd disconnect }
    $scd connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "${name}_scan_q"]
    }
    set previous [$q getNet]
  }

  # scan_out: walk back from the port through its buffers to the tie and
  # hand the last load on that path to the chain's last Q
  set bterm [$block findBTerm "scan_out\[$index\]"]
  if {$bterm eq "NULL"} { error "scan_stitch: no port scan_out\[$index\]" }
  set net [$bterm getNet]
  set load_pin ""
  while {1} {
    set driver [scan_driver $net]
    if {$driver eq "NULL"} { break }
    set source [$driver getInst]
    if {![scan_is_buffer [[$source getMaster] getName]]} { break }
    set load_pin [$source findITerm A]
    set net [$load_pin getNet]
  }
  set tie ""
  if {$driver ne "NULL"} {
    set tie [$driver getInst]
    if {![regexp {__conb_} [[$tie getMaster] getName]]} {
      error "scan_stitch: scan_out\[$index\] is driven by [$tie getName], not a tie"
    }
  }
  if {$load_pin ne ""} {
    $load_pin disconnect
    $load_pin connect $previous
  } else {
    # no output buffer yet: put one beside the last flop, so the port net
    # keeps its name
    if {$driver ne "NULL"} { $driver disconnect }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $net
  }
  if {$tie ne ""} {
    foreach iterm [$tie getITerms] {
      set tie_net [$iterm getNet]
      if {[$iterm isOutputSignal] && $tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1
          && [llength [$tie_net getBTerms]] == 0} {
        odb::dbNet_destroy $tie_net
      }
    }
    set used 0
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set used 1 }
    }
    if {!$used} { odb::dbInst_destroy $tie }
  }
  incr index
}

global_connect

# CHECK AND WRITE THE ORDER
set unstitched 0
dict for {name entry} $flops {
  set inst [lindex $entry 0]
  if {[[$inst findITerm SCD] getNet] eq [[$inst findITerm Q] getNet]} { incr unstitched }
}
if {$unstitched} { error "scan_stitch: $unstitched flops left with SCD on their own Q" }

if {[info exists ::env(SCAN_CHAINS)]} {
  set chain_file $::env(SCAN_CHAINS)
} elseif {[info exists ::env(BUILD_DIR)]} {
  set chain_file $::env(BUILD_DIR)/scan_chains.txt
} else {
  set chain_file build/flc/scan_chains.txt
}
file mkdir [file dirname $chain_file]
set out [open $chain_file w]
set index 0
foreach chain $chains {
  set position 0
  foreach name $chain {
    puts $out "$index $position [string map {\\ ""} $name]"
    incr position
  }
  incr index
}
close $out

set lengths [list]
foreach chain $chains { lappend lengths [llength $chain] }
puts "scan_stitch: $input_buffers scan_in ports buffered at their pins"
puts "scan_stitch: [dict size $flops] flops in chains of $lengths, [dict size $protected] synchronizer stages kept off chain ends, order in $chain_file"
