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
set view $::env(RESULTS_DIR)/dfa_cluster_$corner.lib
# On trial (VIEW_SLEW_TABLES, Makefile): the setup and hold checks of the data inputs as tables over the data pin's
# transition, from one copy of the view for each transition (flow/lib/view_slews.py). Without them every check is
# written at a transition of 0, and the engine's sign-off read scan input setup 20.4 ps better through these views than
# through the cluster's netlist at SS (run 030b).
if {[info exists ::env(VIEW_SLEW_TABLES)] && $::env(VIEW_SLEW_TABLES) eq "1"} {
  set transitions {0 40 80 160 320}
  set data_inputs [all_inputs -no_clocks]
  set copies {}
  foreach transition $transitions {
    set_input_transition $transition $data_inputs
    write_timing_model -scene $corner -library_name dfa_cluster_$corner $view.$transition
    lappend copies $view.$transition
  }
  set_input_transition 0 $data_inputs
  if {[catch {exec python3 $::env(FLOW_LIB)/view_slews.py $view $transitions {*}$copies} message]} {
    file delete $view
    utl::error FLW 133 "view slews: $message"
  }
  puts $message
  file delete {*}$copies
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
