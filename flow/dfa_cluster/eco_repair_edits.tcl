source $::env(FLOW_LIB)/eco_repairs.tcl

# data slew on the extraction
# 320 ps is the cell library's max_transition, the limit that sign-off applies (flow/lib/eco_repairs.tcl).
split_slow_nets 320 0.8 16 BUFx4

# output buffers at the pins (CLUSTER_PORT_BUFFERS in the Makefile)
# They add cells, so they stand here, after the slew repair on global routes (flow/lib/eco.tcl).
# The chains are stitched by location and end where their last register stands, while the scan_out pins lie together
# on the north edge: in run 029's database twelve scan_out drivers stood 33 to 115 um from their pins. The drivers stay
# and drive the wire to a BUFx4 at each of those pins (flow/lib/port_buffers.tcl).
if {[info exists ::env(CLUSTER_PORT_BUFFERS)] && $::env(CLUSTER_PORT_BUFFERS) eq "1"} {
  source $::env(FLOW_LIB)/port_buffers.tcl
  buffer_far_outputs 30 BUFx4_ASAP7_75t_L
}

# scan input margin for the engine's wire, in the ECO's setup repair (flow/lib/eco.tcl), on trial
# (ECO_CLUSTER_SCAN_MARGIN, scripts/eco.mk; runs/028-cluster-view-limits-rebuild.rst)
# The clk scan inputs have 400 ps of input delay (constraints/dfa_cluster_func.sdc), as much as the engine's own scan
# ports, so the budget leaves nothing for the engine's wire from its port to this cluster's pin. Flat timing of run 024
# read those inputs' late arrivals at the cluster pins up to 589.6 ps (u_cluster0 scan_in[11], from the engine's
# scan_in[27]), and setup -27.2 ps at SS, where the cluster took 323 ps after its first buffer: a BUFx2 drives 20.6 fF
# to the chain's first register at 185 ps. The cluster's own timing drives the pin from a BUFx2 beside it, and its
# first hold buffer took 78.4 ps behind the engine's 100 um wire against 25 ps for the next. The ECO's setup repair
# sees 650 ps of input delay there, the engine's 400 ps and 250 ps for its wire and the slower edge at the pin, and the
# margin is taken back before the database and its constraints are written.
if {![info exists ::env(ECO_CLUSTER_SCAN_MARGIN)] || $::env(ECO_CLUSTER_SCAN_MARGIN) ne "1"} {
  return
}
set ::scan_margin_inputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend ::scan_margin_inputs [get_ports "scan_in\[$chain\]"]
}
set ::scan_margin_reference ""
foreach key [array names ::clock_arrival::chosen clk,*] {
  set ::scan_margin_reference $::clock_arrival::chosen($key)
}
if {$::scan_margin_reference eq ""} {
  utl::error FLW 121 "the constraints name no reference register for clk"
}
set_input_delay -clock clk -reference_pin $::scan_margin_reference -max 650 $::scan_margin_inputs
utl::info FLW 122 "[llength $::scan_margin_inputs] clk scan inputs, input delay 650 ps for the setup repair"

# The faster cells that the repair gives these paths shorten them at FF too, so hold is repaired once more with the
# ECO's own margin.
proc eco_after_setup_repair {} {
  set_input_delay -clock clk -reference_pin $::scan_margin_reference -max 400 $::scan_margin_inputs
  utl::info FLW 123 "[llength $::scan_margin_inputs] clk scan inputs back at 400 ps"
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}
