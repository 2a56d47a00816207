# Cluster budgets in the four placed contexts, sourced by flat_timing.tcl at the end of its session.
#
# For every port of every cluster instance it gives the delay that the cluster's own constraints would have to state
# for that context, late and early, counted as those constraints count it: from the clock arrival at the instance's
# own registers. The cluster's constraints name a register near the mean arrival, and a budget with such a reference
# pin takes the pin's late arrival where the data is late (input maximum, output minimum) and its early arrival where
# the capture is early (output maximum, input minimum). Each figure here counts from the mean of the same side over
# the instance's registers.
#   input, late:   latest data arrival at the pin        - mean late clock arrival
#   input, early:  earliest data arrival at the pin      - mean early clock arrival
#   output, late:  period + mean early clock arrival - setup uncertainty - setup required time at the pin
#   output, early: mean late clock arrival + hold uncertainty - hold required time at the pin
# A late figure meets its budget when it is at most the budget's maximum, an early one when it is at least its minimum.
# Arrivals and required times are read at the leaf pins inside the instance on the port's net: the loads of an input,
# the driver of an output. The budgets and uncertainties are read from the cluster's constraints of the session's mode.
#
# Writes $out/$session.budgets: one line per instance and interface with the worst port of each side, and the lines
# for the ports that miss, tab separated.

set section budgets

# the cluster's constraints, run with the timing commands recorded instead of applied
proc cluster_constraints {sdc} {
  set reader [interp create]
  $reader eval {
    set ::records {}
    set ::uncertainty {setup 0 hold 0}
    set ::periods {}
    proc source {args} {}
    proc unknown {args} { return "" }
    proc get_ports {patterns} { return $patterns }
    proc all_inputs {args} { return {} }
    proc all_outputs {args} { return {} }
    proc get_clocks {names} { return $names }
    proc all_clocks {} { return {} }
    proc at_mean_arrival {clock} { return [list -clock $clock] }
    proc create_clock {args} {
      set name [lindex $args [expr {[lsearch $args -name] + 1}]]
      dict set ::periods $name [lindex $args [expr {[lsearch $args -period] + 1}]]
    }
    proc set_clock_uncertainty {args} {
      foreach side {setup hold} {
        if {"-$side" in $args} { dict set ::uncertainty $side [lindex $args [expr {[lsearch $args -$side] + 1}]] }
      }
    }
    proc delay {kind args} {
      set sides {}
      set clock ""
      set words {}
      for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        switch -exact -- $word {
          -max - -min { lappend sides [string range $word 1 end] }
          -clock - -reference_pin - -clock_fall { incr index; if {$word eq "-clock"} { set clock [lindex $args $index] } }
          -add_delay - -network_latency_included - -source_latency_included {}
          default { lappend words $word }
        }
      }
      if {[llength $words] != 2} { error "$kind delay not understood: $args" }
      lassign $words value targets
      if {![llength $sides]} { set sides {min max} }
      foreach item $targets {
        foreach pattern $item {
          foreach side $sides { lappend ::records [list $kind $side $pattern $clock $value] }
        }
      }
    }
    proc set_input_delay {args} { delay input {*}$args }
    proc set_output_delay {args} { delay output {*}$args }
  }
  set file [open $sdc]
  set text [read $file]
  close $file
  $reader eval [list set ::env(DFA_VIEW_WITHOUT_DRIVERS) 1]
  $reader eval $text
  set result [list [$reader eval {set ::records}] [$reader eval {set ::uncertainty}] [$reader eval {set ::periods}]]
  interp delete $reader
  return $result
}

# {clock min max} of one port and side: the last delay that names it wins, as in the timer
proc port_budget {records kind port} {
  set found {}
  foreach record $records {
    lassign $record record_kind side pattern clock value
    if {$record_kind ne $kind} continue
    if {![string match [string map {[ \\[ ] \\]} $pattern] $port]} continue
    dict set found $side [list $clock $value]
  }
  if {![dict exists $found max] || ![dict exists $found min]} { return {} }
  lassign [dict get $found max] clock max
  lassign [dict get $found min] min_clock min
  if {$clock ne $min_clock} { return {} }
  return [list $clock $min $max]
}

