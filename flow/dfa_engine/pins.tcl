source $::env(FLOW_LIB)/floorplan.tcl

proc bus_bits {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# pin sides
# Ring pins enter below the west column's logic, where no cluster or bank blocks the lower layers.
set west_column [expr {[micron [[[ord::get_db_block] getCoreArea] xMin]] + $::env(WEST_COLUMN)}]
set_io_pin_constraint -region left:* -pin_names [port_names {clk rst_n}]
set_io_pin_constraint -region bottom:2-$west_column -pin_names [port_names {ring_*}]
# Scan pins stay over the west column too. Their buffers must not land in the egress strip, which is fenced and has
# no free rows within reach beside the clusters.
# The south-east cluster's scan inputs enter over the vertical channel instead: from the west column they would cross
# two clusters, where no buffer can stand, and its chains start on its north edge, which faces the horizontal
# channel. Over the channel their buffers stand in its rows, and the path runs down the channel to the crossing.
set block [ord::get_db_block]
set core_bottom [[$block getCoreArea] yMin]
set south_east NULL
foreach cluster [macro_instances dfa_cluster {u_cluster[0-3]}] {
  set box [$cluster getBBox]
  if {[$box yMin] - $core_bottom < 2000 && ($south_east eq "NULL" || [$box xMin] > [[$south_east getBBox] xMin])} {
    set south_east $cluster
  }
}
set channel_left 0
foreach cluster [macro_instances dfa_cluster {u_cluster[0-3]}] {
  set box [$cluster getBBox]
  if {[$box xMax] < [[$south_east getBBox] xMin]} {
    set channel_left [expr {max($channel_left, [$box xMax])}]
  }
}
set channel_right [[$south_east getBBox] xMin]
set east_scan_inputs {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm getInst] eq $south_east} {
      lappend east_scan_inputs [$bterm getName]
    }
  }
}
if {[llength $east_scan_inputs] != 16} {
  utl::error FLW 31 "expected 16 scan inputs of [$south_east getName], found [llength $east_scan_inputs]"
}
set other_scan_pins {}
foreach name [port_names {scan_* test_mode}] {
  if {$name ni $east_scan_inputs} {
    lappend other_scan_pins $name
  }
}
set_io_pin_constraint -region top:2-$west_column -pin_names $other_scan_pins
set_io_pin_constraint -region top:[expr {[micron $channel_left] + 1.0}]-[expr {[micron $channel_right] - 1.0}] \
  -pin_names $east_scan_inputs
puts "[$south_east getName]: [llength $east_scan_inputs] scan inputs over the vertical channel"

# ingress and egress order
# The neighbouring blocks are given this order, so it is fixed here and not left to the pin placer. Data bits run
# in index order with the handshake between the two halves of each bus.
set ingress [concat [bus_bits in_data 0 63] {in_valid in_first in_ready} [bus_bits in_data 64 127]]
set egress [concat [bus_bits out_data 0 31] {out_valid out_ready} [bus_bits out_data 32 63]]
set_io_pin_constraint -region left:* -pin_names $ingress -group -order
set_io_pin_constraint -region right:* -pin_names $egress -group -order
