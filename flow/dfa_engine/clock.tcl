source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/sram_clocks.tcl
source $::env(FLOW_LIB)/macro_clocks.tcl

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
estimate_parasitics -placement
shorten_register_trunk {^delaybuf_[0-9]+_clk$} [expr {$before - [mean_arrival $cluster_clock_pins]}]

attach_sram_clocks clk
detailed_placement
estimate_parasitics -placement

# port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)

# Every scan input is a hold endpoint, so the buffer allowance is raised above the tool's 20% of the cells.
# In this session, after the edits above, hold repair stopped at -58 ps with 282 misses left; the same repair on the
# written database, in a session of its own, reached -30 ps in two passes (runs/014). The repair at global route,
# which opens the database afresh, finishes it.
source $::env(FLOW_LIB)/repair.tcl
repair_timing_split $::env(HOLD_SETUP_ALLOWANCE) -max_buffer_percent 40
detailed_placement
check_placement -verbose

# tree and hold buffers join the supplies
global_connect
