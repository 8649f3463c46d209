# GDS
# KLayout finds the LEFs named in the .lyt relative to the DEF, and a DEF
# read without the right technology LEF loses its vias with a warning only.
# The LEFs are written from this database beside the DEF for that reason, and
# the DEF must lie in the build folder.
proc stream_gds {def_file gds_file} {
  global build
  set block [ord::get_db_block]
  set stream_dir $build/stream
  file mkdir $stream_dir
  odb::write_tech_lef [ord::get_db_tech] $stream_dir/tech.lef
  set lef_files [list stream/tech.lef]
  foreach lib [[ord::get_db] getLibs] {
    odb::write_lef $lib $stream_dir/[$lib getName].lef
    lappend lef_files stream/[$lib getName].lef
  }

  set platform $::env(FLOW_HOME)/platforms/sky130hd
  file copy -force $platform/sky130hd.lyp $build/sky130hd.lyp
  set source [open $platform/sky130hd.lyt]
  set tech [read $source]
  close $source
  regsub {<base-path>[^<]*</base-path>} $tech "<base-path>[file normalize $build]</base-path>" tech
  regsub {<read-lef-with-def>[^<]*</read-lef-with-def>} $tech {<read-lef-with-def>false</read-lef-with-def>} tech
  regsub {<lef-files>[^<]*</lef-files>} $tech "<lef-files>[join $lef_files {</lef-files><lef-files>}]</lef-files>" tech
  set target [open $build/sky130hd.lyt w]
  puts -nonewline $target $tech
  close $target

  set gds_files [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds]
  set macros [list]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [[$inst getMaster] getName] }
  }
  foreach name [lsort -unique $macros] {
    lappend gds_files $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$name.gds
  }
  exec klayout -zz \
    -rd tech_file=$build/sky130hd.lyt \
    -rd def_file=$def_file \
    -rd gds_files=[join $gds_files " "] \
    -rd out_file=$gds_file \
    -rd design=[$block getName] \
    -r flow/def2gds.py >@ stdout 2>@ stderr
}
