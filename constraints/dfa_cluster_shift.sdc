source /opt/signoff/sdc.tcl

# shift clocks
# The tester drives the same 100 MHz shift clock into both clock ports.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
# scan_en and test_mode are static pins that the tester holds high while it shifts.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the SRAM views are typical only, so their delays carry twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
set_load 4 [all_outputs]

# clk ports
set outside [at_mean_arrival clk]
set core_inputs [get_ports {rst_n feed_valid feed_lane[*] feed_data[*] order_*}]
set core_outputs [get_ports {feed_req_* report_*}]
set_input_delay {*}$outside -max 4000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 4000 $core_outputs
# The engine's sequencer and bank readers capture on its register tree in shift as in function, so the outputs hold
# past the mean arrival by the function mode's 25 ps for requests and 40 ps for reports.
set_output_delay {*}$outside -min -25 [get_ports feed_req_*]
set_output_delay {*}$outside -min -40 [get_ports report_*]

# clk scan ports
# chains 0 to 14 hold the clk flops and chain 15 the ring_clk flops
set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$outside -max 4000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 4000 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# ring_clk ports
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_rst_n ring_in_* scan_in[15]}]
set ring_outputs [get_ports {ring_out_* scan_out[15]}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[15]}]
# the ring's data and reset may arrive 40 ps before the mean arrival, as in function mode
set_input_delay {*}$ring_outside -min -40 [get_ports {ring_rst_n ring_in_*}]
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# crossings between clk and ring_clk
# Chains hold one clock each, so no shifted bit crosses. The functional crossings stay bounded by the shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks ring_clk] -to [get_clocks clk]
# the two clock trees are not balanced against each other and no chain crosses them, so there is no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
