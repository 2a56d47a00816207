source $::env(FLOW_LIB)/clock_sinks.tcl
source $::env(FLOW_LIB)/eco_repairs.tcl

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

# removal in scan shift
# Run 021c missed removal at the ring reset synchronizer by 60.1 ps at SS in scan shift (flow/lib/eco_repairs.tcl).
delay_reset_removal $::env(SHIFT_SDC) {rst_n ring_rst_n} 10 BUFx2_ASAP7_75t_R 8

# data slew on the extraction
# 320 ps is the cell library's max_transition, the limit that sign-off applies.
strengthen_slow_nets 320 0.9
