source $::env(PLATFORM_DIR)/setRC.tcl

# clock wires are estimated on M5 in place of the platform's much more resistive average
set_wire_rc -clock -layer M5

# the platform leaves M8 and M9 without resistance, which stops the drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
