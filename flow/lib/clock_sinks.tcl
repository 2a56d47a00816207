# far register sinks
# The tree builder clusters sinks by distance alone, so a leaf can reach across a fence or a macro to a register
# far from the rest of its sinks, and the long leaf wire breaks the clock-pin slew limit. Each such register gets a
# copy of its leaf buffer beside it, fed from the leaf's own input net, so it keeps the leaf's depth in the tree.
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
      if {[$pin isOutputSignal] || ![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} {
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
