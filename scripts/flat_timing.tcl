set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set session $mode.$corner
set development [expr {[info exists ::env(FLAT_DEVELOPMENT)] && $::env(FLAT_DEVELOPMENT) eq "1"}]
set clusters {u_cluster0 u_cluster1 u_cluster2 u_cluster3}
set problems {}
set lines {}
set row {}

proc problem {text} {
  lappend ::problems $text
  puts "flat_timing: $::session error: $text"
}

# Lines are kept by section, so the summary reads in its own order whatever order the searches ran in.
set section head
proc line {args} {
  set text [join $args]
  dict lappend ::lines $::section $text
  puts $text
}

proc ps {seconds} {
  if {$seconds eq "" || $seconds eq "INF"} { return "-" }
  format %.1f [expr {$seconds * 1e12}]
}

# Long names keep their first level and their tail.
proc short {name} {
  if {[string length $name] <= 56} { return $name }
  set head [lindex [split $name /] 0]
  if {[string length $head] > 16} { set head [string range $head 0 15] }
  return "$head/..[string range $name end-[expr {52 - [string length $head]}] end]"
}

proc owner {name} {
  foreach instance $::clusters {
    if {[string first "$instance/" $name] == 0} { return $instance }
  }
  return top
}

proc finish {} {
  set verdict [expr {[llength $::problems] ? "FAIL" : "PASS"}]
  set ::section tail
  foreach text $::problems { line "error: $text" }
  line "result $::session: $verdict"
  set file [open $::out/$::session.row w]
  puts $file [join [list $::mode $::corner {*}[lmap key {setup tns setup_count hold hold_count into_setup into_hold out_setup out_hold skew inside_hold max_slew max_slew_count max_capacitance max_capacitance_count} {
    expr {[dict exists $::row $key] ? [dict get $::row $key] : "-"}
  }] $verdict] \t]
  close $file
  set file [open $::out/$::session.txt w]
  foreach name {head whole classes electrical crossing inside arrival budgets tail} {
    if {[dict exists $::lines $name]} { puts $file [join [dict get $::lines $name] \n] }
  }
  close $file
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# A file that can't be read ends the session at once, because every later figure would rest on it.
proc need {path what} {
  if {$path eq "" || ![file readable $path]} {
    problem "$what is missing: $path"
    finish
  }
}

line "flat timing of dfa_engine, mode $mode, corner $corner"

# libraries
foreach lib $::env(FLAT_LIBS) {
  need $lib "Liberty file"
  read_liberty $lib
}

# netlists
need $::env(FLAT_CLUSTER_NETLIST) "cluster netlist"
need $::env(FLAT_TOP_NETLIST) "top netlist"
line "netlist dfa_cluster: $::env(FLAT_CLUSTER_NETLIST)"
line "netlist dfa_engine: $::env(FLAT_TOP_NETLIST)"
read_verilog $::env(FLAT_CLUSTER_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design dfa_engine

# Only well taps may stay without a timing model, because they have no signal pin.
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  if {[get_property $cell liberty_cell] ne ""} continue
  set reference [get_property $cell ref_name]
  if {[string match TAPCELL_* $reference]} continue
  lappend unlinked "[get_full_name $cell] ($reference)"
}
foreach instance $clusters {
  set cell [get_cells -quiet $instance]
  if {![llength $cell] || ![get_property $cell is_hierarchical]} { lappend unlinked "$instance (dfa_cluster)" }
}
if {[llength $unlinked]} {
  problem "[llength $unlinked] instances have no model, first [lindex $unlinked 0]"
}

# parasitics
foreach instance $clusters {
  set spef $::env(FLAT_CLUSTER_SPEF)
  if {[info exists ::env(FLAT_SPEF_$instance)]} { set spef $::env(FLAT_SPEF_$instance) }
  need $spef "parasitics of $instance"
  line "parasitics $instance: $spef"
  read_spef -path $instance $spef
}
set top_spef $::env(FLAT_TOP_SPEF)
set boundary_spef $::env(FLAT_BOUNDARY_SPEF)
if {[file readable $top_spef]} {
  need $boundary_spef "parasitics across the cluster pins"
  line "parasitics dfa_engine: $top_spef"
  line "parasitics across the cluster pins: $boundary_spef"
} elseif {$development} {
  line "parasitics dfa_engine: none, development run without the top's parasitics ($top_spef is missing)"
} else {
  need $top_spef "parasitics of dfa_engine"
}

# The timer keeps one network per flat net, and the later of the two levels' files replaces the other's half of every
# net that crosses a cluster pin. The joined networks are therefore read after the top's own.
proc read_top_parasitics {} {
  if {![file readable $::top_spef]} return
  read_spef $::top_spef
  read_spef $::boundary_spef
}
read_top_parasitics

# constraints
# The mode's SDC turns the clocks propagated once this is set, as it does after the flow's clock tree.
set ::clock_tree_built 1

# The top's port budgets count from the mean arrival at its own registers, as in its sign-off, where the clusters are
# macros. The clock drivers of the cluster pins are cut while the SDC is read, so the clusters' registers carry no
# arrival and stay out of that mean.
set cluster_clock_drivers {}
foreach instance $clusters {
  foreach clock_pin {clk ring_clk} {
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $instance/$clock_pin]]] {
      if {[get_property $pin direction] eq "output" && [owner [get_full_name $pin]] eq "top"} {
        lappend cluster_clock_drivers [get_cells -of_objects $pin]
      }
    }
  }
}
if {[llength $cluster_clock_drivers] != 2 * [llength $clusters]} {
  problem "found [llength $cluster_clock_drivers] clock drivers of the cluster pins, not [expr {2 * [llength $clusters]}]"
}
set_disable_timing $cluster_clock_drivers
foreach sdc $::env(FLAT_SDC) {
  need $sdc "constraints"
  line "constraints: $sdc"
  source $sdc
}
unset_disable_timing $cluster_clock_drivers
set_propagated_clock [all_clocks]
foreach clock [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $clock ,] name pin
  line "port budgets of the top count from $pin ($name)"
  if {[owner $pin] ne "top"} { problem "the reference of $name, $pin, is not a register of the top" }
}

