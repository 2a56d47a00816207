source $::env(FLOW_LIB)/scan.tcl

# ASAP7's scan_replace crashes, so the flops are swapped here and stitched after placement.
# The reset synchronizers map to flops with an asynchronous reset, which have no scan twin and stay out.
scan_swap_flops scan_en
