source flow/setup.tcl
read_stage $build/synth.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# AREAS
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# MACROS BY NAME
foreach name {u_line_a_b0 u_line_a_b1 u_line_a_b2 u_line_b_b0 u_line_b_b1 u_line_b_b2 u_raw_ram u_smooth_ram} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${name}\[./\]u_macro\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $name"
  }
  set macro($name) [lindex $found 0]
}

set line_master [$macro(u_line_a_b0) getMaster]
set phasor_master [$macro(u_raw_ram) getMaster]
set line_width [um [$line_master getWidth]]
set line_height [um [$line_master getHeight]]
set phasor_width [um [$phasor_master getWidth]]
set phasor_height [um [$phasor_master getHeight]]

# DIE
# The core is sized for 48% standard cells outside the macros. IFP snaps the
# core edges inward to the site and row grid, so the die height is searched in
# 25 nm steps, which keeps the width, 1.6 times the height, on the 5 nm grid,
# and the die whose snapped core comes nearest 48% is taken.
set row_height 2.72
set site_width 0.46
set core_x0 [expr {ceil(24.0 / $site_width) * $site_width}]
set core_y0 [expr {ceil(15.0 / $row_height) * $row_height}]
set start [expr {round(sqrt(($macro_area + $cell_area / 0.48) / 1.6) / 0.025) * 25 - 1000}]
set best_error 1.0
for {set height $start} {$height < $start + 80000} {incr height 25} {
  set die_height [expr {$height / 1000.0}]
  set die_width [expr {1.6 * $die_height}]
  set rows [expr {int(floor(($die_height - 15.0 - $core_y0) / $row_height + 1e-9))}]
  set sites [expr {int(floor(($die_width - 24.0 - $core_x0) / $site_width + 1e-9))}]
  set free [expr {$rows * $row_height * $sites * $site_width - $macro_area}]
  set error [expr {abs($cell_area / $free - 0.48)}]
  if {$error < $best_error} {
    set best_error $error
    set best_height $height
  }
}
puts [format "FLOORPLAN the 48%% rule gives a die height of %.3f um for %.0f um2" [expr {$best_height / 1000.0}] $cell_area]

# OUTLINE AT RTL FREEZE
# The outline was set at RTL freeze (ed5cc26, 275,970 um2 of synthesized
# cells) and stays fixed, so later synthesis changes move the utilization only.
set best_height 1198075
set die_height [expr {$best_height / 1000.0}]
set die_width [expr {$best_height * 8 / 5 / 1000.0}]

initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 24 15 [expr {$die_width - 24}] [expr {$die_height - 15}]]

make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# BAND HEIGHTS
# Unit areas come from the hierarchical map in synthesis. The line delay's
# write registers are split between the outer bands by their share of its flops.
set units_report [open $build/synth_units.rpt]
set unit_area {}
foreach {-> module area} [regexp -all -inline {Chip area for module '\\([^']+)': ([\d.]+)} [read $units_report]] {
  if {[regexp {^(flc_\w+)\$} $module -> unit]} {
    set known [expr {[dict exists $unit_area $unit] ? [dict get $unit_area $unit] : 0.0}]
    dict set unit_area $unit [expr {$known + $area}]
  }
}
close $units_report

set line_flops 0
set slot_a_flops 0
set slot_b_flops 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match *_reg $name] || ![regexp {(^|\.)u_line_delay\.} $name]} continue
  incr line_flops
  if {[regexp {\.(wr_\w+_a|u_line_a_b\d\.\w+0)(\\?\[\d+\\?\])?_reg$} $name]} { incr slot_a_flops }
  if {[regexp {\.(wr_\w+_b|u_line_b_b\d\.\w+0)(\\?\[\d+\\?\])?_reg$} $name]} { incr slot_b_flops }
}

