set corner $::env(HANDOFF_CORNER)
set_thread_count $::env(NUM_THREADS)
read_db $::env(HANDOFF_SOURCE)/final.odb
set design [[ord::get_db_block] getName]

# EXTRACTION
# The same settings as finishing, which writes the slow and fast corners. The
# calibre rules carry no via resistance, so the kit's figures per cut are set.
set tech [ord::get_db_tech]
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [$tech findLayer $layer] setResistance $ohms
}
set rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef $::env(HANDOFF_OUT)/${design}_$corner.spef
puts "HANDOFF $::env(HANDOFF_OUT)/${design}_$corner.spef written"
