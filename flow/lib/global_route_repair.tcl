# The flow's own repair at global route stopped on one or two gcells one track over (GRT-0232), which detailed
# routing clears. The repair runs here instead, with incremental routes that accept them.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
# Buffers on long wires over a hardened block are placed on it, and the nearest free row can be 80 um away.
detailed_placement -max_displacement {3000 400}
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
if {[info exists ::env(HOLD_SETUP_ALLOWANCE)]} {
  source $::env(FLOW_LIB)/repair.tcl
  repair_timing_split $::env(HOLD_SETUP_ALLOWANCE)
} else {
  repair_timing_helper
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