set line_area [expr {[dict exists $unit_area flc_line_delay] ? [dict get $unit_area flc_line_delay] : 0.0}]
set slot_share_a [expr {$line_flops ? double($slot_a_flops) / $line_flops : 0.0}]
set slot_share_b [expr {$line_flops ? double($slot_b_flops) / $line_flops : 0.0}]
set north_area [expr {$line_area * $slot_share_a}]
set south_area [expr {$line_area * $slot_share_b}]
# The AHB port buffers stand beside their pins. The slave and the fabric
# halves of the crossings are placed in the middle band since run R17, so
# they no longer size the south band, which R20's first start found 14.8%
# full while the middle band stood at 66.1%.
set ahb_ports 0
foreach bterm [$block getBTerms] {
  if {[regexp {^(hsel|haddr|htrans|hwrite|hsize|hready|hwdata|hrdata|hreadyout|hresp|irq)(\[|$)} [$bterm getName]]} {
    incr ahb_ports
  }
}
set south_area [expr {$south_area + $ahb_ports * 7.51}]  ;# one buf_4 a port
set units_total [tcl::mathop::+ 0.0 {*}[dict values $unit_area]]
if {$units_total <= 0} {
  error "floorplan: no unit areas in $build/synth_units.rpt"
}
set middle_area [expr {$units_total - $north_area - $south_area}]

# The outer bands hold only the write side of their line macros and, in the
# south, the AHB slave. Any spare row there fills with datapath logic whose
# nets then cross the macro rows, so each band gets the halo row and the rows
# its units need at 65%, rounded. The north band keeps at least two, because
# the inverters of the address and mask pins on the top edge of the line
# macros need them and its met4 straps are too short to reach one row.
set outer_width [expr {$core_width - $phasor_height}]
set halo_rows 1
set north_rows [expr {$halo_rows + max(2, int(ceil($north_area / 0.65 / $outer_width / $row_height)))}]
# The south band is sized at 55%, because repair buffers and the placer's
# own fill took it from 61% to 97% (run R10)
set south_rows [expr {$halo_rows + int(ceil($south_area / 0.55 / $outer_width / $row_height))}]
set north_height [expr {$north_rows * $row_height}]
set south_height [expr {$south_rows * $row_height}]

# The closing notes found SRAM rows routed when their top edge sat 0.8 um above
# a multiple of 6.9 um (the global route cell), so the row may shift by a few
# rows to land there.
proc best_bottom {bottom height low high} {
  global core_y0 row_height
  set bottom [expr {$core_y0 + round(($bottom - $core_y0) / $row_height) * $row_height}]
  set best $bottom
  set best_error 1e9
  foreach shift {0 -1 1 -2 2 -3 3} {
    set candidate [expr {$bottom + $shift * $row_height}]
    if {$candidate < $low - 0.01 || $candidate + $height > $high + 0.01} continue
    set top [expr {$candidate + $height}]
    set error [expr {abs(fmod($top - 0.8 + 6.9 * 1000, 6.9))}]
    set error [expr {min($error, 6.9 - $error)}]
    if {$error < $best_error - 0.01} {
      set best $candidate
      set best_error $error
    }
  }
  return $best
}

set south_row_y [best_bottom [expr {$core_y0 + $south_height}] $line_height [expr {$core_y0 + $south_height}] [expr {$core_y1 - $line_height}]]
set north_row_y [best_bottom [expr {$core_y1 - $north_height - $line_height}] $line_height $south_row_y [expr {$core_y1 - $north_height}]]
set south_height [expr {$south_row_y - $core_y0}]
set north_height [expr {$core_y1 - $north_row_y - $line_height}]
set middle_height [expr {$north_row_y - $south_row_y - $line_height}]
if {$middle_height < 8 * $row_height} {
  error "floorplan: middle band of $middle_height um"
}

# PHASOR COLUMN
# The phasor RAMs stand turned by 90 degrees, 397.5 um wide, and the opening
# between them meets the middle band. Their port 0 then lies along the west
# edge, in the half nearer the opening. u_raw_ram is MXR90 and u_smooth_ram
# R270. Each lines up with its row of line macros (u_smooth_ram within two
# rows), so that the outer bands run past it: port 1's controls lie on the outer edge, where the node reads
# of u_smooth_ram and the tie cells of u_raw_ram need rows beside the pins.
set phasor_column_width $phasor_height
set halo_x 2.0
set halo_y 2.72
# u_smooth_ram's top edge carries addr0[7:1], csb0 and web0 on met3, each pin
# 1.06 um deep. Global route gives a pin the route cell it lies in, and a cell
# that the macro covers even in part has no vertical capacity. The pins' cell
# must therefore reach above the edge by enough horizontal tracks to lead the
# nets out, but by no more than the halo, or cells stand in it. Runs R23 to
# R25 left the top 0.9, 5.08 and -0.36 um below its cell's upper boundary,
# and all three overflowed there; u_raw_ram's mirrored bottom edge has 2.34 um
# and routed. The RAM is lifted by whole rows to the first such edge.
set pin_free_low 1.5
set smooth_lift -1
foreach rows {0 1 2 3 4} {
  set top [expr {$south_row_y + $phasor_width + $rows * $row_height}]
  set free [expr {6.9 - fmod($top + 6.9 * 1000, 6.9)}]
  if {$free >= $pin_free_low && $free <= $halo_y} {
    set smooth_lift [expr {$rows * $row_height}]
    break
  }
}
if {$smooth_lift < 0} {
  error "floorplan: no lift of u_smooth_ram up to four rows leaves its top pins a route cell with free tracks"
}
set smooth_y [expr {$south_row_y + $smooth_lift}]
set smooth_top [expr {$smooth_y + $phasor_width}]
puts [format "FLOORPLAN u_smooth_ram lifted %.2f um, its top edge %.2f um below its route cell's upper boundary" \
  $smooth_lift [expr {6.9 - fmod($smooth_top + 6.9 * 1000, 6.9)}]]
set raw_y [expr {$core_y0 + floor(($north_row_y + $line_height - $phasor_width - $core_y0) / $row_height + 1e-6) * $row_height}]

# SIDE PINS ON THE MET3 TRACKS
# The turned phasor RAMs' met4 side pins are 0.38 um tall at a 0.68 um
# pitch. On the row grid their centres stand 0.15 um below a met3 track
# (0.34 um offset, 0.68 um pitch), and the router reaches each pin with a
# met4 wire on that track, which overhangs the pin by 0.11 um and comes
# 0.19 um from the next pin: R37's router and sign-off read met4 spacing
# markers there through every ECO route (dout0[24] beside din0[31] of
# u_smooth_ram, 6 markers, with 5 m4.2 in the GDS). Each RAM therefore moves
# off the row grid by the least shift that puts its side pins' centres on
# the tracks: u_smooth_ram up, which keeps its top edge's route-cell rule
# above, and u_raw_ram down, which keeps its top in line with slot A. The
# pin access probe on R35's global route (scripts/pin_access_probe.tcl,
# PROBE_SHIFT_Y=150) read 7 spacing and 130 NS Metal markers before the
# patches as placed, none and 104 with the RAMs 0.15 um up, and no marker
# after patching and a second route. The RAM's side pins are measured on a
# trial placement; the shift is in nm, upward, below one pitch.
proc side_pin_track_shift {inst orient y} {
  global core_x0
  $inst setOrient $orient
  $inst setLocation [dbu $core_x0] [dbu $y]
  return [side_pin_track_offset $inst]
}
proc side_pin_track_offset {inst} {
  set box [$inst getBBox]
  set offsets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {[$pin xMin] != [$box xMin] && [$pin xMax] != [$box xMax]} continue
    set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
    dict set offsets [expr {($centre - [dbu 0.34]) % [dbu 0.68]}] 1
  }
  if {[dict size $offsets] != 1} {
    error "floorplan: [$inst getName]'s side pins stand at [dict size $offsets] offsets from the met3 tracks ([dict keys $offsets] nm)"
  }
  return [expr {([dbu 0.68] - [lindex [dict keys $offsets] 0]) % [dbu 0.68]}]
}
set smooth_shift [side_pin_track_shift $macro(u_smooth_ram) R270 $smooth_y]
set raw_shift [side_pin_track_shift $macro(u_raw_ram) MXR90 $raw_y]
set smooth_y [expr {$smooth_y + $smooth_shift / 1000.0}]
if {$raw_shift} { set raw_shift [expr {$raw_shift - [dbu 0.68]}] }
set raw_y [expr {$raw_y + $raw_shift / 1000.0}]
puts [format "FLOORPLAN phasor RAMs moved %.2f um (u_smooth_ram) and %.2f um (u_raw_ram) to put their side pins on the met3 tracks" \
  [expr {$smooth_shift / 1000.0}] [expr {$raw_shift / 1000.0}]]
