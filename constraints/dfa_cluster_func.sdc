source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
# scan_en and test_mode are static pins that the tester holds low in function mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the SRAM views are typical only, so their delays carry twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]

# drivers and loads
# Views are written without drivers, because the timing model would count a driver's delay into every arc, and the
# instance that uses the view adds its own.
if {![info exists ::env(DFA_VIEW_WITHOUT_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
}
set_load 4 [all_outputs]

# port budgets
# The checks of the cluster's timing views are measured with no input delay against each clock in turn
# (flow/lib/view_checks.tcl), and an input delay with a reference pin can't be replaced or unset, so that session
# reads these constraints without the port budgets.
if {![info exists ::env(DFA_VIEW_CHECKS)]} {
  # clk ports
  set outside [at_mean_arrival clk]
  set core_inputs [get_ports {rst_n feed_valid feed_lane[*] feed_data[*] order_*}]
  set core_outputs [get_ports {feed_req_* report_*}]
  set_input_delay {*}$outside -max 600 $core_inputs
  set_input_delay {*}$outside -min 0 $core_inputs
  set_output_delay {*}$outside -max 600 $core_outputs
  # The sequencer and bank readers capture on the top's register tree, later than this cluster's registers, so the
  # outputs must hold past the mean arrival: 25 ps for requests and 40 ps for reports.
  # The layout's stages up to routing may be built against the late side alone (DFA_LATE_BUDGETS_ONLY), and the ECO
  # stage, which reads these constraints without it, then repairs the early side on the routed database.
  set early_side [expr {[info exists ::env(DFA_LATE_BUDGETS_ONLY)] ? 0 : 1}]
  set_output_delay {*}$outside -min [expr {-25 * $early_side}] [get_ports feed_req_*]
  set_output_delay {*}$outside -min [expr {-40 * $early_side}] [get_ports report_*]

  # clk scan ports
  # chains 0 to 14 hold the clk flops and chain 15 the ring_clk flops
  set scan_inputs {}
  set scan_outputs {}
  for {set chain 0} {$chain < 15} {incr chain} {
    lappend scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend scan_outputs [get_ports "scan_out\[$chain\]"]
  }
  set_input_delay {*}$outside -max 400 $scan_inputs
  set_input_delay {*}$outside -min 0 $scan_inputs
  set_output_delay {*}$outside -max 400 $scan_outputs
  set_output_delay {*}$outside -min 0 $scan_outputs

  # ring_clk ports
  set ring_outside [at_mean_arrival ring_clk]
  set ring_inputs [get_ports {ring_rst_n ring_in_*}]
  set ring_outputs [get_ports ring_out_*]
  set_input_delay {*}$ring_outside -max 3000 $ring_inputs
  # The ring clock reaches the first cluster later than the top's ring register, so ring inputs can arrive before the
  # mean arrival.
  set_input_delay {*}$ring_outside -min [expr {-40 * $early_side}] $ring_inputs
  set_output_delay {*}$ring_outside -max 3000 $ring_outputs
  set_output_delay {*}$ring_outside -min 0 $ring_outputs

  # ring_clk scan ports
  set_input_delay {*}$ring_outside -max 2000 [get_ports {scan_in[15]}]
  set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[15]}]
  set_output_delay {*}$ring_outside -max 2000 [get_ports {scan_out[15]}]
  set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[15]}]
}

# crossings between clk and ring_clk
# Every crossing ends in a two-flop synchronizer or on a row register that the handshake holds still, so it is bounded by the faster period and has no hold relation.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to [get_clocks clk]
# the two clocks are asynchronous, so a hold check between them has no meaning
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
