# Transition at the SRAM address and mask pins on the final database at ss,
# for DR-03. A report, not a check: it stops with an error when no such pin
# is timed.
#
#   SLEW_DB=build/flc/final.odb SLEW_SPEF_SS=build/flc/final_ss_100C_1v60.spef \
#     openroad -exit -no_init scripts/sram_pin_slew.tcl
source flow/setup.tcl
read_stage $::env(SLEW_DB)
set ::flow_scan_en_free 1
set ::clock_tree_built 1
source flow/flc_func.sdc
read_spef -corner ss $::env(SLEW_SPEF_SS)

set block [ord::get_db_block]
set rows [list]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![regexp {^(addr|wmask)\d} $name] || [$iterm getNet] eq "NULL"} continue
    set slew [get_property [get_pins [$inst getName]/$name] slew_max]
    if {![string is double -strict $slew]} { error "sram_pin_slew: no transition at [$inst getName]/$name" }
    lappend rows [list $slew [$inst getName]/$name]
  }
}
if {![llength $rows]} { error "sram_pin_slew: no SRAM address or mask pin found" }
set rows [lsort -real -decreasing -index 0 $rows]
set over [llength [lmap row $rows { expr {[lindex $row 0] > 0.1 ? 1 : [continue]} }]]
puts [format "SRAM_SLEW %d address and mask pins, %d over 0.1 ns, median %.3f ns" \
  [llength $rows] $over [lindex $rows [expr {[llength $rows] / 2}] 0]]
foreach row [lrange $rows 0 9] {
  puts [format "SRAM_SLEW %.3f ns %s" {*}$row]
}
