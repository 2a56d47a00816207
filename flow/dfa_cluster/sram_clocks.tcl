source $::env(FLOW_LIB)/floorplan.tcl

# The tree builder puts macros and clock gates on a tree of their own, which clocked the SRAMs about 260 ps after
# the flops. Their clock pins are taken off here and joined to the register tree once it is built.
foreach sram [macro_instances fakeram* {}] {
  [$sram findITerm clk] disconnect
}
