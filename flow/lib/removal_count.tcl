# Buffers that the reset pins' removal checks in scan shift need at one corner, counted on a database read afresh with
# the shift constraints alone (flow/lib/eco_repairs.tcl). Prints the count and the pins that needed them.
source $::env(FLOW_LIB)/eco_repairs.tcl
foreach lib $::env(REMOVAL_LIBS) {
  read_liberty $lib
}
read_db $::env(REMOVAL_ODB)
read_spef $::env(REMOVAL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(REMOVAL_SDC)
set_propagated_clock [all_clocks]
set pins [reset_async_pins $::env(REMOVAL_PORTS)]
set late {}
foreach name $pins {
  set slack [get_property [get_pins $name] slack_min]
  puts [format "removal_count: %s at %.1f ps" $name $slack]
  if {$slack < $::env(REMOVAL_MARGIN)} {
    lappend late $name
  }
}
set added 0
while {[llength $late]} {
  set worst 1e9
  foreach name $late {
    set worst [expr {min($worst, [get_property [get_pins $name] slack_min])}]
  }
  if {$worst >= $::env(REMOVAL_MARGIN)} {
    break
  }
  if {$added >= $::env(REMOVAL_MAX)} {
    puts "removal_count: still [format %.1f $worst] ps after $added buffers"
    exit 1
  }
  insert_delay_buffers $late $::env(REMOVAL_CELL) removal_delay_$added
  incr added
  puts [format "removal_count: worst %.1f ps before buffer %d" $worst $added]
}
puts "removal_count: $added buffers for {$late}"
