source flow/setup.tcl
read_stage $build/floorplan.odb
source $build/bands.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[$core xMin] / double($dbu)}]

# SUPPLY NETS
add_global_connection -net vccd1 -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net vssd1 -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -power vccd1 -ground vssd1

# CORE GRID
# The met5 straps are the block's supply pins and reach both side edges, where
# the parent feeds them.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met5 -width 3.2 -spacing 3.2 -pitch 54.4 -offset 20.0 -extend_to_boundary

# met4 pairs are placed one by one: one in the middle of each gap, which feeds
# the window rows there, and about every 55 um over each macro column, where
# the macros cut them back to the bands. Gaps get no more, because their
# vertical tracks carry the nets between the bands.
set pair_width 4.8
set pair_x {}
foreach x $gap_x width $gap_width {
  lappend pair_x [expr {$x + $width / 2.0 - $pair_width / 2.0}]
}
foreach x $column_x width $column_extent {
  set count [expr {max(2, round($width / 55.0))}]
  set step [expr {$width / $count}]
  for {set index 0} {$index < $count} {incr index} {
    lappend pair_x [expr {$x + $step * ($index + 0.5) - $pair_width / 2.0}]
  }
}
foreach x [lsort -real $pair_x] {
  add_pdn_stripe -grid core -layer met4 -width 1.6 -spacing 1.6 -pitch 100.0 \
    -offset [format %.2f [expr {$x - $core_x0}]] -number_of_straps 1
}

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM GRID
# The met5 straps cross the macros and drop onto their met4 rings
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8} \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

# The turned phasor RAMs have their met4 rings parallel to the met5 straps, so
# they are joined through their met3 ring segments instead
add_pdn_connect -grid sram -layers {met3 met5}

pdngen

# SUPPLY CHECKS
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating]} {
  puts "PDN unconnected supply pins: [lrange $floating 0 19]"
  error "pdn: [llength $floating] supply pins have no net"
}
foreach net {vccd1 vssd1} {
  check_power_grid -net $net -error_file $build/pdn_$net.rpt
}

write_db $build/pdn.odb
