# flow/finish.tcl reads the database of rev A's last ECO pass, eco2.odb.
# Rev B's ECO is one pass and writes eco.odb, so a copy under that name is
# what finishing reads (R33's rev B stopped here with ORD-0007 without it).
file copy -force $::env(BUILD_DIR)/eco.odb $::env(BUILD_DIR)/eco2.odb
source flow/finish.tcl

# REV B CONSTRAINTS
# flow/finish.tcl wrote final.sdc with rev A's margins
source eco/flc_revb_func.sdc
write_sdc $build/final.sdc

foreach corner {ss ff} {
  set scene [sta::find_scene $corner]
  puts "REVB $corner: setup WNS [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]] ns, TNS [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]] ns, worst hold [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]] ns"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
