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

# clusters
# Cluster 0 is south-west, and the ring runs on north, east and south: 1 north-west, 2 north-east, 3 south-east.
# All four stand unmirrored, so that one pin assignment serves them all.
set clusters [macro_instances dfa_cluster {u_cluster[0-3]}]
if {[llength $clusters] != 4} {
  utl::error FLW 30 "expected four clusters, found [llength $clusters]"
}
set cluster_master [[lindex $clusters 0] getMaster]
set cluster_width [micron [$cluster_master getWidth]]
set cluster_height [micron [$cluster_master getHeight]]
set column_left [list [expr {$core_left + $::env(WEST_COLUMN)}] [expr {$core_left + $::env(WEST_COLUMN) + $cluster_width + $::env(CHANNEL)}]]
set row_bottom [list $core_bottom [expr {$core_bottom + $cluster_height + $::env(CHANNEL)}]]
set places {0 {0 0} 1 {0 1} 2 {1 1} 3 {1 0}}

foreach cluster $clusters {
  lassign [dict get $places [instance_index $cluster u_cluster]] column row
  place_macro_checked $cluster [lindex $column_left $column] [lindex $row_bottom $row] R0
}

# edge strips over the clusters
# Between a cluster's north or south edge and the die's edge lies a strip of at most 1.1 um without rows, free on
# the lower layers. The router ran long wires through it on M2: in run 021c the ring's return from u_cluster3 and
# the north-east cluster's scan chains ran 170 um there, with 5.4 kOhm of wire, and up to 471 ps of slew at SS on
# the buffers that they fed. The strips are blocked on M1 to M4, so that such wires cross the clusters on M6 and M7.
# M5 stays open, because the clusters' ring and scan pins are M5 pins on these edges.
set block [ord::get_db_block]
set die [$block getDieArea]
set strips 0
foreach cluster $clusters {
  set box [$cluster getBBox]
  foreach {bottom top} [list [$die yMin] [$box yMin] [$box yMax] [$die yMax]] {
    if {$top <= $bottom || $top - $bottom > 2 * [$block getDbUnitsPerMicron]} {
      continue
    }
    foreach layer {M1 M2 M3 M4} {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [$box xMin] $bottom [$box xMax] $top
    }
    incr strips
  }
}
puts "edge strips over the clusters: $strips blocked on M1 to M4"

# keep-out along the clusters' edges
# The clusters' abstracts block M1 to M5 up to their edges. The router puts VIA23s on the routing track nearest to such
# a blockage and leaves their pads on the layer across it within the spacing of the blockage on that layer: run 028 ran
# nets on the channel's outermost M2 track, 27 nm outside u_cluster1's south edge, whose VIA23 pads on M3 broke the
# spacing to the cluster's M3 blockage, three markers that two detailed routes of its first ECO round did not clear
# (FLW-0065). So each edge's tracks along it are blocked for two tracks (0.072 um), on M2 (horizontal) along the north
# and south edges and on M3 (vertical) along the east and west edges, and the layer across is left open: a blockage on
# M3 along a south edge moved the same marker to its own border in run 029a's routed base. The clusters' pins are on M4
# and M5, so this closes no pin, and the rows keep their 2 um halo beyond it.
# On with CLUSTER_EDGE_KEEPOUT=1, the default in the Makefile.
if {[info exists ::env(CLUSTER_EDGE_KEEPOUT)] && $::env(CLUSTER_EDGE_KEEPOUT)} {
  set keepout [expr {round(0.072 * [$block getDbUnitsPerMicron])}]
  set m2 [[ord::get_db_tech] findLayer M2]
  set m3 [[ord::get_db_tech] findLayer M3]
  set keepouts 0
  foreach cluster $clusters {
    set box [$cluster getBBox]
    odb::dbObstruction_create $block $m2 [$box xMin] [expr {[$box yMin] - $keepout}] [$box xMax] [$box yMin]
    odb::dbObstruction_create $block $m2 [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $keepout}]
    odb::dbObstruction_create $block $m3 [expr {[$box xMin] - $keepout}] [$box yMin] [$box xMin] [$box yMax]
    odb::dbObstruction_create $block $m3 [$box xMax] [$box yMin] [expr {[$box xMax] + $keepout}] [$box yMax]
    incr keepouts 4
  }
  puts "keep-out along the clusters' edges: $keepouts strips of 0.072 um, M2 on north and south, M3 on east and west"
} else {
  puts "keep-out along the clusters' edges: off"
}

# packet banks
# Each bank stands at the height of its cluster. Banks 0 and 1 face east and banks 3 and 2 face west, both towards the logic between them.
set bank_columns {0 {12.0 MY} 1 {12.0 MY} 2 {56.0 R0} 3 {56.0 R0}}
foreach bank [macro_instances fakeram_256x128 {g_bank}] {
  set index [instance_index $bank g_bank]
  lassign [dict get $bank_columns $index] offset orientation
  lassign [dict get $places $index] column row
  set bank_height [micron [[$bank getMaster] getHeight]]
  set bottom [expr {[lindex $row_bottom $row] + ($cluster_height - $bank_height) / 2.0}]
  place_macro_checked $bank [expr {$core_left + $offset}] $bottom $orientation
}

