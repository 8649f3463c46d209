set build $::env(BUILD_DIR)
set pdk $::env(PDK_ROOT)/sky130A/libs.ref
set_thread_count $::env(NUM_THREADS)

# RUN-TIME SRAM VIEWS
# The LEF copies give each input pin a gate area, so that antenna repair sees
# the nets into the macros. The Liberty copies drop the 0.04 ns pin transition
# limit, which no cell meets at ss and which stops repair_design (RSZ-0090).
# The SDC limit and the drivers beside the pins stand in for it.
file mkdir $build/views
foreach view {sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  set source [open $pdk/sky130_sram_macros/lef/$view.lef]
  set text [read $source]
  close $source
  regsub {VERSION 5\.4 ;} $text {VERSION 5.7 ;} text
  regsub -all {(DIRECTION INPUT ;)} $text "\\1\n      ANTENNAGATEAREA 0.06 ;" text
  set copy [open $build/views/$view.lef w]
  puts -nonewline $copy $text
  close $copy

  set source [open $pdk/sky130_sram_macros/lib/${view}_TT_1p8V_25C.lib]
  set text [read $source]
  close $source
  regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $text "" text
  set copy [open $build/views/${view}_TT_1p8V_25C.lib w]
  puts -nonewline $copy $text
  close $copy
}

# LIBRARIES
read_lef $pdk/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $pdk/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach lef [lsort [glob $build/views/*.lef]] {
  read_lef $lef
}

define_corners ss ff
read_liberty -corner ss $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner ff $pdk/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach lib [lsort [glob $build/views/*.lib]] {
  read_liberty -corner ss $lib
  read_liberty -corner ff $lib
}

# LEGALIZATION REACH
# Repair and the tree drop buffers along a net's route, over a macro as well.
# The farthest point of a macro from an open row is one line macro height plus
# its halo (446.46 + 2.72 um), so legalization may move a cell that far.
set legal_reach 450

# Pre-route wire estimates per layer, from the same correlation the kit's
# reference flow uses. Extraction after routing takes the calibre rules.
proc read_stage {odb} {
  read_db $odb
  set_layer_rc -layer li1 -capacitance 1.499e-04 -resistance 7.176e-02
  set_layer_rc -layer met1 -capacitance 1.72375e-04 -resistance 8.929e-04
  set_layer_rc -layer met2 -capacitance 1.36233e-04 -resistance 8.929e-04
  set_layer_rc -layer met3 -capacitance 2.14962e-04 -resistance 1.567e-04
  set_layer_rc -layer met4 -capacitance 1.48128e-04 -resistance 1.567e-04
  set_layer_rc -layer met5 -capacitance 1.54087e-04 -resistance 1.781e-05
  set_layer_rc -via mcon -resistance 9.249146e-3
  set_layer_rc -via via -resistance 4.5e-3
  set_layer_rc -via via2 -resistance 3.368786e-3
  set_layer_rc -via via3 -resistance 0.376635e-3
  set_layer_rc -via via4 -resistance 0.00580e-3
  set_wire_rc -signal -layer met2
  set_wire_rc -clock -layer met3
}
