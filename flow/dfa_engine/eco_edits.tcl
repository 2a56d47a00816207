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
# A register is hung higher only within the routed tree's reach of 30 um from the buffer above its leaf (run 030).
hoist_late_port_registers $clk_ports 30 30