# checks as the sign-off enables them
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The top's SDC derates only its own SRAMs. The clusters' SRAM views are typical only as well, so they get the same 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]

# set_load on the outputs is timed wrongly until the top's parasitics are read again
read_top_parasitics

# annotation
# Unloaded outputs (spare clock loads, SRAM read bits left open) carry no parasitics and are not counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {[regexp -all -line {^Found \d+ (partially )?unannotated drivers\.$} $report] != 2} {
  problem "report_parasitic_annotation was not understood"
}
set kind ""
set missing {}
set excused 0
foreach text [split $report \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $text -> partial]} {
    set kind [expr {$partial eq "" ? "whole" : "partial"}]
    continue
  }
  if {![regexp {^ (\S+)$} $text -> name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { set pin [get_ports -quiet $name] }
  if {[llength $pin] && [llength [sta::get_fanout -from $pin -pin_levels 1 -flat]] < 2} continue
  if {$development && ([owner $name] eq "top" || $kind eq "partial")} {
    incr excused
    continue
  }
  lappend missing "$name ($kind)"
}
line "loaded nets without parasitics: [llength $missing]"
if {$development} { line "unannotated nets of the top and at cluster pins excused in development: $excused" }
if {[llength $missing]} {
  problem "[llength $missing] loaded nets have no parasitics, first [lindex $missing 0]"
}

# slew and capacitance across the cluster pins
# Each level's sign-off checks its own side of a cluster pin: the top sees the pin through the cluster's view, which
# carries no transition or capacitance limit, and the cluster sees an ideal driver and a 4 fF load at its ports.
# Only the flat netlist sees a whole net that crosses a pin, so every limit is checked here, inside the clusters too.
set section electrical
foreach check {max_slew max_capacitance} {
  sta::redirect_string_begin
  report_check_types -$check -violators -digits 1
  set report [sta::redirect_string_end]
  set violations {}
  foreach text [split $report \n] {
    if {[regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \(VIOLATED\)$} $text -> pin limit value slack]} {
      lappend violations [list $slack $pin $limit $value]
    } elseif {[string match *VIOLATED* $text]} {
      problem "report_check_types -$check: a line was not understood: $text"
    }
  }
  set violations [lsort -real -index 0 $violations]
  set count [llength $violations]
  dict set row ${check}_count $count
  dict set row $check [expr {$count ? [lindex $violations 0 0] : "-"}]
  line [format "%-16s %6d pins over their limit" $check $count]
  if {$count} {
    # A net crosses a cluster pin when the top's side of it reaches a cluster's pin, or the cluster's side is a port.
    set crossing 0
    foreach item $violations {
      set pin [get_pins -quiet [lindex $item 1]]
      set net [get_nets -quiet -of_objects $pin]
      if {![llength $pin] || ![llength $net]} continue
      set instance [owner [get_full_name $pin]]
      if {$instance eq "top"} {
        foreach other [get_pins -quiet -of_objects $net] {
          if {[get_property [get_cells -of_objects $other] is_hierarchical]} { incr crossing; break }
        }
      } elseif {[llength [get_pins -quiet $instance/[string range [get_full_name $net] [string length $instance/] end]]]} {
        incr crossing
      }
    }
    line "  on nets that cross a cluster pin: $crossing"
    foreach item [lrange $violations 0 4] {
      lassign $item slack pin limit value
      line [format "  %-56s limit %7s value %7s slack %8s" [short $pin] $limit $value $slack]
    }
    problem "$check: $count pins over their limit, worst [lindex $violations 0 1] ([lindex $violations 0 3] against [lindex $violations 0 2])"
  }
}

