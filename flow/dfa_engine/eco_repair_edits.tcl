source $::env(FLOW_LIB)/eco_repairs.tcl
source $::env(FLOW_LIB)/clock_sinks.tcl

# useful skew on the egress arrival registers
# Run 022's paths from the sequencer's result slots to the egress arrival registers missed setup by up to 44 ps at SS
# after its ECO: the strip's registers are fed at the register tree's mean, 105 ps before the sequencer's, while the
# paths out of the arrival registers kept 608 ps of setup (flow/lib/clock_sinks.tcl). One BUFx4 on their clock
# took the worst of them from -44.4 to -12.2 ps in static timing of that result, and hold into them at SS from 46.7 to 19.3
# ps; the hold repair that follows treats the fast corner. It adds cells, so it runs here and not ahead of the
# incremental global route, whose parasitics its new nets would lack (EST-0005). The first round alone makes it, as
# the round that runs the level's own edits.
if {[env_var_exists_and_non_empty ECO_EDITS_TCL]} {
  delay_register_clocks {u_egress.arrive_*} BUFx4_ASAP7_75t_L 1
}

# removal in scan shift
# Run 021c missed removal at the ring reset synchronizer by 60.1 ps at SS in scan shift (flow/lib/eco_repairs.tcl).
# Run 034 needed more than 8 buffers at FF, each about 10.6 ps, so up to 12 are allowed.
delay_reset_removal $::env(SHIFT_SDC) {rst_n ring_rst_n} 10 BUFx2_ASAP7_75t_R 12

# recovery against removal, in the fifth round (ECO_RESET_WINDOW, Makefile)
# Run 035's fourth round left recovery at SS at -19.0 ps behind the core reset's ten removal buffers, which the setup
# steps of rounds 2 to 4 had raised to BUFx16f, and removal at FF in scan shift at +62.8 ps (flow/lib/eco_repairs.tcl).
if {[info exists ::env(ECO_RESET_WINDOW)] && $::env(ECO_RESET_WINDOW) eq "1"} {
  trim_reset_removal $::env(SDC_FILE) $::env(SHIFT_SDC) {rst_n ring_rst_n} removal_delay_ 10
}

# input buffers at their pins, in the fifth round (ECO_INPUT_BUFFERS_AT_PINS, Makefile)
# Run 035's hand-off check read scan input setup 18.1 ps below the sign-off at SS behind the long wires from the scan
# ports of u_cluster3 to their input buffers (flow/lib/eco_repairs.tcl).
if {[info exists ::env(ECO_INPUT_BUFFERS_AT_PINS)] && $::env(ECO_INPUT_BUFFERS_AT_PINS) eq "1"} {
  place_input_buffers_at_pins 30
}

# data slew on the extraction
# 320 ps is the cell library's max_transition, the limit that sign-off applies.
# Later rounds raise a driver that is already the strong buffer once more, to BUFx16f, and move input buffers that
# stand far from their ports to them: the first round keeps to BUFx8, since with BUFx16f its detailed route did not
# converge (scripts/eco.mk), and the later rounds treat the few nets that it leaves.
if {[env_var_exists_and_non_empty ECO_EDITS_TCL]} {
  strengthen_slow_nets 320 0.9
} else {
  place_port_buffers 320 0.9 30
  # The third round first puts repeaters on the long nets among them (ECO_LONG_NET_REPEATERS, Makefile).
  set repeated {}
  if {[info exists ::env(ECO_LONG_NET_REPEATERS)] && $::env(ECO_LONG_NET_REPEATERS) eq "1"} {
    set repeated [repeat_long_nets 320 0.9 100]
  }
  # The fifth round puts repeaters on the nets into cluster pins whose slew is over the bound (ECO_CLUSTER_PIN_SLEW,
  # Makefile), in segments of at most 170 um.
  # The scan outputs, which each cluster drives from its chains' last flops, get a buffer beside the pin where their
  # wire is longer than 40 um: flat timing of run 024 read up to 437 ps at SS on the top's buffers behind them, on
  # wires of 48 to 114 um (scan_out[10] of u_cluster2 at 48 um), where the top's sign-off through the views read them
  # under the bound.
  if {[info exists ::env(ECO_CLUSTER_PIN_SLEW)] && $::env(ECO_CLUSTER_PIN_SLEW) eq "1"} {
    lappend repeated {*}[repeat_cluster_pin_nets 320 0.9 170]
    lappend repeated {*}[buffer_cluster_output_pins scan_out* 40 $repeated]
  }
  # The fifth round puts repeaters on the nets into cluster pins over the bound alone (ECO_CLUSTER_PIN_REPEATERS,
  # Makefile): run 035's sign-off read u_cluster2/scan_en at 327 ps at SS against the view's 288 ps, at the end of a
  # BUFx16f's wire of about 280 um.
  if {[info exists ::env(ECO_CLUSTER_PIN_REPEATERS)] && $::env(ECO_CLUSTER_PIN_REPEATERS) eq "1"} {
    lappend repeated {*}[repeat_cluster_pin_nets 320 0.9 170]
  }
  strengthen_slow_nets 320 0.9 BUFx16f $repeated
}

# margins for the clusters' views, in the fourth round (ECO_VIEW_MARGINS, Makefile)
# The clk scan ports have 400 ps of input delay and the clocks 8 ps of hold uncertainty (constraints/dfa_engine_func.sdc).
# The margins are the gaps that flat timing of run 023 read against its sign-off, 47 ps of setup on the scan inputs
# into the clusters (69 ps on scan_in[11] in the release run) and 6.8 ps of hold out of them, rounded up to 70 and 8 ps.
set ::view_margins [expr {[info exists ::env(ECO_VIEW_MARGINS)] && $::env(ECO_VIEW_MARGINS) eq "1"}]
if {$::view_margins} {
  set clk_scan_ports {}
  for {set chain 0} {$chain < 80} {incr chain} {
    if {$chain % 16 != 15} {
      lappend clk_scan_ports [get_ports "scan_in\[$chain\]"]
    }
  }
  add_view_margins $clk_scan_ports clk 400 70 8 8 30
}

# the worst setup paths, called after the timing repair (flow/lib/eco.tcl)
# The margin is 40 ps, since the nets that the ECO adds have no parasitics until it has routed them: the first ECO
# with this step saw 3 endpoints under 10 ps and routed 12 under 0, down to -44.4 ps. On that result, 40 ps and the
# arrival registers' clock buffer (above) reached -0.1 ps in static timing.
proc eco_after_setup_repair {} {
  place_hold_buffers_by_loads $::placed 30
  strengthen_setup_paths 40 400
  if {$::view_margins} {
    remove_view_margins
  }
}
