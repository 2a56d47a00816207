# Setup and hold checks of a block's data inputs, measured by the timer, for its timing view (flow/lib/view_checks.py).
#
# OpenSTA's write_timing_model writes each check as one number, found at the transition that the session sets on the
# input, and leaves every derate out: a view of the cluster written with its 5% of on-chip variation and without
# gave the same file, while the timer read 21.6 ps less setup slack from scan_in[7] with them at SS. The design that
# instantiates the view derates the view's arcs as cells of its own, but not its checks, so the cluster's variation
# inside a check was lost, and so was the effect of a slow edge at the pin on the first cells inside: on the trial
# build of run 030b the engine's sign-off read setup from scan_in[71] into u_cluster3 51 ps better through the
# cluster views than flat timing did.
#
# This measures the checks as the model writer does, from the worst slack of the paths that start at each data input
# with no input delay against each clock, but with the constraints' derates in force, once for each transition in the
# list. The session reads the constraints without their port budgets (DFA_VIEW_CHECKS), so that no output delay
# counts and every input delay can be set here. A last pass without derates
# and at no transition gives the model writer's own figures back, so that the merge can prove that both count alike.
# Each line of the file: pass, clock, transition in ps, input, then the worst setup slack with a rising and a falling
# input and the worst hold slack with a rising and a falling input, in ps ("inf" where no path is timed), and the
# clock's period.
proc write_view_checks {path transitions} {
  set data_inputs [all_inputs -no_clocks]
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  set channel [open $path w]
  puts $channel "pass\tclock\ttransition\tinput\tsetup_rise\tsetup_fall\thold_rise\thold_fall\tperiod"
  foreach pass {derated calibration} {
    if {$pass eq "calibration"} {
      # the model writer's view: no derate, no transition
      set_timing_derate -early 1.0
      set_timing_derate -late 1.0
      foreach lib_cell [get_lib_cells -quiet {*/fakeram*}] {
        set_timing_derate -early -cell_delay 1.0 $lib_cell
        set_timing_derate -late -cell_delay 1.0 $lib_cell
      }
      set pass_transitions {0}
    } else {
      set pass_transitions $transitions
    }
    foreach transition $pass_transitions {
      set_input_transition $transition $data_inputs
      foreach clock $clocks {
        unset_input_delay $data_inputs
        set_input_delay 0 -clock $clock $data_inputs
        set period [get_property [get_clocks $clock] period]
        foreach port $data_inputs {
          set values {}
          foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            set value [get_property $port $property]
            lappend values [expr {[string is double -strict $value] && abs($value) < 1e20 ? $value : "inf"}]
          }
          puts $channel [join [list $pass $clock $transition [get_full_name $port] {*}$values $period] \t]
        }
      }
    }
  }
  close $channel
}
