source $::env(FLOW_LIB)/eco_repairs.tcl

# removal in scan shift
# Run 021c missed removal at the ring reset synchronizer by 60.1 ps at SS in scan shift (flow/lib/eco_repairs.tcl).
delay_reset_removal $::env(SHIFT_SDC) {rst_n ring_rst_n} 10 BUFx2_ASAP7_75t_R 8

# data slew on the extraction
# 320 ps is the cell library's max_transition, the limit that sign-off applies.
strengthen_slow_nets 320 0.9

# the worst setup paths, called after the timing repair (flow/lib/eco.tcl)
# The margin is 40 ps, since the nets that the ECO adds have no parasitics until it has routed them: the first ECO
# with this step saw 3 endpoints under 10 ps and routed 12 under 0, down to -44.4 ps. On that result, 40 ps and the
# arrival registers' clock buffer (flow/dfa_engine/eco_edits.tcl) reached -0.1 ps in static timing.
proc eco_after_setup_repair {} {
  place_hold_buffers_by_loads $::placed 30
  strengthen_setup_paths 40 400
}
