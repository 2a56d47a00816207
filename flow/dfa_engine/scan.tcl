source $::env(FLOW_LIB)/floorplan.tcl
source $::env(FLOW_LIB)/scan.tcl

# The top's own chains are 0 to 15 of scan_in and scan_out. Chains 0 to 14 take the clk flops and chain 15 the ring_clk flops, as the constraints expect.
scan_stitch {{clk 0 15} {ring_clk 15 1}} 500 5.0
