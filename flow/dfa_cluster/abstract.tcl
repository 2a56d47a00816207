source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb

# The views leave the drivers off every input, because the timing model would count them into every arc.
set ::env(DFA_VIEW_WITHOUT_DRIVERS) 1
# The checks of the data inputs are measured without the port budgets (flow/lib/view_checks.tcl).
if {[info exists ::env(VIEW_CHECK_TABLES)] && $::env(VIEW_CHECK_TABLES) eq "1"} {
  set ::env(DFA_VIEW_CHECKS) 1
}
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
set view $::env(RESULTS_DIR)/dfa_cluster_$corner.lib
# On trial (VIEW_CHECK_TABLES, Makefile): the setup and hold checks of the data inputs with the cluster's derates, as
# tables over the data pin's transition (flow/lib/view_checks.tcl, flow/lib/view_checks.py). The model writer leaves
# every derate out and writes each check at a transition of 0, and the engine's sign-off read setup from scan_in[71]
# into u_cluster3 51 ps better through these views than flat timing did (run 030b).
if {[info exists ::env(VIEW_CHECK_TABLES)] && $::env(VIEW_CHECK_TABLES) eq "1"} {
  set transitions {0 40 80 160 320}
  write_timing_model -scene $corner -library_name dfa_cluster_$corner $view.base
  source $::env(FLOW_LIB)/view_checks.tcl
  write_view_checks $view.checks $transitions
  if {[catch {exec python3 $::env(FLOW_LIB)/view_checks.py $view $view.base $view.checks $transitions} message]} {
    file delete $view
    utl::error FLW 133 "view checks: $message"
  }
  puts $message
  file delete $view.base
} else {
  write_timing_model -scene $corner -library_name dfa_cluster_$corner $view
}
# Pin limits, which the timing model leaves out, as in the hand-off views (flow/lib/views.tcl), on trial
# (VIEW_PIN_LIMITS, Makefile): the top's repair then buffers the nets into the cluster's inputs and out of its outputs.
# Without them, flat timing of run 024 read 211 pins over the cell library's 320 ps at SS, all on nets across the
# cluster pins, worst 1112.1 ps on feed_data[25].
if {[info exists ::env(VIEW_PIN_LIMITS)] && $::env(VIEW_PIN_LIMITS) eq "1"} {
  if {[catch {exec python3 $::env(FLOW_LIB)/view_limits.py $view 320 0.9} message]} {
    file delete $view
    utl::error FLW 120 "view limits: $message"
  }
  puts $message
}
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/dfa_cluster.lef
