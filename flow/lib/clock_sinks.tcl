if {[info commands register_leaves] eq ""} {
  source $::env(FLOW_LIB)/sram_clocks.tcl
}

# far register sinks
# The tree builder clusters sinks by distance alone, so a leaf can reach across a fence or a channel to a register
# far from the rest of its sinks, and the long leaf wire breaks the clock-pin slew limit and makes that register late.
# Each register more than the given distance from its leaf buffer moves to the nearest leaf of the same register
# tree. A copy of the leaf beside the register, tried first, kept the long wire on its input (runs/017, runs/018).
proc reattach_far_sinks {clock_port max_distance} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set limit [expr {$max_distance * $units}]
  set leaves [register_leaves [[$block findBTerm $clock_port] getNet]]
  set places {}
  foreach leaf $leaves {
    lassign [[$leaf findITerm Y] getAvgXY] found x y
    lappend places [list $leaf $x $y]
  }
  set moved 0
  foreach leaf $leaves {
    set net [[$leaf findITerm Y] getNet]
    lassign [[$leaf findITerm Y] getAvgXY] found leaf_x leaf_y
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      set master [$inst getMaster]
      if {[$pin isOutputSignal] || ![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      lassign [$pin getAvgXY] found pin_x pin_y
      set distance [expr {abs($pin_x - $leaf_x) + abs($pin_y - $leaf_y)}]
      if {$distance <= $limit} {
        continue
      }
      set nearest NULL
      set best $distance
      foreach place $places {
        lassign $place other x y
        set other_distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$other_distance < $best} {
          set best $other_distance
          set nearest $other
        }
      }
      if {$nearest eq "NULL"} {
        continue
      }
      # An ECO holds the clock nets, so the hold is lifted for the move alone.
      set target [[$nearest findITerm Y] getNet]
      set held [list [$net isDoNotTouch] [$target isDoNotTouch]]
      $net setDoNotTouch 0
      $target setDoNotTouch 0
      $pin disconnect
      $pin connect $target
      $net setDoNotTouch [lindex $held 0]
      $target setDoNotTouch [lindex $held 1]
      incr moved
      utl::info FLW 60 [format "%s moved from %s (%.1f um) to %s (%.1f um)" [$inst getName] [$leaf getName] \
        [expr {double($distance) / $units}] [$nearest getName] [expr {double($best) / $units}]]
    }
  }
  return $moved
}
