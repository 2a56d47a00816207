# The reset pins' recovery or removal slacks and the delays of the removal buffers in front of them, at one corner in
# one mode, on a database read afresh with that mode's constraints alone (flow/lib/eco_repairs.tcl,
# trim_reset_removal). WINDOW_CHECK is max (recovery) or min (removal); the buffers' delays are those of their rising
# output, the release of the reset. A pin that the mode does not time prints no slack.
source $::env(FLOW_LIB)/eco_repairs.tcl
foreach lib $::env(WINDOW_LIBS) {
  read_liberty $lib
}
read_db $::env(WINDOW_ODB)
read_spef $::env(WINDOW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(WINDOW_SDC)
set_propagated_clock [all_clocks]
set check $::env(WINDOW_CHECK)
if {$check ni {max min}} {
  puts "reset_window: unknown check $check"
  exit 1
}
foreach name [reset_async_pins $::env(WINDOW_PORTS)] {
  set slack [get_property [get_pins $name] slack_$check]
  if {abs($slack) < 1e6} {
    puts [format "reset_window: pin %s %.2f" $name $slack]
  }
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $::env(WINDOW_PREFIX)* $name]} {
    continue
  }
  set edges [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/Y]]
  if {[llength $edges] != 1} {
    puts "reset_window: no single arc through $name"
    exit 1
  }
  puts [format "reset_window: buffer %s %.2f" $name [get_property [lindex $edges 0] delay_${check}_rise]]
}
puts "reset_window: done"
