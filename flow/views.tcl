set build $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(NUM_THREADS)

# ONE CORNER PER SESSION
# With both corners loaded, the fast view gets the slow clock-to-output and
# hides hold misses at the parent.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib [lsort [glob $build/views/*.lib]] {
  read_liberty $lib
}
read_db $build/final.odb
set design [[ord::get_db_block] getName]

# CONSTRAINTS WITHOUT DRIVING CELLS
# write_timing_model counts an input's driving cell into every arc, so the
# SDC's set_driving_cell is skipped for the views.
rename set_driving_cell set_driving_cell_in_sdc
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source flow/flc_func.sdc
rename set_driving_cell {}
rename set_driving_cell_in_sdc set_driving_cell
write_sdc $build/${design}_$corner.sdc
read_spef $build/final_$corner.spef

# TIMING MODEL
write_timing_model -library_name ${design}_$corner -cell_name $design $build/${design}_$corner.lib
puts "VIEWS $build/${design}_$corner.lib written"
