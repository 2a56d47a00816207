# Output buffers at the pins of a hardened block.
#
# A block's views time each output from the driver's strength at the pin, and the design that instantiates the block
# hangs its own wire and load behind that pin. Where the driver stands far from the pin, the block's own wire lies
# between them, and the slew at the first cell outside follows from both wires together, which neither level's
# sign-off sees: in run 029's cluster the BUFx2 on scan_out[10] stood 80 um from its pin, where its chain ends, and flat
# timing of run 030b read 442.3 ps at the next cell at SS, against 320 ps, while the cluster's sign-off, with 4 fF on
# the pin, passed.
#
# Each output whose driver's centre lies more than reach_um from its pin gets a new buffer of the given master at the
# pin: the driver keeps its place and drives a new net to the buffer, and the buffer drives the port's net, whose name
# stays. The buffer is placed at the pin, clamped into the core, for the legalizer to move to the nearest free site.
proc buffer_far_outputs {reach_um master_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 134 "buffer_far_outputs: no master $master_name"
  }
  set core [$block getCoreArea]
  set reach [expr {round($reach_um * $dbu)}]
  set count 0
  set farthest 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1} {
      continue
    }
    set driver [lindex $drivers 0]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set driver_box [[$driver getInst] getBBox]
    set distance [expr {abs(([$driver_box xMin] + [$driver_box xMax]) / 2 - $pin_x) + \
      abs(([$driver_box yMin] + [$driver_box yMax]) / 2 - $pin_y)}]
    if {$distance <= $reach} {
      continue
    }
    set index $count
    while {[$block findInst "port_buffer_$index"] ne "NULL"} {
      incr index
    }
    set name "port_buffer_$index"
    set inst [odb::dbInst_create $block $master $name]
    set inner [odb::dbNet_create $block "${name}_in"]
    $driver disconnect
    $driver connect $inner
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $inner
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    set x [expr {max([$core xMin], min($pin_x - [$master getWidth] / 2, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($pin_y - [$master getHeight] / 2, [$core yMax] - [$master getHeight]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set farthest [expr {max($farthest, $distance)}]
    incr count
    utl::info FLW 135 [format "%s: %s at the pin of %s, %.1f um from its driver %s" $name $master_name \
      [$bterm getName] [expr {double($distance) / $dbu}] [[$driver getInst] getName]]
  }
  utl::info FLW 136 [format "buffer_far_outputs: %d outputs buffered at their pins, the farthest driver %.1f um away" \
    $count [expr {double($farthest) / $dbu}]]
  return $count
}