# mean early and late clock arrival at each instance's registers, in seconds: {instance {clock {early late}}}
# SRAMs and clock gates are no sinks of the tree and are left out, as in the cluster's own constraints.
proc register_means {} {
  set times {}
  foreach pin [sta::all_registers -clock_pins] {
    set instance [owner [get_full_name $pin]]
    if {$instance eq "top"} continue
    if {[string match {fake*} [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} continue
    foreach side {min max} {
      dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
        dict lappend times [list $instance [lindex $key 0] $side] $time
      }
    }
  }
  set means {}
  dict for {key values} $times {
    lassign $key instance clock side
    dict set means $instance $clock $side [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

# leaf pins inside the instance on a port's net: the loads of an input, the driver of an output
proc inside_pins {instance port direction} {
  set found {}
  set net [get_nets -quiet $instance/$port]
  if {![llength $net]} { return {} }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[string first "$instance/" [get_full_name $pin]] != 0} continue
    if {[get_property [get_cells -of_objects $pin] is_hierarchical]} continue
    set pin_direction [get_property $pin direction]
    if {$direction eq "input" && $pin_direction eq "input"} { lappend found $pin }
    if {$direction eq "output" && $pin_direction eq "output"} { lappend found $pin }
  }
  return $found
}

# worst transition at a pin, in seconds
proc pin_slew {pin} {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} { return "" }
  return [sta::time_ui_sta $slew]
}

# in seconds; an edge that no path reaches reads as infinite and is left out
proc pin_arrival {pin side} {
  set times {}
  foreach edge {rise fall} {
    set time [get_property $pin arrival_${side}_$edge]
    if {![string is double -strict $time]} continue
    set time [sta::time_ui_sta $time]
    if {abs($time) < 1e-6} { lappend times $time }
  }
  if {![llength $times]} { return "" }
  return [tcl::mathfunc::$side {*}$times]
}

# The required time at an output's driver inside the instance, on its paths to the top: the required time at each of
# the top's loads on the net, less the wire from the driver to that load, for each edge.
proc pin_required {pin instance side} {
  set worst ""
  foreach load [sta::get_fanout -from $pin -pin_levels 1 -flat] {
    if {[owner [get_full_name $load]] eq $instance} continue
    if {[get_property $load direction] ne "input"} continue
    foreach edge {rise fall} {
      set at_load [get_property $load arrival_${side}_$edge]
      set at_driver [get_property $pin arrival_${side}_$edge]
      set slack [get_property $load slack_${side}_$edge]
      if {![string is double -strict $at_load] || ![string is double -strict $at_driver] || ![string is double -strict $slack]} continue
      set at_load [sta::time_ui_sta $at_load]
      set at_driver [sta::time_ui_sta $at_driver]
      set slack [sta::time_ui_sta $slack]
      if {abs($at_load) > 1e-6 || abs($at_driver) > 1e-6 || abs($slack) > 1e-6} continue
      # slack is required minus arrival for setup and arrival minus required for hold
      set required [expr {($side eq "max" ? $at_load + $slack : $at_load - $slack) - ($at_load - $at_driver)}]
      # the tightest: the earliest required time for setup, the latest for hold
      if {$worst eq "" || ($side eq "max" ? $required < $worst : $required > $worst)} { set worst $required }
    }
  }
  return $worst
}

proc context_budgets {} {
  set sdc constraints/dfa_cluster_$::mode.sdc
  if {![file readable $sdc]} {
    problem "cluster constraints are missing: $sdc"
    return
  }
  lassign [cluster_constraints $sdc] records uncertainty periods
  set setup_margin [expr {[dict get $uncertainty setup] * 1e-12}]
  set hold_margin [expr {[dict get $uncertainty hold] * 1e-12}]
  line "cluster budgets in context, from $sdc (late and early figures in ps, counted as the cluster's budgets are)"

  set rows {}
  set misses {}
  set unread 0
  set unread_ports {}
  set all_means [register_means]
  set clock_lines {}
  foreach instance $::clusters {
    set means {}
    foreach clock {clk ring_clk} {
      if {![dict exists $all_means $instance $clock min] || ![dict exists $all_means $instance $clock max]} {
        problem "no register of $instance has an arrival of $clock"
        continue
      }
      set found [list [dict get $all_means $instance $clock min] [dict get $all_means $instance $clock max]]
      dict set means $clock $found
      line [format "  %-12s %-9s mean register arrival early %8s late %8s" $instance $clock [ps [lindex $found 0]] [ps [lindex $found 1]]]
      # the clock pin: slew and arrival at its first loads inside, and the insertion from there to the mean register
      set slew ""
      set arrival ""
      foreach inside [inside_pins $instance $clock input] {
        set value [pin_slew $inside]
        if {$value ne "" && ($slew eq "" || $value > $slew)} { set slew $value }
        # the rising edge, since a falling one is half a period later
        set value [get_property $inside arrival_max_rise]
        if {![string is double -strict $value]} continue
        set value [sta::time_ui_sta $value]
        if {$arrival eq "" || $value > $arrival} { set arrival $value }
      }
      if {$slew eq "" || $arrival eq ""} {
        problem "the clock pin $instance/$clock has no load with a slew and an arrival"
        continue
      }
      set insertion [expr {[lindex $found 1] - $arrival}]
      line [format "  %-12s %-9s clock pin slew %8s arrival %8s insertion to the mean register %8s" $instance $clock \
        [ps $slew] [ps $arrival] [ps $insertion]]
      lappend clock_lines [list clock $::mode $::corner $instance $clock [ps $slew] [ps $arrival] [ps $insertion] \
        [ps [lindex $found 0]] [ps [lindex $found 1]]]
    }
    foreach pin [get_pins $instance/*] {
      set port [string range [get_full_name $pin] [string length "$instance/"] end]
      set direction [get_property $pin direction]
      if {$direction ni {input output}} continue
      set kind $direction
      set budget [port_budget $records $kind $port]
      if {![llength $budget]} continue
      lassign $budget clock minimum maximum
      if {![dict exists $means $clock] || ![llength [get_clocks -quiet $clock]]} continue
      lassign [dict get $means $clock] early_clock late_clock
      set period [sta::time_ui_sta [get_property [get_clocks $clock] period]]
      set late ""
      set early ""
      set slew ""
      foreach inside [inside_pins $instance $port $direction] {
        if {$kind eq "input"} {
          set value [pin_slew $inside]
          if {$value ne "" && ($slew eq "" || $value > $slew)} { set slew $value }
          set arrival_late [pin_arrival $inside max]
          set arrival_early [pin_arrival $inside min]
          if {$arrival_late ne ""} {
            set figure [expr {$arrival_late - $late_clock}]
            if {$late eq "" || $figure > $late} { set late $figure }
          }
          if {$arrival_early ne ""} {
            set figure [expr {$arrival_early - $early_clock}]
            if {$early eq "" || $figure < $early} { set early $figure }
          }
        } else {
          set required_setup [pin_required $inside $instance max]
          set required_hold [pin_required $inside $instance min]
          if {$required_setup ne ""} {
            set figure [expr {$period + $early_clock - $setup_margin - $required_setup}]
            if {$late eq "" || $figure > $late} { set late $figure }
          }
          if {$required_hold ne ""} {
            set figure [expr {$late_clock + $hold_margin - $required_hold}]
            if {$early eq "" || $figure < $early} { set early $figure }
          }
        }
      }
      if {$late eq "" || $early eq ""} {
        # a port whose paths end outside every constrained check, such as a tie, has no figure
        incr unread
        lappend unread_ports $instance/$port
        continue
      }
      set slew_ps [expr {$slew eq "" ? "-" : [ps $slew]}]
      set late_ps [ps $late]
      set early_ps [ps $early]
      set late_meets [expr {$late_ps <= $maximum}]
      set early_meets [expr {$early_ps >= $minimum}]
      set group [interface $port $kind]
      set key [list $instance $group]
      if {![dict exists $rows $key]} {
        dict set rows $key [list $late_ps $port $early_ps $port $maximum $minimum 0 $slew_ps]
      }
      lassign [dict get $rows $key] worst_late late_port worst_early early_port row_max row_min row_misses row_slew
      if {$slew_ps ne "-" && ($row_slew eq "-" || $slew_ps > $row_slew)} { set row_slew $slew_ps }
      if {$late_ps > $worst_late} { set worst_late $late_ps; set late_port $port }
      if {$early_ps < $worst_early} { set worst_early $early_ps; set early_port $port }
      if {!$late_meets || !$early_meets} {
        incr row_misses
        lappend misses [list $instance $group $port $late_ps $maximum $early_ps $minimum]
      }
      dict set rows $key [list $worst_late $late_port $worst_early $early_port [expr {max($row_max, $maximum)}] \
        [expr {min($row_min, $minimum)}] $row_misses $row_slew]
    }
  }

  set file [open $::out/$::session.budgets w]
  line [format "  %-12s %-16s %8s %8s %8s %8s %8s %7s  %s" instance interface late max early min slew misses "worst ports"]
  dict for {key values} $rows {
    lassign $key instance group
    lassign $values late late_port early early_port maximum minimum count slew
    line [format "  %-12s %-16s %8s %8s %8s %8s %8s %7d  %s, %s" $instance $group $late $maximum $early $minimum $slew $count \
      $late_port $early_port]
    puts $file [join [list row $::mode $::corner $instance $group $late $maximum $early $minimum $count $late_port $early_port \
      $slew] \t]
  }
  foreach clock_line $clock_lines { puts $file [join $clock_line \t] }
  foreach miss $misses {
    puts $file [join [list miss $::mode $::corner {*}$miss] \t]
  }
  close $file
  line "  ports without a figure: $unread [lrange $unread_ports 0 5]"
  if {![dict size $rows]} { problem "no cluster port has a budget figure" }
}

# interface of a cluster port, as the integration notes group them
proc interface {port kind} {
  foreach {pattern name} {
    feed_req_* feed_req_* feed_* feed_* order_* order_* report_* report_* rst_n rst_n
    {scan_in\[15\]} scan_in[15] {scan_out\[15\]} scan_out[15] scan_in* scan_in[14:0] scan_out* scan_out[14:0]
    ring_in_* ring_in_* ring_rst_n ring_rst_n ring_out_* ring_out_*
  } {
    if {[string match $pattern $port]} { return $name }
  }
  return $port
}

set started [clock seconds]
context_budgets
line "  budgets took [expr {[clock seconds] - $started}] s"
