set level $::env(CLOCKS_LEVEL)
set corner $::env(CLOCKS_CORNER)
set output $::env(CLOCKS_OUTPUT)

proc fail {text} {
  puts "port_clocks: $::level $::corner: $text"
  exit 1
}

proc need {path what} {
  if {$path eq "" || ![file readable $path]} { fail "$what is missing: $path" }
}

# interfaces by port name
set interfaces [dict get {
  dfa_engine {
    ingress {in_*}
    egress {out_*}
    ring {ring_in_* ring_out_*}
    scan {scan_in* scan_out*}
  }
  dfa_cluster {
    feed {feed_*}
    order {order_*}
    report {report_*}
    ring {ring_in_* ring_out_*}
    scan {scan_in* scan_out*}
    reset {rst_n ring_rst_n}
  }
} $level]

# design at one corner
define_corners $corner
foreach lib $::env(CLOCKS_LIBS) {
  need $lib "Liberty file"
  read_liberty -corner $corner $lib
}
need $::env(CLOCKS_ODB) "database"
read_db $::env(CLOCKS_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $level} { fail "$::env(CLOCKS_ODB) holds no $level" }
need $::env(CLOCKS_SPEF) "parasitics"
read_spef $::env(CLOCKS_SPEF)
set ::clock_tree_built 1
need $::env(CLOCKS_SDC) "constraints"
read_sdc $::env(CLOCKS_SDC)
set_propagated_clock [all_clocks]

# register clock pins of each clock
# Macros (SRAMs, clusters) are left out, because their own clock pins are no registers of this level.
proc is_macro {instance} {
  set db [$::block findInst [get_full_name $instance]]
  expr {$db ne "NULL" && [[$db getMaster] isBlock]}
}

set registers {}
set unclocked {}
foreach clock [all_clocks] {
  set name [get_property $clock name]
  foreach edge {rise fall} {
    set edge_time [$clock time $edge]
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      set instance [get_cells -of_objects $pin]
      if {[is_macro $instance]} continue
      set early [get_property $pin arrival_min_$edge]
      set late [get_property $pin arrival_max_$edge]
      if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        lappend unclocked [get_full_name $pin]
        continue
      }
      set early [expr {$early - $edge_time}]
      set late [expr {$late - $edge_time}]
      dict set registers [get_full_name $instance] [list $name $early $late [expr {($early + $late) / 2}]]
    }
  }
}
if {[llength $unclocked]} { fail "[llength $unclocked] register clock pins have no clock arrival, first [lindex $unclocked 0]" }
if {![dict size $registers]} { fail "no register clock pins found" }

proc summary {entries mean} {
  set times [lmap entry $entries { lindex $entry 3 }]
  set count [llength $times]
  set own [expr {[tcl::mathop::+ {*}$times] / $count}]
  if {$mean eq ""} { set mean $own }
  set offset [tcl::mathfunc::max {*}[lmap time $times { expr {abs($time - $mean)} }]]
  set early [expr {[tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 1 }]] / $count}]
  set late [expr {[tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 2 }]] / $count}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  lmap value [list $low $own $high [expr {$high - $low}] $offset $early $late] { format %.1f $value }
}

# every register of each clock
set rows {}
set means {}
# The register nearest the mean is the one that the port budgets of the constraints count from.
set notes {}
dict for {instance entry} $registers {
  dict lappend by_clock [lindex $entry 0] $entry
  dict lappend names [lindex $entry 0] $instance
}
dict for {clock entries} $by_clock {
  set values [summary $entries ""]
  set mean [lindex $values 1]
  dict set means $clock $mean
  lappend rows [list all $clock [llength $entries] {*}$values]
  set ranked [lsort -real -index 0 [lsort -index 1 [lmap entry $entries name [dict get $names $clock] {
    list [expr {abs([lindex $entry 3] - $mean)}] $name $entry
  }]]]
  lassign [lindex $ranked 0] offset name entry
  lappend rows [list reference $clock 1 {*}[summary [list $entry] $mean]]
  lappend notes "reference $clock: $name"
}

# port registers of each interface, found from the ports' fan-out and fan-in
# Offsets count from the mean of all registers of the clock, as the port budgets do.
dict for {interface patterns} $interfaces {
  set ports [get_ports -quiet $patterns]
  if {![llength $ports]} { fail "no port matches $interface ($patterns)" }
  set inputs [lmap port $ports { if {[get_property $port direction] ne "input"} continue; set port }]
  set outputs [lmap port $ports { if {[get_property $port direction] ne "output"} continue; set port }]
  set pins {}
  if {[llength $inputs]} { lappend pins {*}[sta::get_fanout -from $inputs -endpoints_only -flat] }
  if {[llength $outputs]} { lappend pins {*}[sta::get_fanin -to $outputs -startpoints_only -flat] }
  set found {}
  set macro_pins 0
  foreach pin $pins {
    if {[get_property $pin is_port]} continue
    set instance [get_cells -of_objects $pin]
    set name [get_full_name $instance]
    if {[dict exists $registers $name]} {
      dict set found $name [dict get $registers $name]
    } elseif {[is_macro $instance]} {
      incr macro_pins
    }
  }
  if {$macro_pins} { lappend notes "$interface: $macro_pins port paths end on macro pins and are left to that macro's own table" }
  if {![dict size $found]} {
    lappend notes "$interface: no port register"
    continue
  }
  set per_clock {}
  dict for {name entry} $found { dict lappend per_clock [lindex $entry 0] $entry }
  dict for {clock entries} $per_clock {
    lappend rows [list $interface $clock [llength $entries] {*}[summary $entries [dict get $means $clock]]]
  }
}

# results
set channel [open $output w]
puts $channel [join {level corner interface clock registers min mean max skew offset early late} \t]
foreach row $rows { puts $channel [join [list $level $corner {*}$row] \t] }
foreach note $notes { puts $channel "# $note" }
close $channel
puts "port_clocks: $level $corner: [llength $rows] rows written to $output"
foreach note $notes { puts "port_clocks: $note" }
