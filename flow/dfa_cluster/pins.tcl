source $::env(FLOW_LIB)/floorplan.tcl

set strip_right [micron [[[ord::get_db_block] getCoreArea] xMax]]
foreach bank [macro_instances fakeram_256x64 {}] {
  set strip_right [expr {min($strip_right, [micron [[$bank getBBox] xMin]] - 2.0)}]
}

# pin sides
# The south and north pins stay over the west strip, because the tiles block M1 to M4 below them.
set_io_pin_constraint -region left:* -pin_names [port_names {clk rst_n feed_* order_* report_*}]
set_io_pin_constraint -region bottom:2-$strip_right -pin_names [port_names {ring_*}]
set_io_pin_constraint -region top:2-$strip_right -pin_names [port_names {scan_* test_mode}]
