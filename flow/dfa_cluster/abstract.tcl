source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb

# The views leave the drivers off every input, because the timing model would count them into every arc.
set ::env(DFA_VIEW_WITHOUT_DRIVERS) 1
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
source $::env(LAYER_PARASITICS_FILE)
set spef $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# one corner a session, so that no view takes another corner's delays
set corner [lindex $::env(CORNERS) 0]
write_timing_model -scene $corner -library_name dfa_cluster_$corner $::env(RESULTS_DIR)/dfa_cluster_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/dfa_cluster.lef
