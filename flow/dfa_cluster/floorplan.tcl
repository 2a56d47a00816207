source $::env(FLOW_LIB)/floorplan.tcl

# the rows, as snapped to the site grid, bound the macros
set core_left 1e9
set core_bottom 1e9
set core_right 0
set core_top 0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set core_left [expr {min($core_left, [micron [$box xMin]])}]
  set core_bottom [expr {min($core_bottom, [micron [$box yMin]])}]
  set core_right [expr {max($core_right, [micron [$box xMax]])}]
  set core_top [expr {max($core_top, [micron [$box yMax]])}]
}

# lane tiles
set banks_lo [macro_instances fakeram_256x64 {u_bank_lo}]
set banks_hi [macro_instances fakeram_256x64 {u_bank_hi}]
set class_maps [macro_instances fakeram7_64x28 {u_class_map}]
set lanes [llength $banks_lo]
if {$lanes != 4 || [llength $banks_hi] != 4 || [llength $class_maps] != 4} {
  utl::error FLW 20 "expected four lanes of two banks and a class map each"
}

set bank_master [[lindex $banks_lo 0] getMaster]
set bank_width [micron [$bank_master getWidth]]
set bank_height [micron [$bank_master getHeight]]
set map_master [[lindex $class_maps 0] getMaster]
set map_width [micron [$map_master getWidth]]
set map_height [micron [$map_master getHeight]]

set gap $::env(TILE_GAP)
set map_keep_out $::env(CLASS_MAP_KEEP_OUT)
set tile_width [expr {2 * $bank_width + $gap}]
set strip_right [expr {$core_right - 2 * $tile_width}]

# Both tile columns stand flush against the east edge and the banks of neighbouring tiles abut back to back, so no row between them is narrower than a tap pitch.
foreach bank_lo $banks_lo bank_hi $banks_hi class_map $class_maps {
  set lane [instance_index $bank_lo g_lane]
  set column [expr {$lane % 2}]
  set row [expr {$lane / 2}]

  set tile_left [expr {$strip_right + $column * $tile_width}]
  set gap_left [expr {$tile_left + $bank_width}]
  if {$row == 0} {
    set tile_bottom $core_bottom
    set map_bottom [expr {$tile_bottom + $bank_height - $map_height}]
  } else {
    set tile_bottom [expr {$core_top - $bank_height}]
    # place_macro puts the pins on the 48 nm M4 tracks, so the top row is snapped down to stay inside the core
    set tile_bottom [expr {floor($tile_bottom / 0.048) * 0.048}]
    set map_bottom $tile_bottom
  }

  place_macro_checked $bank_lo $tile_left $tile_bottom MY
  place_macro_checked $bank_hi [expr {$gap_left + $gap}] $tile_bottom R0
  place_macro_checked $class_map [expr {$gap_left + $map_keep_out}] $map_bottom MY

  # The class map band stays free of rows across the whole gap. Its pins need the room, and the rows beside it would be too short for taps.
  cut_rows_across $gap_left [expr {$map_bottom - 1.0}] [expr {$gap_left + $gap}] [expr {$map_bottom + $map_height + 1.0}]
}
