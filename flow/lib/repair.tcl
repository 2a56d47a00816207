# Timing repair in three passes: setup, then hold with an allowance on setup, then setup again.
# The hold repair backs a buffer out when it lowers the design's worst setup slack and that slack is below the setup
# margin. After the top's setup repair the worst setup path stood at +1 ps, on an SRAM's write data beside the
# ingress registers, so the allowance lets hold buffers stand elsewhere, and the last pass takes back what they cost.
proc repair_timing_split {allowance args} {
  repair_timing_helper -setup {*}$args
  log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin [expr {-$allowance}] {*}$args -verbose
  repair_shift_hold $allowance {*}$args
  repair_timing_helper -setup {*}$args
}

# hold in scan shift
# The flow times function mode only. In scan shift both resets reach the flops as plain inputs and the shift paths
# run from the scan ports, so shift-mode hold and removal misses first showed at sign-off (runs/014, runs/015). A
# hold pass under the shift constraints repairs them, and the function constraints are read again after it.
proc repair_shift_hold {allowance args} {
  if {![info exists ::env(SHIFT_SDC)]} {
    return
  }
  set ::clock_tree_built 1
  read_sdc $::env(SHIFT_SDC)
  log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin [expr {-$allowance}] {*}$args -verbose
  report_worst_slack -min
  read_sdc $::env(DESIGN_SDC)
}
