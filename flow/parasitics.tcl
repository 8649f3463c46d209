# CONSTRAINTS ON EXTRACTED PARASITICS
# The SDC takes its port budgets from the clock arrival at the register
# nearest the mean (at_mean_arrival in the sign-off's sdc.tcl), measured when
# the SDC is read. Sign-off extracts first and reads the SDC on those
# parasitics. Read ahead of them, the arrival is measured with pin loads
# alone: on R35's routed database the ECO took cfg_regs[11]_reg, whose hclk
# leaf stands at the south edge 3.17 ns late at ss on the SPEF, and read
# -1.042 ns at ss on hresetn into u_hrst_pix where the route stage, which had
# read the SDC on placement estimates, read +0.003 ns on the same SPEF.
#
# So the SPEF is read first, then the constraints, then the SPEF again,
# because a port load set after read_spef is timed wrongly until the SPEF is
# read again. constraints is a script run at global level; spef_files pairs
# a corner with its SPEF (an empty corner where the session has one).
proc read_constraints_on_spef {constraints spef_files} {
  if {![llength $spef_files]} { error "read_constraints_on_spef: no SPEF named" }
  foreach {corner file} $spef_files {
    if {![file exists $file]} { error "read_constraints_on_spef: $file does not exist" }
    read_spef_at $corner $file
  }
  uplevel #0 $constraints
  foreach {corner file} $spef_files {
    read_spef_at $corner $file
  }
  foreach name [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $name ,] clock pin
    puts "Constraints: port budgets of $clock from the arrival at $pin"
  }
}

proc read_spef_at {corner file} {
  if {$corner eq ""} {
    read_spef $file
  } else {
    read_spef -corner $corner $file
  }
}