set smooth_top [expr {$smooth_y + $phasor_width}]

set opening_low [expr {$smooth_y + $phasor_width}]
set opening_high $raw_y

# GAPS
# Five vertical gaps: west edge, between the four columns, east edge. Each is
# sized for the nets expected to cross its worst cut at 70% of its met2 and
# met4 tracks, less those under its met4 strap pair. The counts are the worst
# cuts of each gap in the global route before the south band and the gap
# windows were blocked, whose columns were the same.
set gap_nets {51 44 33 34 31}

# A gap with side pins on both flanks keeps a tapped window row of 14.72 um
# (two drive-16 inverters) between the halos, an edge gap one flank's worth.
set tracks_per_um [expr {1 / 0.46 + 1 / 0.92}]
set strap_tracks [expr {4.8 / 0.92}]
set min_gaps [list [expr {14.72 + $halo_x}] [expr {14.72 + 2 * $halo_x}] [expr {14.72 + 2 * $halo_x}] \
  [expr {14.72 + 2 * $halo_x}] [expr {14.72 + $halo_x}]]
set gap_total [expr {$core_width - $phasor_column_width - 3 * $line_width}]
set needs {}
foreach nets $gap_nets low $min_gaps {
  lappend needs [expr {max($low, ($nets / 0.7 + $strap_tracks) / $tracks_per_um)}]
}
set need_total [tcl::mathop::+ {*}$needs]
set min_total [tcl::mathop::+ {*}$min_gaps]
if {$gap_total < $min_total} {
  error "floorplan: $gap_total um of gaps cannot hold the window rows, $min_total um"
}
# Spare width goes by net count. A shortfall is shared by what each gap needs
# above its window row.
set gaps {}
foreach nets $gap_nets low $min_gaps need $needs {
  if {$need_total <= $gap_total} {
    set width [expr {$need + ($gap_total - $need_total) * $nets / double([tcl::mathop::+ {*}$gap_nets])}]
  } else {
    set width [expr {$low + ($need - $low) * ($gap_total - $min_total) / ($need_total - $min_total)}]
  }
  lappend gaps [expr {max(ceil($low / $site_width - 1e-6), floor($width / $site_width)) * $site_width}]
}
set gaps [lmap width $gaps {format %.2f $width}]
puts [format "FLOORPLAN gaps need %s um for %s nets, %.1f um available" \
  [join [lmap need $needs {format %.1f $need}] { }] [join $gap_nets { }] $gap_total]

# MACRO PLACEMENT
# Line bytes 0 to 2 in columns 2 to 4, slot A north (MX) and slot B south
# (R0), read data to the middle band
# The halo is kept on the instance, so that later stages and the floorplan
# check see the same keep-out
proc place_macro_at {inst x y orient} {
  global halo_x halo_y
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst [dbu $halo_x] [dbu $halo_y] [dbu $halo_x] [dbu $halo_y]
}

# Columns are laid out from the east edge and snap west onto the site grid,
# so gaps 1 to 4 keep at least their width and gap 0 takes what is left
proc on_sites {x} {
  global core_x0 site_width
  return [expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width}]
}

set column_x [list [on_sites [expr {$core_x1 - [lindex $gaps 4] - $line_width}]]]
set column_x [linsert $column_x 0 [on_sites [expr {[lindex $column_x 0] - [lindex $gaps 3] - $line_width}]]]
set column_x [linsert $column_x 0 [on_sites [expr {[lindex $column_x 0] - [lindex $gaps 2] - $line_width}]]]
set column_x [linsert $column_x 0 [on_sites [expr {[lindex $column_x 0] - [lindex $gaps 1] - $phasor_column_width}]]]