# path lists
# A search frees the path ends of the one before, so each list is read before the next search.
proc worst {paths} {
  set found {}
  foreach path $paths { lappend found [list [sta::time_ui_sta [get_property $path slack]] $path] }
  lsort -real -index 0 $found
}

proc show {label ranked count} {
  set found {}
  foreach item [lrange $ranked 0 [expr {$count - 1}]] {
    lassign $item slack path
    lappend found [format "  %-6s %8s  %-56s -> %s" $label [ps $slack] \
      [short [get_full_name [get_property $path startpoint]]] [short [get_full_name [get_property $path endpoint]]]]
  }
  return $found
}

# port registers on both sides of every cluster pin
set crossings {}
set groups {}
foreach {clock inputs outputs} {
  clk {feed_valid feed_lane* feed_data* order_* rst_n} {feed_req_* report_*}
  ring_clk {ring_in_* ring_rst_n} {ring_out_*}
} {
  if {![llength [get_clocks -quiet $clock]]} continue
  foreach instance $clusters {
    set into_pins [get_pins [lmap port $inputs { string cat $instance/ $port }]]
    set out_pins [get_pins [lmap port $outputs { string cat $instance/ $port }]]
    set launch [sta::get_fanin -to $into_pins -startpoints_only -flat]
    set capture [sta::get_fanout -from $into_pins -endpoints_only -flat]
    set launch_out [sta::get_fanin -to $out_pins -startpoints_only -flat]
    set capture_out [sta::get_fanout -from $out_pins -endpoints_only -flat]
    dict lappend crossings "$clock into" [list $launch $capture]
    dict lappend crossings "$clock out of" [list $launch_out $capture_out]
    dict set groups $clock $instance [list [concat $capture $launch_out] [concat $launch $capture_out]]
  }
}

