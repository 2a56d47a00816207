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

# The egress strip's registers are clocked from the register tree's root, at the mean arrival, since they are port
# registers (flow/lib/macro_clocks.tcl).
refeed_group_to_mean u_egress.* BUFx16f_ASAP7_75t_L 60

attach_sram_clocks clk
detailed_placement
estimate_parasitics -placement

# ring reset synchronizer
# In scan shift both resets reach the flops as plain inputs, and the first two stages of the ring_clk synchronizer
# missed removal by up to 55 ps at SS and 38 ps at FF in the sign-off run of runs/014: their clock arrives 47 ps after
# the ring registers' mean, which the port budget counts from. The flow's constraints, those of function mode, give
# the resets no hold relation, so the repair does not see this. Five buffers on the synchronizer's reset pins add
# about 115 ps at SS and 55 ps at FF; the reset's recovery budget in either mode is several nanoseconds.
set reset_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match u_ring_reset_sync.* [$inst getName]] && [$inst findITerm RESETN] ne "NULL"} {
    lappend reset_pins [$inst getName]/RESETN
  }
}
if {[llength $reset_pins] != 2} {
  utl::error FLW 53 "expected the ring reset synchronizer's two reset pins, found [llength $reset_pins]"
}
lassign [[[ord::get_db_block] findInst [lindex [split [lindex $reset_pins 0] /] 0]] getLocation] reset_x reset_y
for {set stage 0} {$stage < 5} {incr stage} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $reset_pins] \
    -location [list [micron $reset_x] [micron $reset_y]] \
    -buffer_name ring_reset_delay_$stage -net_name ring_reset_delay_$stage
}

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
