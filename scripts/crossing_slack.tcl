# Worst setup slack at ss of the paths that cross a macro row: from a register
# of the middle band to a band register of an outer band, and back. The band
# registers are named as in check_crossings.py. A report, not a check: it
# stops with an error when no register matches a band or no crossing path
# is timed.
#
#   CROSSING_DB=build/flc/cts.odb openroad -exit -no_init scripts/crossing_slack.tcl
#
# Without CROSSING_SPEF_SS the parasitics are those of a global route made
# here with the flow's routing shares (congestion allowed); with it, the
# extracted ss parasitics are read instead.
source flow/setup.tcl
source flow/routing.tcl
read_stage $::env(CROSSING_DB)
set ::flow_scan_en_free 1
set ::clock_tree_built 1
source flow/flc_func.sdc

if {[info exists ::env(CROSSING_SPEF_SS)]} {
  read_spef -corner ss $::env(CROSSING_SPEF_SS)
  set source "extracted ($::env(CROSSING_SPEF_SS))"
} else {
  set_routing_resources
  global_route -allow_congestion -congestion_iterations 30
  estimate_parasitics -global_routing
  set source "global route"
}

set patterns {
  north {^u_line_delay\.(wr_\w+_a|u_line_a_b\d\.(din0|addr0|csb0))(\[\d+\])?_reg$}
  south {^u_line_delay\.(wr_\w+_b|u_line_b_b\d\.(din0|addr0|csb0))(\[\d+\])?_reg$}
}
set band_names [dict create]
set bands [dict create north {} south {}]
foreach cell [all_registers] {
  set name [get_full_name $cell]
  foreach {band pattern} $patterns {
    if {[regexp $pattern $name]} {
      dict lappend bands $band $cell
      dict set band_names $name $band
    }
  }
}
# The middle band's registers are the other standard-cell registers; the
# macros stand in the rows, and the paths into them are the bands' own.
set middle {}
foreach cell [all_registers] {
  if {[dict exists $band_names [get_full_name $cell]]} continue
  if {[string match sky130_sram_* [get_property $cell ref_name]]} continue
  lappend middle $cell
}
# Data pins only: the reset recovery paths from the synchronizers and the scan
# inputs are exempt from the register rule (the specification, "Floorplan").
proc data_pins {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] in {CLK RESET_B SET_B GATE GATE_N SCD SCE}} continue
      lappend pins $pin
    }
  }
  return $pins
}
foreach band {north south} {
  set members [dict get $bands $band]
  if {![llength $members]} { error "crossing_slack: no register matches the $band band" }
  puts "CROSSING $band band: [llength $members] registers"
}

set scene [sta::find_scene ss]
set worst_all 1e9
foreach band {north south} {
  foreach {label from to} [list "middle to $band" $middle [data_pins [dict get $bands $band]] "$band to middle" [dict get $bands $band] [data_pins $middle]] {
    set paths [find_timing_paths -from $from -to $to -path_delay max -scenes ss -group_path_count 1]
    if {![llength $paths]} {
      puts "CROSSING $label: no timed path"
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set worst_all [expr {min($worst_all, $slack)}]
    puts [format "CROSSING %s: worst setup slack %.3f ns at ss, %s to %s" $label $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
if {$worst_all == 1e9} { error "crossing_slack: no crossing path is timed" }
puts [format "CROSSING worst %.3f ns at ss, %s parasitics" $worst_all $source]
