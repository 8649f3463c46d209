# SCAN FLOP REPLACEMENT

proc scan_base_name {master_name} {
  regsub {^sky130_fd_sc_hd__} $master_name {} base
  return $base
}

proc scan_is_buffer {master_name} {
  regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} $master_name
}

proc scan_is_inverter {master_name} {
  regexp {__(inv|clkinv)} $master_name
}

# Follow an input port through any buffer that buffer_ports left behind it.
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

# Walks from a clock pin to its source. Returns {root inversions}, where root
# is a port name or the driving instance and pin that stopped the walk.
proc scan_clock_source {iterm} {
  set inversions 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return [list "unconnected" $inversions] }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inversions] }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate; break }
    }
    if {$driver eq "NULL"} { return [list "undriven:[$net getName]" $inversions] }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[scan_is_buffer $master_name]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[scan_is_inverter $master_name]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {__s?dlclkp_} $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" $inversions]
    }
  }
  return [list "too deep" $inversions]
}

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable_net [scan_port_net $block scan_en]

# CLASSIFY SEQUENTIAL CELLS
set to_swap [list]
set gates [list]
set errors [list]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set base [scan_base_name $master_name]
  if {[regexp {^(df|edf|sdf|sedf)} $base]} {
    if {[regexp {^s?df(rt|bb)n_} $base]} {
      lappend errors "[$inst getName]: $master_name is a falling-edge flop"
      continue
    }
    set clock [scan_clock_source [$inst findITerm CLK]]
    if {[lindex $clock 1] % 2} {
      lappend errors "[$inst getName]: clock from [lindex $clock 0] is inverted"
      continue
    }
    if {[regexp {^s} $base]} {
      lappend errors "[$inst getName]: $master_name is a scan flop before scan replacement"
      continue
    }
    set twin [$db findMaster "sky130_fd_sc_hd__s$base"]
    if {$twin eq "NULL"} {
      lappend errors "[$inst getName]: $master_name has no scan twin"
      continue
    }
    lappend to_swap [list $inst $twin]
  } elseif {[regexp {^s?dlclkp_} $base]} {
    lappend gates $inst
  } elseif {[regexp {^(dlx|dlr|lpflow_inputisolatch)} $base]} {
    lappend errors "[$inst getName]: $master_name is a latch with no scan equivalent"
  }
}
if {[llength $errors]} {
  foreach line $errors { puts "scan_replace: [string map {\\ ""} $line]" }
  error "scan_replace: [llength $errors] sequential cells cannot be made scannable"
}

# SWAP FLOPS
# dbInst swapMaster refuses masters with other pins, so each flop is rebuilt
# under its own name at the same place and the pins are reconnected by name.
foreach pair $to_swap {
  lassign $pair inst twin
  set name [$inst getName]
  set origin [$inst getOrigin]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set pins [list]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block $twin $name]
  $inst setOrient $orient
  $inst setOrigin {*}$origin
  $inst setPlacementStatus $status
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable_net

  # SCD loops back to the flop's own Q until the chains are stitched, which
  # keeps one tie net of thousands of pins away from global placement.
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block "${name}_scan_q"]
  }
  [$inst findITerm SCD] connect [$q getNet]
}

# CLOCK GATES ON SCAN_EN
set gates_moved 0
foreach inst $gates {
  set master_name [[$inst getMaster] getName]
  if {[regexp {__dlclkp_(\d+)} $master_name -> drive]} {
    set name [$inst getName]
    set origin [$inst getOrigin]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set pins [list]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster "sky130_fd_sc_hd__sdlclkp_$drive"] $name]
    $inst setOrient $orient
    $inst setOrigin {*}$origin
    $inst setPlacementStatus $status
    foreach {pin net} $pins {
      [$inst findITerm $pin] connect $net
    }
  }
  set sce [$inst findITerm SCE]
  if {[$sce getNet] ne $scan_enable_net} {
    if {[$sce getNet] ne "NULL"} { $sce disconnect }
    $sce connect $scan_enable_net
    incr gates_moved
  }
}

global_connect

puts "scan_replace: [llength $to_swap] flops replaced, [llength $gates] clock gates, $gates_moved gate enables moved to [$scan_enable_net getName]"