# paths across the cluster boundaries
# They run between the port registers found above, from the launching side's clock pins to the capturing side's data pins.
set section crossing
line "paths between top and cluster port registers"
line [format "  %-22s %10s %10s" "" "setup ps" "hold ps"]
dict for {label pairs} $crossings {
  set launch {}
  set capture {}
  foreach pair $pairs {
    lappend launch {*}[lindex $pair 0]
    lappend capture {*}[lindex $pair 1]
  }
  set launch [lsearch -all -inline -not -exact [lmap pin $launch { expr {[get_property $pin is_port] ? "" : $pin} }] ""]
  set capture [lsearch -all -inline -not -exact [lmap pin $capture { expr {[get_property $pin is_port] ? "" : $pin} }] ""]
  if {![llength $launch] || ![llength $capture]} continue
  set setup [worst [find_timing_paths -from $launch -to $capture -path_delay max -group_path_count 3 -endpoint_path_count 1]]
  set setup_lines [show setup $setup 3]
  set hold [worst [find_timing_paths -from $launch -to $capture -path_delay min -group_path_count 3 -endpoint_path_count 1]]
  set hold_lines [show hold $hold 3]
  set setup_worst [lindex $setup 0 0]
  set hold_worst [lindex $hold 0 0]
  line [format "  %-22s %10s %10s" $label [ps $setup_worst] [ps $hold_worst]]
  foreach text [concat $setup_lines $hold_lines] { line $text }
  if {$label in {"clk into" "clk out of"}} {
    set key [expr {$label eq "clk into" ? "into" : "out"}]
    dict set row ${key}_setup [ps $setup_worst]
    dict set row ${key}_hold [ps $hold_worst]
  }
}