# boundary records
# The record memory sits in the middle of the logic column, between the two bank columns.
set records [macro_instances fakeregfile_64x64 {u_records}]
foreach record $records {
  set width [micron [[$record getMaster] getWidth]]
  set height [micron [[$record getMaster] getHeight]]
  set left [expr {$core_left + 29.0 + (27.0 - $width) / 2.0}]
  set bottom [expr {($core_bottom + $core_top - $height) / 2.0}]
  place_macro_checked $record $left $bottom R0
}

# egress stage
# The egress stage stands in the east strip beside the out_* pins, because out_ready reaches its registers through logic in the same cycle.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
# The strip's west edge is snapped to the site grid, or the legalizer puts a cell across it.
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_left [lindex [$row getOrigin] 0]
set strip_left [expr {round(([lindex $column_left 1] + $cluster_width + 1.0) * $units)}]
set strip_left [expr {$row_left + int(ceil(double($strip_left - $row_left) / $site_width)) * $site_width}]
set region [odb::dbRegion_create $block egress_strip]
odb::dbBox_create $region $strip_left [expr {round($core_bottom * $units)}] [expr {round($core_right * $units)}] [expr {round($core_top * $units)}]
set group [odb::dbGroup_create $region egress]
set egress_cells 0
foreach inst [$block getInsts] {
  if {[string match u_egress.* [$inst getName]]} {
    $group addInst $inst
    incr egress_cells
  }
}
puts "egress stage: $egress_cells cells in the east strip"

# record write mux
# The record memory's write data is a 32-way mux of lane records whose flops stand along the channels, steered by a
# priority pick over the pending flags. Placed by its data inputs, the mux stood in the channels, and in run 015 its
# select crossed the die twice on its way to the memory (x = 105, 251, then 83 um), 61.7 ps short at SS. The mux and
# the rest of the fan-in of the memory's write pins, back to the flops, stand beside the memory instead, so that
# only registered data travels far.
proc write_cone {inst pin_pattern} {
  set front {}
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && [regexp $pin_pattern [[$pin getMTerm] getName]]} {
      lappend front $pin
    }
  }
  set cone {}
  while {[llength $front]} {
    set front [lassign $front pin]
    set net [$pin getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      set cell [$driver getInst]
      if {![$driver isOutputSignal] || [dict exists $cone $cell]} {
        continue
      }
      if {[[$cell getMaster] isSequential] || [[$cell getMaster] isBlock]} {
        continue
      }
      dict set cone $cell 1
      foreach input [$cell getITerms] {
        if {[$input isInputSignal]} {
          lappend front $input
        }
      }
    }
  }
  return [dict keys $cone]
}

set record [lindex $records 0]
set record_box [$record getBBox]
set mux_region [odb::dbRegion_create $block record_write_mux]
# A region between the two bank columns alone, 27 um wide, made global placement diverge.
odb::dbBox_create $mux_region [expr {round(($core_left + 29.0) * $units)}] [expr {[$record_box yMin] - round(30.0 * $units)}] \
  [expr {round(($core_left + $::env(WEST_COLUMN)) * $units)}] [expr {[$record_box yMax] + round(30.0 * $units)}]
set mux_group [odb::dbGroup_create $mux_region record_write_mux]
set mux_cells [write_cone $record {^(wdata_in|wmask_in|waddr_in|wen_in)}]
foreach cell $mux_cells {
  $mux_group addInst $cell
}
puts "record write mux: [llength $mux_cells] cells beside [$record getName]"

# channel mouth
# The channel between the cluster rows opens on the west column beside u_cluster0's clk pin, and every wire from the
# column into the channel turns there. Placed cells there are pins in the way: run 020's detailed routing ended with its
# last 9 markers at x 80 to 100 um, y 100 to 110 um, and run 021b's with 70 in x 91.9 to 93.3 um, y 107.2 to 110 um,
# around 129 small cells of the sequencer in 30 um2. The channel's first 20 um east of the column carry no rows.
set south_west [lindex [macro_instances dfa_cluster {u_cluster0}] 0]
set north_west [lindex [macro_instances dfa_cluster {u_cluster1}] 0]
set mouth_left [micron [[$south_west getBBox] xMin]]
set mouth_bottom [micron [[$south_west getBBox] yMax]]
set mouth_top [micron [[$north_west getBBox] yMin]]
cut_rows_across $mouth_left $mouth_bottom [expr {$mouth_left + 20.0}] $mouth_top
puts [format "channel mouth: no rows in x %.2f to %.2f um, y %.2f to %.2f um" $mouth_left [expr {$mouth_left + 20.0}] \
  $mouth_bottom $mouth_top]
