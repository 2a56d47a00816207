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
# The eastern clusters' scan pins enter and leave over the vertical channel instead. From the west column they would
# cross a cluster, where no buffer can stand: in run 021c the north-east cluster's chains ran 170 um over u_cluster1
# and the south-east cluster's outputs as far, and their port buffers read up to 387 ps of slew at SS. The north-east
# cluster's scan pins stand on its north edge a few um east of the channel, and the south-east cluster's chains start
# and end on its north edge, which faces the horizontal channel. Over the vertical channel their port buffers stand
# in its rows, and the path runs down the channel to the crossing.
set block [ord::get_db_block]
set core_bottom [[$block getCoreArea] yMin]
set eastern {}
set channel_left 0
set channel_right 1e12
set clusters [macro_instances dfa_cluster {u_cluster[0-3]}]
set east_edge 0
foreach cluster $clusters {
  set east_edge [expr {max($east_edge, [[$cluster getBBox] xMax])}]
}
foreach cluster $clusters {
  set box [$cluster getBBox]
  if {[$box xMax] == $east_edge} {
    lappend eastern $cluster
    set channel_right [expr {min($channel_right, [$box xMin])}]
  }
}
foreach cluster $clusters {
  if {$cluster ni $eastern} {
    set channel_left [expr {max($channel_left, [[$cluster getBBox] xMax])}]
  }
}
if {[llength $eastern] != 2} {
  utl::error FLW 31 "expected two eastern clusters, found [llength $eastern]"
}
set east_scan_pins {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm getInst] in $eastern} {
      lappend east_scan_pins [$bterm getName]
    }
  }
}
if {[llength $east_scan_pins] != 64} {
  utl::error FLW 32 "expected 64 scan pins of the eastern clusters, found [llength $east_scan_pins]"
}
set other_scan_pins {}
foreach name [port_names {scan_* test_mode}] {
  if {$name ni $east_scan_pins} {
    lappend other_scan_pins $name
  }
}
set_io_pin_constraint -region top:2-$west_column -pin_names $other_scan_pins
set_io_pin_constraint -region top:[expr {[micron $channel_left] + 1.0}]-[expr {[micron $channel_right] - 1.0}] \
  -pin_names $east_scan_pins
puts "[join [lmap cluster $eastern {$cluster getName}] { and }]: [llength $east_scan_pins] scan pins over the vertical channel"

# ingress and egress order
# The neighbouring blocks are given this order, so it is fixed here and not left to the pin placer. Data bits run
# in index order with the handshake between the two halves of each bus.
set ingress [concat [bus_bits in_data 0 63] {in_valid in_first in_ready} [bus_bits in_data 64 127]]
set egress [concat [bus_bits out_data 0 31] {out_valid out_ready} [bus_bits out_data 32 63]]
set_io_pin_constraint -region left:* -pin_names $ingress -group -order
set_io_pin_constraint -region right:* -pin_names $egress -group -order
