source $::env(FLOW_LIB)/clock_sinks.tcl

# far clock sinks
# The tree step moves registers over 40 um from their leaf; the routed tree is held to 30 um, as in the cluster.
reattach_far_sinks clk 30

# late port registers
# In run 021c five port registers of clk, ends of the top's scan chains among the sequencer's registers, were clocked
# up to 144.7 ps after the port registers' mean at SS, against 50 ps. The port registers of clk are those of ingress,
# egress and the top's own scan chains; every 16th chain, from chain 15 on, holds ring_clk flops and is left out.
set clk_ports {in_* out_*}
for {set chain 0} {$chain < 80} {incr chain} {
  if {$chain % 16 != 15} {
    lappend clk_ports "scan_in\\\[$chain\\\]" "scan_out\\\[$chain\\\]"
  }
}
hoist_late_port_registers $clk_ports 30

# useful skew on the egress arrival registers
# Run 022's paths from the sequencer's result slots to the egress arrival registers missed setup by up to 44 ps at SS
# after its ECO: the strip's registers are fed at the register tree's mean, 105 ps before the sequencer's, while the
# paths out of the arrival registers kept 608 ps of setup (flow/lib/clock_sinks.tcl). One BUFx4 on their clock took
# the worst of them from -44.4 to -12.2 ps in static timing of that result, and hold into them at SS from 46.7 to 19.3
# ps; the hold repair that follows treats the fast corner.
delay_register_clocks {u_egress.arrive_*} BUFx4_ASAP7_75t_L 1
