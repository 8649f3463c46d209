set build $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(NUM_THREADS)

# ONE CORNER PER SESSION
# With both corners loaded, the fast view gets the slow clock-to-output and
# hides hold misses at the parent.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib

# The SRAMs come with a typical view only, which stands in at every corner.
# It is read from the kit, so that a build folder written by the ECO serves as
# well. The run-time copies differ only in the pin transition limit.
foreach view {sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${view}_TT_1p8V_25C.lib
}
read_db $build/final.odb
set design [[ord::get_db_block] getName]

# CONSTRAINTS WITHOUT DRIVING CELLS
# write_timing_model counts an input's driving cell into every arc, so the
# SDC's set_driving_cell is skipped for the views.
rename set_driving_cell set_driving_cell_in_sdc
proc set_driving_cell {args} {}
# The SDC is read on this corner's extracted parasitics, as sign-off reads
# it (flow/parasitics.tcl).
source flow/parasitics.tcl
set ::clock_tree_built 1
read_constraints_on_spef {
  foreach sdc $::env(VIEW_SDC) {
    source $sdc
  }
} [list "" $::env(VIEW_SPEF)]
rename set_driving_cell {}
rename set_driving_cell_in_sdc set_driving_cell
write_sdc $::env(VIEW_DIR)/${design}_$corner.sdc

# TIMING MODEL
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_DIR)/${design}_$corner.lib
puts "VIEWS $::env(VIEW_DIR)/${design}_$corner.lib written"
