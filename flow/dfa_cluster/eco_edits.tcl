# far clock sinks
# The routed tree of run 006 hangs g_lane[1].u_lane.step_valid_q on a leaf 78 um away in lane 0's gap, with
# 112 ps of clock slew at TT against 60 ps. Registers far from their leaf move to the nearest leaf of the register
# tree, and the router joins them there. Run 021d's tree left g_lane[2].u_lane.segment_end_q 32 um from its leaf on a
# net of 18 registers, at 163.8 ps at TT, so the distance is 30 um.
source $::env(FLOW_LIB)/clock_sinks.tcl
reattach_far_sinks clk 30

# late port registers
# Run 021d's tree clocked three port registers, among them the end of scan chain 13 in lane 2's log entry 50, 58.7 ps
# after the port registers' mean at SS, against 50 ps of port skew. This session's own extraction reads the mean some 12 ps later than sign-off does, so the
# margin is 30 ps.
hoist_late_port_registers {feed_* order_* report_* scan_in* scan_out*} 30

