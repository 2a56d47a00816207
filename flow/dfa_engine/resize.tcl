# scan_en reaches every scan flop and clock gate at the top and the four clusters' scan_en pins, 3,757 pins in all.
# Port buffering and repair_design skip it under case analysis, so the case analysis is lifted for this stage alone
# and the port gets a buffer that repair_design can build on. The next stage reads the constraints afresh.
# Left unbuffered, the net spans the die, and detailed routing spent 50 minutes on one of its tiles.
unset_case_analysis [get_ports scan_en]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net scan_en -buffer_name scan_en_root -net_name scan_en_tree

# test_mode reaches the reset bypass muxes and the four clusters' test_mode pins, and was left unbuffered the same
# way: 0.80 ns of slew at SS in the sign-off run of the first routed top (runs/014).
unset_case_analysis [get_ports test_mode]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net test_mode -buffer_name test_mode_root -net_name test_mode_tree
