# far clock sinks
# The routed tree of run 006 hangs g_lane[1].u_lane.step_valid_q on a leaf 78 um away in lane 0's gap, with
# 112 ps of clock slew at TT against 60 ps. Registers over 40 um from their leaf move to the nearest leaf of the
# register tree, and the router joins them there.
source $::env(FLOW_LIB)/clock_sinks.tcl
reattach_far_sinks clk 40
