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
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
set_load 4 [all_outputs]

# scan chains
# every 16th chain, from chain 15 on, holds ring_clk flops and the others clk flops
set scan_inputs {}
set scan_outputs {}
set ring_scan_inputs {}
set ring_scan_outputs {}
for {set chain 0} {$chain < 80} {incr chain} {
  if {$chain % 16 == 15} {
    lappend ring_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend ring_scan_outputs [get_ports "scan_out\[$chain\]"]
  } else {
    lappend scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend scan_outputs [get_ports "scan_out\[$chain\]"]
  }
}

# clk ports
# With test_mode set, rst_n reaches the flops through the synchronizer bypass as a plain clk input.
set outside [at_mean_arrival clk]
set core_inputs [concat [get_ports {rst_n in_valid in_first in_data[*] out_ready}] $scan_inputs]
set core_outputs [concat [get_ports {in_ready out_valid out_data[*]}] $scan_outputs]
set_input_delay {*}$outside -max 4000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 4000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs

# ring_clk ports
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [concat [get_ports {ring_rst_n ring_in_*}] $ring_scan_inputs]
set ring_outputs [concat [get_ports ring_out_*] $ring_scan_outputs]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# crossings between clk and ring_clk
# Chains hold one clock each, so no shifted bit crosses. The functional crossings stay bounded by the shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks ring_clk] -to [get_clocks clk]
# the two clock trees are not balanced against each other and no chain crosses them, so there is no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
