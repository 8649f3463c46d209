source flow/setup.tcl

read_verilog $build/synth.v
link_design $::env(TOP)
write_db $build/synth.odb
