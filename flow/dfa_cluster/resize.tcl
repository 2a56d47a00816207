# scan_en reaches every scan flop and clock gate. Port buffering and repair_design skip it under case analysis,
# so the case analysis is lifted for this stage alone and the port gets a buffer that repair_design can build on.
# The next stage reads the constraints afresh.
unset_case_analysis [get_ports scan_en]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net scan_en -buffer_name scan_en_root -net_name scan_en_tree
