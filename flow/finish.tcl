source flow/setup.tcl
source flow/parasitics.tcl
# the last ECO pass: eco3 for rev A (flow/backend.mk), eco2 for rev B
set finish_from [expr {[info exists ::env(FINISH_FROM)] ? $::env(FINISH_FROM) : "eco2"}]
read_stage $build/$finish_from.odb
set block [ord::get_db_block]
set design [$block getName]

global_connect

# ROUTER CHECK
# The router's checker, run afresh on the database as the ECO stage left it,
# with its pin edge patches: the detailed route's own report predates them.
# The bare checker may also mark tile edges, which sign-off leaves out.
drt::check_drc -output_file $build/final_drc_unpatched.rpt
set handle [open $build/final_drc_unpatched.rpt]
set markers [llength [regexp -all -inline {violation type:} [read $handle]]]
close $handle
puts "FINISH $markers router markers on the ECO's database"

# Thin accesses that the checker finds afresh are patched here as well
source flow/pin_patch.tcl
lassign [patch_thin_pin_overlaps $block $build/final_drc_unpatched.rpt] patched unpatched
puts "FINISH $patched pin edge patches from the checker's report, $unpatched NS Metal markers on met4 left unpatched"

# PHASOR RAM RING STACKS
set macro_gds $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds
exec klayout -zz -rd gds_file=$macro_gds -rd cell=sky130_sram_1kbyte_1rw1r_32x256_8 \
  -rd out_file=$build/ring_keepout.txt -r [file dirname [info script]]/ring_keepout.py >@ stdout 2>@ stderr
source flow/ring_stacks.tcl
puts "FINISH [drop_ring_stacks $block $build/ring_keepout.txt] via boxes of the phasor RAMs' ring stacks removed over the RAMs' own met4"
foreach net {vccd1 vssd1} {
  check_power_grid -net $net
}

# DATABASE, DEF AND NETLIST
# extract_parasitics drops the router's patches, so all layout views are
# written before it.
write_db $build/final.odb
write_def $build/final.def

# The checker keeps the shapes it read first, so a second run in this session
# misses the patches (R30's database: 119 markers again here, 47 in a session
# of its own). It checks the written database in a session of its own.
file delete -force $build/final_drc.rpt
set check_script [open $build/final_check.tcl w]
puts $check_script "read_db $build/final.odb\ndrt::check_drc -output_file $build/final_drc.rpt"
close $check_script
exec openroad -no_init -exit -threads $::env(NUM_THREADS) $build/final_check.tcl > $build/final_check.log 2>@ stderr
set handle [open $build/final_drc.rpt]
set markers [llength [regexp -all -inline {violation type:} [read $handle]]]
close $handle
puts "FINISH $markers router markers on the final database"

set physical_only [list]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
    }
    if {$signal_pins == 0} { lappend physical_only [$master getName] }
  }
}
write_verilog -remove_cells $physical_only $build/final.v

write_abstract_lef -bloat_occupied_layers $build/$design.lef

# GDS
source flow/stream.tcl
stream_gds $build/final.def $build/final.gds

# PARASITICS
# The calibre rules carry no via resistance. Use the kit's figures per cut.
set tech [ord::get_db_tech]
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
foreach {scene corner rules} {ss ss_100C_1v60 max ff ff_n40C_1v95 min} {
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
  write_spef $build/final_$corner.spef
}
# CONSTRAINTS AS USED
# Read on the extracted parasitics, as sign-off reads them, so that the
# written SDC names the reference pins that sign-off takes
# (flow/parasitics.tcl)
set ::flow_scan_en_free 1
set ::clock_tree_built 1
read_constraints_on_spef {source flow/flc_func.sdc} \
  [list ss $build/final_ss_100C_1v60.spef ff $build/final_ff_n40C_1v95.spef]
write_sdc $build/final.sdc

# REPORTS
foreach corner {ss ff} {
  set scene [sta::find_scene $corner]
  puts "FINISH $corner: setup WNS [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]] ns, TNS [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]] ns, worst hold [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]] ns"
  report_clock_latency -scenes $corner -digits 3
  report_clock_skew -setup -scenes $corner -digits 3
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
