if {[info commands register_leaves] eq ""} {
  source $::env(FLOW_LIB)/sram_clocks.tcl
}

# far register sinks
# The tree builder clusters sinks by distance alone, so a leaf can reach across a fence or a channel to a register
# far from the rest of its sinks, and the long leaf wire breaks the clock-pin slew limit and makes that register late.
# Each register more than the given distance from its leaf buffer moves to the nearest leaf of the same register
# tree. A copy of the leaf beside the register, tried first, kept the long wire on its input (runs/016).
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
      $pin disconnect
      $pin connect [[$nearest findITerm Y] getNet]
      incr moved
      utl::info FLW 60 [format "%s moved from %s (%.1f um) to %s (%.1f um)" [$inst getName] [$leaf getName] \
        [expr {double($distance) / $units}] [$nearest getName] [expr {double($best) / $units}]]
    }
  }
  return $moved
}

# copies of the leaf beside far sinks
# In a cluster, where a branch net spans at most one lane tile, each register more than the given distance from its
# leaf buffer gets a copy of the leaf beside it, fed from the leaf's own input net, so it keeps the leaf's depth in
# the tree. Across the top's channels the copy's input wire was as long as the leaf wire it replaced.
proc clone_leaf_for_far_sinks {max_distance} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set limit [expr {$max_distance * $units}]
  set moved 0
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lappend leaves [list $net $driver]
  }

  foreach leaf $leaves {
    lassign $leaf net driver
    set buffer [$driver getInst]
    set input_net [[$buffer findITerm A] getNet]
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[$pin isOutputSignal] || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] ||
          [string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      lassign [$pin getAvgXY] found pin_x pin_y
      set distance [expr {abs($pin_x - $driver_x) + abs($pin_y - $driver_y)}]
      if {$distance <= $limit} {
        continue
      }
      set name "clkbuf_far_[incr moved]"
      set copy [odb::dbInst_create $block [$buffer getMaster] $name]
      $copy setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
      $copy setPlacementStatus PLACED
      set copy_net [odb::dbNet_create $block ${name}_clk]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $input_net
      [$copy findITerm Y] connect $copy_net
      $pin disconnect
      $pin connect $copy_net
      utl::info FLW 60 [format "%s clocked by %s, %.1f um from %s" [$inst getName] $name \
        [expr {double($distance) / $units}] [$buffer getName]]
    }
  }
  return $moved
}