# The turned phasor RAMs have met4 pins 1.06 um long on their west and east
# edges. A met4 track on an edge gave a wire that overlapped the pin by 0.15
# um, and 148 such "NS Metal" markers stayed for 60 rounds of detailed
# routing (run R23). The column moves west by a site, if needed, so that a
# track crosses each pin 0.46 um inside its edge. R28 still ended with 149
# such markers at the pins' edges, so this does not clear them.
set phasor_x [lindex $column_x 0]
if {abs(fmod($phasor_x + 1e-6, 0.92)) > 1e-3} {
  set phasor_x [expr {$phasor_x - $site_width}]
}
if {abs(fmod($phasor_x + 1e-6, 0.92)) > 1e-3} {
  error "floorplan: the phasor column at x $phasor_x um is off the met4 track pattern"
}
lset column_x 0 $phasor_x

set column_widths [list $phasor_column_width $line_width $line_width $line_width]
set gap_starts [list $core_x0]
set gap_ends {}
foreach x $column_x width $column_widths {
  lappend gap_ends $x
  lappend gap_starts [expr {$x + $width}]
}
lappend gap_ends $core_x1
set gap_widths {}
foreach start $gap_starts end $gap_ends {
  lappend gap_widths [format %.2f [expr {$end - $start}]]
}

place_macro_at $macro(u_raw_ram) [lindex $column_x 0] $raw_y MXR90
place_macro_at $macro(u_smooth_ram) [lindex $column_x 0] $smooth_y R270
foreach byte {0 1 2} {
  set x [lindex $column_x [expr {$byte + 1}]]
  place_macro_at $macro(u_line_a_b$byte) $x $north_row_y MX
  place_macro_at $macro(u_line_b_b$byte) $x $south_row_y R0
}

