source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/sram_clocks.tcl
source $::env(FLOW_LIB)/macro_clocks.tcl
source $::env(FLOW_LIB)/clock_sinks.tcl

# Each cluster clock pin gets its own buffers, every 60 um along the channels, the last beside the pin. On the placed
# clock tree of runs/013 this took the clusters' clock pins from 237 to 446 ps of slew at SS to 11 to 34 ps.
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
set cluster_clock_pins {}
foreach cluster [macro_instances dfa_cluster {u_cluster[0-3]}] {
  lappend cluster_clock_pins [$cluster getName]/clk
}
estimate_parasitics -placement
set before [mean_arrival $cluster_clock_pins]
chain_macro_clock_pins dfa_cluster {clk ring_clk} BUFx16f_ASAP7_75t_L 60
set cluster_ring_pins {}
foreach cluster [macro_instances dfa_cluster {u_cluster[0-3]}] {
  lappend cluster_ring_pins [$cluster getName]/ring_clk
}
level_macro_clock_pins $cluster_clock_pins BUFx16f_ASAP7_75t_L
level_macro_clock_pins $cluster_ring_pins BUFx16f_ASAP7_75t_L
estimate_parasitics -placement
# Leaves of the register tree at the end of a long branch are fed again from its root (flow/lib/macro_clocks.tcl).
refeed_late_leaves clk 40 60 BUFx16f_ASAP7_75t_L 60
estimate_parasitics -placement
shorten_register_trunk {^delaybuf_[0-9]+_clk$} [expr {$before - [mean_arrival $cluster_clock_pins]}]
# The registers then stand level with the deepest flops of the clusters, not with their port registers: the trunk
# is shortened until hold into and out of the clusters is even (flow/lib/macro_clocks.tcl), keeping 50 ps of setup
# on the paths out of the clusters.
balance_trunk_on_cluster_ports {^delaybuf_[0-9]+_clk$} 50

# The egress strip's registers are clocked from the register tree's root, at the mean arrival, since they are port
# registers (flow/lib/macro_clocks.tcl).
refeed_group_to_mean u_egress.* BUFx16f_ASAP7_75t_L 60

# In run 015 one leaf reached u_sequencer.start_state[1][40], with 84.3 ps of clock slew at TT against 60 ps.
reattach_far_sinks clk 40

attach_sram_clocks clk
detailed_placement
estimate_parasitics -placement

# port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)

# Every scan input is a hold endpoint, so the buffer allowance is raised above the tool's 20% of the cells.
# In run 014, with the egress registers clocked late, hold repair here stopped at -58 ps with 282 misses left, while
# the same repair on the written database, in a session of its own, reached -30 ps in two passes; with the egress
# registers at the mean arrival (run 015) it met hold here, +8.0 ps with 3,391 buffers. The repair at global route
# opens the database afresh in any case.
source $::env(FLOW_LIB)/repair.tcl
repair_timing_split $::env(HOLD_SETUP_ALLOWANCE) -max_buffer_percent 40
detailed_placement
check_placement -verbose

# tree and hold buffers join the supplies
global_connect
