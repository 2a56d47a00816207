source $::env(FLOW_LIB)/floorplan.tcl

# pin sides
# Ring pins enter below the west column's logic, where no cluster or bank blocks the lower layers.
set west_column [expr {[micron [[[ord::get_db_block] getCoreArea] xMin]] + $::env(WEST_COLUMN)}]
set_io_pin_constraint -region left:* -pin_names [port_names {in_* clk rst_n}]
set_io_pin_constraint -region right:* -pin_names [port_names {out_*}]
set_io_pin_constraint -region bottom:2-$west_column -pin_names [port_names {ring_*}]
set_io_pin_constraint -region top:* -pin_names [port_names {scan_* test_mode}]