# PIN SIDES
# Port 0 data of the phasor RAMs must face gap 0 in the half nearer the
# opening, and their port 0 controls and the line macros' dout1 the middle band
proc pin_box {inst pattern} {
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  foreach iterm [$inst getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  return [list $x0 $y0 $x1 $y1]
}

set facing_errors 0
foreach {name pattern row wanted} {
  u_raw_ram din0* north west u_raw_ram dout0* north west u_raw_ram csb0 north south u_raw_ram web0 north south
  u_smooth_ram din0* south west u_smooth_ram dout0* south west u_smooth_ram csb0 south north u_smooth_ram web0 south north
  u_line_a_b0 dout1* north south u_line_a_b1 dout1* north south u_line_a_b2 dout1* north south
  u_line_b_b0 dout1* south north u_line_b_b1 dout1* south north u_line_b_b2 dout1* south north
} {
  set inst $macro($name)
  set box [$inst getBBox]
  lassign [pin_box $inst $pattern] x0 y0 x1 y1
  set distance [dict create west [expr {$x0 - [$box xMin]}] east [expr {[$box xMax] - $x1}] \
    south [expr {$y0 - [$box yMin]}] north [expr {[$box yMax] - $y1}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $distance] 0]
  set middle [expr {($y0 + $y1) / 2.0 > ([$box yMin] + [$box yMax]) / 2.0 ? "north" : "south"}]
  if {$edge ne $wanted} {
    set verdict "faces away"
    incr facing_errors
  } elseif {$edge in {west east} && $middle eq $row} {
    set verdict "sits in the outer half"
    incr facing_errors
  } else {
    set verdict [expr {$edge in {west east} ? "faces gap 0, inner half" : "faces the middle band"}]
  }
  puts [format "FLOORPLAN %-13s %-7s on its %s edge (%s), %s" $name $pattern $edge [$inst getOrient] $verdict]
}
if {$facing_errors} {
  error "floorplan: $facing_errors pin groups face the wrong way"
}

# Windows: the y span of each group of side pins (pins closer than 20 um form
# one group), widened by 10 um, on the side of the macro that has them. The
# phasor RAM write data pins get none, because gap 0 is their routing
# channel, and unconnected pins need none.
# The read data pins get soft windows: rows under a soft blockage, which the
# global placer leaves empty and the repair's buffers may take. Without them
# the nearest rows lay up to 150 um along the gap from a read data pin, and
# each pin drove that wire: R33 signed off 31 of these pins over their
# 27.56 fF limit (up to 71 fF), and R34's ECO, with a buffer moved to each
# pin's nearest free site, still estimated 22 over it.
# Spans of pins (low high) merged into groups wherever the next pin starts
# less than 20 um after the group ends
proc pin_groups {spans} {
  set groups {}
  foreach span [lsort -real -index 0 $spans] {
    lassign $span low high
    if {[llength $groups] && $low - [lindex $groups end 1] < 20.0} {
      lset groups end 1 [expr {max($high, [lindex $groups end 1])}]
    } else {
      lappend groups [list $low $high]
    }
  }
  return $groups
}

set windows {}
set soft_windows {}
foreach name [array names macro] {
  set inst $macro($name)
  set box [$inst getBBox]
  foreach side {west east} {
    foreach kind {hard soft} {
      set spans {}
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        set pin_name [[$iterm getMTerm] getName]
        if {$kind eq "hard" && [regexp {^d(in|out)[01]\[} $pin_name]} continue
        if {$kind eq "soft" && ![regexp {^dout[01]\[} $pin_name]} continue
        set pin [$iterm getBBox]
        if {$side eq "west" && [$pin xMin] - [$box xMin] > [dbu 1.0]} continue
        if {$side eq "east" && [$box xMax] - [$pin xMax] > [dbu 1.0]} continue
        lappend spans [list [um [$pin yMin]] [um [$pin yMax]]]
      }
      foreach group [pin_groups $spans] {
        lassign $group low high
        set x [um [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]]
        if {$kind eq "hard"} {
          lappend windows [list $x [expr {$low - 10.0}] [expr {$high + 10.0}]]
        } else {
          lappend soft_windows [list $x [expr {$low - 10.0}] [expr {$high + 10.0}]]
        }
        puts [format "FLOORPLAN %s window %-13s %s side, y %.1f to %.1f" $kind $name $side [expr {$low - 10}] [expr {$high + 10}]]
      }
    }
  }
}

# GAP BLOCKAGES
# Each gap is blocked over the height that both neighbours share, except for
# the windows of the pins on either side. The outer gaps have one neighbour.
set columns [list \
  [list $macro(u_raw_ram) $macro(u_smooth_ram)] \
  [list $macro(u_line_a_b0) $macro(u_line_b_b0)] \
  [list $macro(u_line_a_b1) $macro(u_line_b_b1)] \
  [list $macro(u_line_a_b2) $macro(u_line_b_b2)]]

set blocked_um2 0.0
set blocked {}
foreach gap {0 1 2 3 4} {
  set west_column [expr {$gap > 0 ? [lindex $columns [expr {$gap - 1}]] : {}}]
  set east_column [expr {$gap < 4 ? [lindex $columns $gap] : {}}]
  foreach row {0 1} {
    set neighbours {}
    if {[llength $west_column]} { lappend neighbours [lindex $west_column $row] }
    if {[llength $east_column]} { lappend neighbours [lindex $east_column $row] }
    set x0 [expr {$gap > 0 ? [um [[[lindex $west_column $row] getBBox] xMax]] : $core_x0}]
    set x1 [expr {$gap < 4 ? [um [[[lindex $east_column $row] getBBox] xMin]] : $core_x1}]
    set y0 -1e9
    set y1 1e9
    foreach inst $neighbours {
      set y0 [expr {max($y0, [um [[$inst getBBox] yMin]])}]
      set y1 [expr {min($y1, [um [[$inst getBBox] yMax]])}]
    }
    set open {}
    foreach window [concat $windows $soft_windows] {
      lassign $window x low high
      if {abs($x - $x0) >= 0.01 && abs($x - $x1) >= 0.01} continue
      if {min($high, $y1) > max($low, $y0)} {
        lappend open [list [expr {max($low, $y0)}] [expr {min($high, $y1)}]]
      }
    }
    # the soft windows keep their rows under a soft blockage
    foreach window $soft_windows {
      lassign $window x low high
      if {abs($x - $x0) >= 0.01 && abs($x - $x1) >= 0.01} continue
      set low [expr {max($low, $y0)}]
      set high [expr {min($high, $y1)}]
      if {$high <= $low} continue
      set soft [odb::dbBlockage_create $block [dbu $x0] [dbu $low] [dbu $x1] [dbu $high]]
      $soft setSoft
    }
    set y $y0
    foreach span [concat [lsort -real -index 0 $open] [list [list $y1 $y1]]] {
      lassign $span low high
      if {$low - $y > 0.01} {
        odb::dbBlockage_create $block [dbu $x0] [dbu $y] [dbu $x1] [dbu $low]
        lappend blocked [list [dbu $x0] [dbu $y] [dbu $x1] [dbu $low]]
        set blocked_um2 [expr {$blocked_um2 + ($x1 - $x0) * ($low - $y)}]
      }
      set y [expr {max($y, $high)}]
    }
  }
}

# OUTER-EDGE PINS OF THE PHASOR RAMS
# Connected pins on the outer edge of a phasor RAM, grouped like the windows,
# each group widened by 10 um. The outer band opens only there.
proc outer_pin_spans {inst edge} {
  set box [$inst getBBox]
  set spans {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    if {$edge eq "north" && [$box yMax] - [$pin yMax] > [dbu 1.0]} continue
    if {$edge eq "south" && [$pin yMin] - [$box yMin] > [dbu 1.0]} continue
    lappend spans [list [um [$pin xMin]] [um [$pin xMax]]]
  }
  set groups [pin_groups $spans]
  # Rows this close to the core edge reach a met5 strap only through the met4
  # pair of a gap, so each span runs on to the nearer gap
  global gap_starts gap_ends
  set x0 [um [$box xMin]]
  set x1 [um [$box xMax]]
  set spans {}
  foreach group $groups {
    lassign $group low high
    if {$low - $x0 < $x1 - $high} {
      lappend spans [list [lindex $gap_starts 0] [expr {$high + 10.0}]]
    } else {
      lappend spans [list [expr {$low - 10.0}] [lindex $gap_ends 1]]
    }
  }
  return $spans
}

# NORTH BAND
# The north band is blocked except from the gap west of each line macro to
# the macro's east edge, where the inverters of its top-edge pins and slot A's
# write side go. Opened only to 10 um past those pins, it held about a
# quarter of its rows, and after the tree legalization pushed slot A's cells
# up to 460 um into the middle band (R20 first start). The rows past the
# phasor RAMs open only for their port 1 pins. An opening starts in the gap,
# because only the met4 pair there reaches a met5 strap from rows this close
# to the core edge.
set north_y0 [expr {$north_row_y + $line_height}]
set openings {}
foreach byte {0 1 2} {
  set inst $macro(u_line_a_b$byte)
  set box [$inst getBBox]
  set x0 1e12
  set x1 -1e12
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    if {[$box yMax] - [$pin yMax] > [dbu 1.0]} continue
    set x0 [expr {min($x0, [um [$pin xMin]])}]
    set x1 [expr {max($x1, [um [$pin xMax]])}]
  }
  if {$x1 > $x0} {
    set gap_start [lindex $gap_starts [expr {$byte + 1}]]
    set column_end [um [$box xMax]]
    lappend openings [list $gap_start $column_end]
    puts [format "FLOORPLAN window u_line_a_b%d  north side, x %.1f to %.1f" $byte $gap_start $column_end]
  }
}
foreach span [outer_pin_spans $macro(u_raw_ram) north] {
  lappend openings $span
  puts [format "FLOORPLAN window u_raw_ram    north side, x %.1f to %.1f" {*}$span]
}
set x $core_x0
foreach span [concat [lsort -real -index 0 $openings] [list [list $core_x1 $core_x1]]] {
  lassign $span low high
  if {$low - $x > 0.01} {
    odb::dbBlockage_create $block [dbu $x] [dbu $north_y0] [dbu $low] [dbu $core_y1]
    lappend blocked [list [dbu $x] [dbu $north_y0] [dbu $low] [dbu $core_y1]]
    set blocked_um2 [expr {$blocked_um2 + ($low - $x) * ($core_y1 - $north_y0)}]
  }
  set x [expr {max($x, $high)}]
}


# Slot A's top edge covers 1.16 um of its 6.9 um route cell, so that cell has
# no vertical capacity, and the cells of the north band's first row above the
# halo stand in it. Their nets overflowed there (runs R24 and R27, 42 after
# the tree in R27). The band therefore starts at that cell's upper boundary.
set slot_a_top [expr {$north_row_y + $line_height}]
set slot_a_cover [expr {fmod($slot_a_top + 6.9 * 1000, 6.9)}]
if {$slot_a_cover > 0.5} {
  set north_start [expr {$slot_a_top - $slot_a_cover + 6.9}]
  odb::dbBlockage_create $block [dbu $core_x0] [dbu $north_y0] [dbu $core_x1] [dbu $north_start]
  lappend blocked [list [dbu $core_x0] [dbu $north_y0] [dbu $core_x1] [dbu $north_start]]
  puts [format "FLOORPLAN north band starts at y %.2f um, above slot A's route cell" $north_start]
}
# PINS
# West and east edges run north to south in the order of the interface, the
# south edge west to east. Clock and reset lead each group.
proc bits {port width} {
  if {$width == 1} { return [list $port] }
  set names {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend names "$port\[$bit\]"
  }
  return $names
}

set west_pins [concat pix_clk pix_rst_n pix_in_valid pix_in_sof pix_in_sol [bits pix_in_data 24]]
set east_pins [concat pix_out_valid pix_out_sof pix_out_sol [bits pix_out_data 24]]
set south_pins [concat hclk hresetn hsel [bits haddr 12] [bits htrans 2] hwrite [bits hsize 3] hready \
  [bits hwdata 32] [bits hrdata 32] hreadyout hresp irq scan_en test_mode [bits scan_in 8] [bits scan_out 8]]

set all_pins [concat $west_pins $east_pins $south_pins]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $all_pins} {
    error "floorplan: port [$bterm getName] has no side"
  }
}