# hold inside each cluster
set section inside
set reference "-"
if {[info exists ::env(FLAT_CLUSTER_HOLD_NS)] && $::env(FLAT_CLUSTER_HOLD_NS) ne ""} {
  set reference [format %.1f [expr {$::env(FLAT_CLUSTER_HOLD_NS) * 1000}]]
}
line "hold inside each cluster (its own sign-off: $reference ps)"
foreach instance $clusters {
  set cells [get_cells $instance/*]
  set paths [worst [find_timing_paths -from $cells -to $cells -path_delay min -group_path_count 1 -endpoint_path_count 1]]
  set slack [lindex $paths 0 0]
  line [format "  %-20s %8s ps" $instance [ps $slack]]
  if {$slack ne "" && (![dict exists $row inside_hold] || [ps $slack] < [dict get $row inside_hold])} { dict set row inside_hold [ps $slack] }
}

# whole design
set section whole
set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set setup_count [sta::endpoint_violation_count max]
set hold_count [sta::endpoint_violation_count min]
set row [dict merge $row [dict create setup [ps $setup_wns] tns [ps $setup_tns] setup_count $setup_count \
  hold [ps $hold_wns] hold_count $hold_count]]
line [format "%-24s %10s %10s %12s" "" "worst ps" "TNS ps" "violating"]
line [format "%-24s %10s %10s %12d" "setup" [ps $setup_wns] [ps $setup_tns] $setup_count]
line [format "%-24s %10s %10s %12d" "hold" [ps $hold_wns] "" $hold_count]
line "worst paths"
foreach text [show setup [worst [find_timing_paths -path_delay max -group_path_count 3 -endpoint_path_count 1]] 3] { line $text }
foreach text [show hold [worst [find_timing_paths -path_delay min -group_path_count 3 -endpoint_path_count 1]] 3] { line $text }
if {$setup_wns < 0} { problem "setup slack [ps $setup_wns] ps" }
if {$hold_wns < 0} { problem "hold slack [ps $hold_wns] ps" }

# worst path of each check
# Recovery and removal are searched at the asynchronous pins too, because a set_max_delay puts them in a clock's group.
set section classes
set classes {}
set async_pins [all_registers -async_pins]
set async_names {}
foreach pin $async_pins { dict set async_names [get_full_name $pin] 1 }
set searches {max {} min {}}
if {[llength $async_pins]} { lappend searches max [list -to $async_pins] min [list -to $async_pins] }
foreach {side scope} $searches {
  set count [expr {[llength $scope] ? 1 : 10}]
  foreach path [find_timing_paths -path_delay $side {*}$scope -group_path_count $count -endpoint_path_count 1] {
    set role [$path check_role]
    set endpoint [get_full_name [get_property $path endpoint]]
    if {[dict exists $async_names $endpoint]} {
      set class [expr {$side eq "max" ? "recovery" : "removal"}]
    } elseif {[string match *gat* $role]} {
      set class "gating [expr {$side eq "max" ? "setup" : "hold"}]"
    } else {
      set class [expr {$side eq "max" ? "setup" : "hold"}]
    }
    set slack [sta::time_ui_sta [get_property $path slack]]
    if {[dict exists $classes $class] && [lindex [dict get $classes $class] 0] <= $slack} continue
    dict set classes $class [list $slack [get_full_name [get_property $path startpoint]] $endpoint $role]
  }
}
line "worst path of each check"
set file [open $out/$session.classes w]
foreach class {setup hold recovery removal "gating setup" "gating hold"} {
  if {![dict exists $classes $class]} {
    if {$class in {setup hold}} { problem "no $class path was found" }
    line [format "  %-13s %8s  no path of this check is constrained" $class -]
    puts $file [join [list $mode $corner $class - - - -] \t]
    continue
  }
  lassign [dict get $classes $class] slack from to role
  line [format "  %-13s %8s  %s -> %s" $class [ps $slack] [short $from] [short $to]]
  puts $file [join [list $mode $corner $class [ps $slack] $from $to $role] \t]
  if {$class ni {setup hold} && $slack < 0} { problem "$class slack [ps $slack] ps" }
}
close $file

# clock arrival at the port registers
# Each cluster port is registered at its pin, so the first registers on either side of a pin are the port registers.
proc clock_pin {pin} {
  if {[get_property $pin is_register_clock]} { return $pin }
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other is_register_clock]} { return $other }
  }
  return ""
}

proc arrivals {pins clock} {
  set found {}
  foreach pin $pins {
    if {[get_property $pin is_port]} continue
    set clock_pin [clock_pin $pin]
    if {$clock_pin eq ""} continue
    set times [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise]
    if {![dict exists $times $clock]} continue
    dict set found [get_full_name $clock_pin] [lindex [dict values [dict get $times $clock]] 0]
  }
  return $found
}

proc spread {label times} {
  set values [dict values $times]
  if {![llength $values]} {
    line [format "  %-20s %6d" $label 0]
    return ""
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  line [format "  %-20s %6d %8s %8s %8s" $label [llength $values] [ps $mean] \
    [ps [tcl::mathfunc::min {*}$values]] [ps [tcl::mathfunc::max {*}$values]]]
  return $mean
}

set section arrival
line "clock arrival at port registers"
line [format "  %-20s %6s %8s %8s %8s" group count "mean ps" "min ps" "max ps"]
dict for {clock instances} $groups {
  set top {}
  set all {}
  set means {}
  dict for {instance sides} $instances {
    lassign $sides inside outside
    set cluster_times {}
    dict for {pin time} [arrivals $inside $clock] {
      if {[owner $pin] eq $instance} { dict set cluster_times $pin $time }
    }
    dict for {pin time} [arrivals $outside $clock] {
      if {[owner $pin] eq "top"} { dict set top $pin $time }
    }
    dict set means $instance [spread "$clock $instance" $cluster_times]
    set all [dict merge $all $cluster_times]
  }
  set top_mean [spread "$clock top" $top]
  set all [dict merge $all $top]
  spread "$clock all" $all
  foreach instance $clusters {
    set mean [dict get $means $instance]
    if {$mean ne "" && $top_mean ne ""} {
      if {$clock eq "clk"} {
        set skew [expr {abs($top_mean - $mean)}]
        if {![dict exists $row skew] || [ps $skew] > [dict get $row skew]} { dict set row skew [ps $skew] }
      }
      line [format "  skew %-15s %8s ps (top mean minus cluster mean)" $instance [ps [expr {$top_mean - $mean}]]]
    }
  }
}

# cluster budgets in each placed context
source [file join [file dirname [info script]] context_budgets.tcl]

finish
