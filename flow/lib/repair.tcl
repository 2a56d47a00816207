# Timing repair in three passes: setup, then hold with an allowance on setup, then setup again.
# The hold repair backs a buffer out when it lowers the design's worst setup slack and that slack is below the setup
# margin. After the top's setup repair the worst setup path stood at +1 ps, on an SRAM's write data beside the
# ingress registers, so the allowance lets hold buffers stand elsewhere, and the last pass takes back what they cost.
proc repair_timing_split {allowance args} {
  repair_timing_helper -setup {*}$args
  log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin [expr {-$allowance}] {*}$args -verbose
  repair_timing_helper -setup {*}$args
}