set middle_y [expr {($opening_low + $opening_high) / 2}]
set pitch 2.72
set y [expr {$middle_y + $pitch * ([llength $west_pins] - 1) / 2.0}]
foreach pin $west_pins {
  place_pin -pin_name $pin -layer met3 -location [list 0 $y] -pin_size {1.0 0.3} -force_to_die_boundary
  set y [expr {$y - $pitch}]
}
set middle_y [expr {$south_row_y + $line_height + $middle_height / 2}]
set y [expr {$middle_y + $pitch * ([llength $east_pins] - 1) / 2.0}]
foreach pin $east_pins {
  place_pin -pin_name $pin -layer met3 -location [list $die_width $y] -pin_size {1.0 0.3} -force_to_die_boundary
  set y [expr {$y - $pitch}]
}

# The AHB pins start at gap 1 and run east under the south band, because
# u_smooth_ram stands on the south core edge. They spread over the whole
# band, so that the AHB slave spreads too and its nets into the middle band
# use gaps 1 to 4. Packed at gap 1, they sent 199 nets through gaps 1 and 2
# (run R11).
set x [expr {[lindex $column_x 0] + $phasor_column_width + 2.0}]
set pitch [expr {0.46 * floor(($core_x1 - 20.0 - $x) / ([llength $south_pins] - 1) / 0.46)}]
set south_pitch $pitch
foreach pin $south_pins {
  place_pin -pin_name $pin -layer met2 -location [list $x 0] -pin_size {0.3 1.0} -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

# SOUTH BAND
# Blocked like the north band, except beside the connected pins on the bottom
# edge of each slot B macro and over the AHB, interrupt and scan pins. The
# pin opening grows east until the band's units and the slot B inverters fit
# at 65%, which keeps the AHB slave and the fabric halves of the crossings
# next to their pins.
set south_openings {}
set south_inverters 0
foreach byte {0 1 2} {
  set inst $macro(u_line_b_b$byte)
  set box [$inst getBBox]
  set x0 1e12
  set x1 -1e12
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    if {[$pin yMin] - [$box yMin] > [dbu 1.0]} continue
    set x0 [expr {min($x0, [um [$pin xMin]])}]
    set x1 [expr {max($x1, [um [$pin xMax]])}]
    if {[regexp {^(addr0|wmask0)\[} [[$iterm getMTerm] getName]]} { incr south_inverters }
  }
  if {$x1 > $x0} {
    lappend south_openings [list [lindex $gap_starts [expr {$byte + 1}]] [expr {$x1 + 10.0}]]
  }
}

foreach span [outer_pin_spans $macro(u_smooth_ram) south] {
  lappend south_openings $span
}

set driver_area [expr {7.36 * $row_height + 1.38 * $row_height}]
set south_need [expr {($south_area * $cell_area / $units_total + $south_inverters * $driver_area) / 0.65}]
set south_rows_height [expr {$south_height - $halo_y}]
set pins_x0 [expr {[lindex $column_x 0] + $phasor_column_width + 2.0 - 10.0}]
set pins_x1 [expr {$pins_x0 + 20.0 + $south_pitch * ([llength $south_pins] - 1)}]

proc merged {spans} {
  set result {}
  foreach span [lsort -real -index 0 $spans] {
    lassign $span low high
    if {[llength $result] && $low <= [lindex $result end 1]} {
      lset result end 1 [expr {max($high, [lindex $result end 1])}]
    } else {
      lappend result [list $low $high]
    }
  }
  return $result
}

while {1} {
  set spans [merged [concat $south_openings [list [list $pins_x0 $pins_x1]]]]
  set room 0.0
  foreach span $spans {
    set room [expr {$room + ([lindex $span 1] - [lindex $span 0]) * $south_rows_height}]
  }
  if {$room >= $south_need || $pins_x1 >= $core_x1} break
  set pins_x1 [expr {min($core_x1, $pins_x1 + $site_width)}]
}
foreach span $spans {
  puts [format "FLOORPLAN window south band, x %.1f to %.1f" {*}$span]
}
puts [format "FLOORPLAN south band opens %.0f um2 of rows for %.0f um2 at 65%% (%d slot B inverters)" \
  $room $south_need $south_inverters]

set x $core_x0
foreach span [concat $spans [list [list $core_x1 $core_x1]]] {
  lassign $span low high
  if {$low - $x > 0.01} {
    odb::dbBlockage_create $block [dbu $x] [dbu $core_y0] [dbu $low] [dbu $south_row_y]
    lappend blocked [list [dbu $x] [dbu $core_y0] [dbu $low] [dbu $south_row_y]]
    set blocked_um2 [expr {$blocked_um2 + ($low - $x) * ($south_row_y - $core_y0)}]
  }
  set x [expr {max($x, $high)}]
}

# The rows between the south band and the lifted u_smooth_ram stay closed
# but for the openings beside its pins
if {$smooth_lift > 0} {
  set x [lindex $column_x 0]
  set column_end [expr {$x + $phasor_column_width}]
  foreach span [concat $spans [list [list $column_end $column_end]]] {
    lassign $span low high
    set low [expr {min($low, $column_end)}]
    if {$low - $x > 0.01} {
      odb::dbBlockage_create $block [dbu $x] [dbu $south_row_y] [dbu $low] [dbu $smooth_y]
      lappend blocked [list [dbu $x] [dbu $south_row_y] [dbu $low] [dbu $smooth_y]]
      set blocked_um2 [expr {$blocked_um2 + ($low - $x) * $smooth_lift}]
    }
    set x [expr {max($x, $high)}]
  }
}

# ROWS UNDER THE GAP BLOCKAGES
# tapcell and the tap rule ignore placement blockages, so the rows under them
# are cut away as well. Only the windows keep rows, and their taps.
set site_dbu [dbu $site_width]
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans [list [list [$box xMin] [$box xMax]]]
  foreach area $blocked {
    lassign $area x0 y0 x1 y1
    if {$y0 >= [$box yMax] || $y1 <= [$box yMin]} continue
    set remaining {}
    foreach span $spans {
      lassign $span low high
      if {$x1 <= $low || $x0 >= $high} {
        lappend remaining $span
        continue
      }
      if {$x0 > $low} { lappend remaining [list $low [expr {$low + (($x0 - $low) / $site_dbu) * $site_dbu}]] }
      if {$x1 < $high} { lappend remaining [list [expr {$high - (($high - $x1) / $site_dbu) * $site_dbu}] $high] }
    }
    set spans $remaining
  }
  if {[llength $spans] == 1 && [lindex $spans 0] eq [list [$box xMin] [$box xMax]]} continue
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set index 0
  foreach span $spans {
    lassign $span low high
    set sites [expr {($high - $low) / $site_dbu}]
    if {$sites < 1} continue
    odb::dbRow_create $block ${name}_$index $site $low $y $orient HORIZONTAL $sites $site_dbu
    incr index
  }
}

