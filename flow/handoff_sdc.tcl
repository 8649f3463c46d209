set mode $::env(HANDOFF_MODE)
set_thread_count $::env(NUM_THREADS)

# SETUP CORNER
# The port budgets are referred to a register near the mean clock arrival,
# which is picked at the corner where setup is judged
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach view {sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${view}_TT_1p8V_25C.lib
}
read_db $::env(HANDOFF_SOURCE)/final.odb
set design [[ord::get_db_block] getName]

# CONSTRAINTS AS SIGNED OFF
# The mode's SDC files with the tree built, written out with every reference
# resolved, so that they read without the sign-off tool's sdc.tcl
# on the extracted parasitics at this corner, as sign-off reads them
# (flow/parasitics.tcl)
source flow/parasitics.tcl
set ::clock_tree_built 1
read_constraints_on_spef {
  foreach sdc $::env(HANDOFF_SDC) {
    source $sdc
  }
} [list "" $::env(HANDOFF_SOURCE)/final_ss_100C_1v60.spef]
write_sdc $::env(HANDOFF_OUT)/${design}_$mode.sdc
puts "HANDOFF $::env(HANDOFF_OUT)/${design}_$mode.sdc written"
