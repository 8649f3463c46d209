# flow/finish.tcl reads the stage that FINISH_FROM names (antenna, eco/revb.mk)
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