# TAPS
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x $halo_x -halo_width_y $halo_y

# MACRO CHECKS
# Inside the core, on the site grid and the 5 nm grid, apart by the halo
set errors {}
set macro_names [lsort [array names macro]]
foreach name $macro_names {
  set box [$macro($name) getBBox]
  set x [um [$box xMin]]
  set y [um [$box yMin]]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend errors "$name lies outside the core"
  }
  # the phasor RAMs stand off the row grid, with their side pins on the met3
  # tracks (above)
  set on_rows [expr {abs(fmod($y - $core_y0 + 1e-6, $row_height)) <= 1e-3}]
  if {$name in {u_raw_ram u_smooth_ram}} {
    if {[side_pin_track_offset $macro($name)] != 0} {
      lappend errors "$name at $y has its side pins off the met3 tracks"
    }
    set on_rows 1
  }
  if {abs(fmod($x - $core_x0 + 1e-6, $site_width)) > 1e-3 || !$on_rows} {
    lappend errors "$name at $x $y is off the placement grid"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    lappend errors "$name is off the manufacturing grid"
  }
  foreach other $macro_names {
    if {$other <= $name} continue
    set second [$macro($other) getBBox]
    if {[$box xMin] < [$second xMax] + [dbu $halo_x] && [$second xMin] < [$box xMax] + [dbu $halo_x] &&
        [$box yMin] < [$second yMax] + [dbu $halo_y] && [$second yMin] < [$box yMax] + [dbu $halo_y]} {
      lappend errors "$name and $other overlap or touch within the halo"
    }
  }
}
if {[llength $errors]} {
  foreach line $errors { puts "FLOORPLAN ERROR $line" }
  error "floorplan: illegal macro placement"
}

