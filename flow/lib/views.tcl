set design $::env(VIEW_DESIGN)
set kind $::env(VIEW_KIND)
set output $::env(VIEW_OUTPUT)

proc need {path what} {
  if {$path eq "" || ![file readable $path]} {
    puts "views: $what is missing: $path"
    exit 1
  }
}

proc read_layout {} {
  need $::env(VIEW_ODB) "database"
  read_db $::env(VIEW_ODB)
  if {[[ord::get_db_block] getName] ne $::design} {
    puts "views: $::env(VIEW_ODB) holds no $::design"
    exit 1
  }
}

file mkdir [file dirname $output]

# abstract
if {$kind eq "lef"} {
  read_layout
  write_abstract_lef -bloat_occupied_layers $output
  exit 0
}

# one corner a session, so that no view takes another corner's delays
set corner $::env(VIEW_CORNER)
define_corners $corner
foreach lib $::env(VIEW_LIBS) {
  need $lib "Liberty file"
  read_liberty -corner $corner $lib
}
read_layout

set ::clock_tree_built 1
need $::env(VIEW_SPEF) "parasitics"
need $::env(VIEW_SDC) "constraints"

# constraints of one mode, with every reference pin resolved at this corner
# The extraction is read first, so that the port budgets count from the routed tree.
if {$kind eq "sdc"} {
  read_spef $::env(VIEW_SPEF)
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -digits 4 $output

  # slews that the drivers of these constraints give at the input ports, for the timing models
  if {[info exists ::env(VIEW_SLEWS)]} {
    set channel [open $::env(VIEW_SLEWS) w]
    foreach port [all_inputs] {
      set pin [sta::get_port_pin $port]
      foreach side {max min} {
        foreach edge {rise fall} {
          set slew [get_property $pin slew_${side}_$edge]
          puts $channel "set_input_transition -$edge -$side $slew \[get_ports {[get_full_name $port]}\]"
        }
      }
    }
    close $channel
  }
  exit 0
}

# timing models
# The clock and data inputs are left without drivers, because the model would count a driver's delay into every arc.
# The slews that those drivers give are set in their place, so that the first stages keep their delays.
set ::env(DFA_VIEW_WITHOUT_DRIVERS) 1
read_sdc $::env(VIEW_SDC)
need $::env(VIEW_SLEWS) "input slews"
source $::env(VIEW_SLEWS)

# The outputs drive only their own nets, because the model adds the load of the instance to the delays written below.
# The extraction is read after the loads are set, since a load set later is timed wrongly.
set_load 0 [all_outputs]
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# The model is written without derates, so the derates of the constraints are put into the delays themselves. The late
# view then holds the setup and hold checks and the late clock-to-output arcs, and the early view its early arcs.
set work [file join $::env(VIEW_WORK) [file rootname [file tail $output]]]
file mkdir $::env(VIEW_WORK)
write_sdf -digits 6 $work.sdf
write_sdc -digits 4 $work.derates.sdc
set tools [file dirname [info script]]
foreach side {late early} {
  if {[catch {exec python3 $tools/derate_sdf.py $work.sdf $work.derates.sdc $work.$side.sdf $side} message]} {
    puts "views: $message"
    exit 1
  }
}

read_sdf $work.late.sdf
write_timing_model -scene $corner -library_name ${design}_${corner}_late $output
read_sdf $work.early.sdf
write_timing_model -scene $corner -library_name ${design}_${corner}_early $work.early.lib
if {[catch {exec python3 $tools/early_view.py $output $work.early.lib $::env(VIEW_OUTPUT_EARLY)} message]} {
  puts "views: $message"
  exit 1
}
# Outputs that several registers launch: the model writer takes each output's clock-to-output arc along its latest
# path, also from the early delays, so run 035's early views read in_ready, the ingress ready register ANDed with the
# core reset synchronizer's output, 204 ps (SS) later than the sign-off's hold path from the ready register. The early
# arcs of such outputs are moved down by the gap between the latest and the earliest arrival at the port on the early
# delays, read without the constraints' derates, which those delays already hold (flow/lib/early_arcs.py).
unset_timing_derate
set channel [open $work.gaps w]
foreach port [all_outputs] {
  set pin [sta::get_port_pin $port]
  set gaps {}
  foreach edge {rise fall} {
    set late [get_property $pin arrival_max_$edge]
    set early [get_property $pin arrival_min_$edge]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
      set gaps {}
      break
    }
    lappend gaps [expr {$late - $early}]
  }
  if {[llength $gaps] == 2 && max([lindex $gaps 0], [lindex $gaps 1]) > 0.05} {
    puts $channel [format "%s %.5f %.5f" [get_full_name $port] {*}$gaps]
  }
}
close $channel
if {[catch {exec python3 $tools/early_arcs.py $::env(VIEW_OUTPUT_EARLY) $work.gaps} message]} {
  puts "views: $message"
  exit 1
}
puts $message
# pin limits, which the timing model leaves out: 320 ps is the cell library's max_transition, and 10% of it is left for
# the wire from an input pin to the first cell inside (flow/lib/view_limits.py)
foreach view [list $output $::env(VIEW_OUTPUT_EARLY)] {
  if {[catch {exec python3 $tools/view_limits.py $view 320 0.9} message]} {
    puts "views: $message"
    exit 1
  }
  puts $message
}
file delete $work.sdf $work.late.sdf $work.early.sdf $work.early.lib $work.derates.sdc $work.gaps
