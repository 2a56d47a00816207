source $::env(FLOW_LIB)/scan.tcl

# ASAP7's scan_replace crashes, so the flops are swapped here and stitched after placement.
scan_swap_flops scan_en