# REPORT
set rows_area 0.0
puts [format "FLOORPLAN die %.2f x %.2f um (ratio %.4f), core %.2f x %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height]
puts [format "FLOORPLAN macros %.0f um2, synthesized cells %.0f um2, utilization outside macros %.1f%%" \
  $macro_area $cell_area [expr {100 * $cell_area / ($core_width * $core_height - $macro_area)}]]
puts [format "FLOORPLAN unit areas: north %.0f, middle %.0f, south %.0f um2 (line delay slot flops %d and %d of %d)" \
  $north_area $middle_area $south_area $slot_a_flops $slot_b_flops $line_flops]
puts [format "FLOORPLAN bands: north %.2f, middle %.2f, south %.2f um; rows at y %.2f and %.2f" \
  $north_height $middle_height $south_height $south_row_y $north_row_y]
puts [format "FLOORPLAN phasor column opening y %.2f to %.2f, %.2f um" $opening_low $opening_high [expr {$opening_high - $opening_low}]]
puts "FLOORPLAN gaps [join $gap_widths { }] um, [format %.0f $blocked_um2] um2 blocked"

# Free rows per band, outside the macros and their halos, against the unit
# areas scaled to the cell area of the netlist. Rows level with a macro row
# count as gaps.
set free [dict create north 0.0 middle 0.0 south 0.0 gaps 0.0]
set macro_boxes {}
foreach name $macro_names {
  set box [$macro($name) getBBox]
  lappend macro_boxes [list [expr {[um [$box xMin]] - $halo_x}] [expr {[um [$box yMin]] - $halo_y}] \
    [expr {[um [$box xMax]] + $halo_x}] [expr {[um [$box yMax]] + $halo_y}]]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [um [$box xMin]]
  set x1 [um [$box xMax]]
  set y0 [um [$box yMin]]
  set y1 [um [$box yMax]]
  set length [expr {$x1 - $x0}]
  foreach area $macro_boxes {
    lassign $area mx0 my0 mx1 my1
    if {$my0 >= $y1 - 1e-6 || $my1 <= $y0 + 1e-6} continue
    set length [expr {$length - max(0.0, min($x1, $mx1) - max($x0, $mx0))}]
  }
  if {$y0 < $south_row_y - 1e-6} {
    set band south
  } elseif {$y0 >= $north_row_y + $line_height - 1e-6} {
    set band north
  } elseif {$y0 >= $south_row_y + $line_height - 1e-6 && $y1 <= $north_row_y + 1e-6} {
    set band middle
  } else {
    set band gaps
  }
  dict set free $band [expr {[dict get $free $band] + $length * $row_height}]
}
set scale [expr {$cell_area / $units_total}]
foreach band {north middle south gaps} unit [list $north_area $middle_area $south_area 0.0] {
  set room [dict get $free $band]
  puts [format "FLOORPLAN band %-6s %8.0f um2 of free rows, %7.0f um2 of units scaled, %.1f%%" $band $room \
    [expr {$unit * $scale}] [expr {$room > 0 ? 100 * $unit * $scale / $room : 0}]]
}
foreach name $macro_names {
  set box [$macro($name) getBBox]
  puts [format "FLOORPLAN %-13s %-6s %s at %.2f %.2f" $name [$macro($name) getOrient] [[$macro($name) getMaster] getName] [um [$box xMin]] [um [$box yMin]]]
}

set bands [open $build/bands.tcl w]
puts $bands "set band_y {$core_y0 $south_row_y [expr {$south_row_y + $line_height}] $north_row_y [expr {$north_row_y + $line_height}] $core_y1}"
puts $bands "set column_x {$column_x}"
puts $bands "set column_extent {$column_widths}"
puts $bands "set gap_x {$gap_starts}"
puts $bands "set gap_width {$gap_widths}"
close $bands

write_db $build/floorplan.odb
