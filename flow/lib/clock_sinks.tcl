if {[info commands register_leaves] eq ""} {
  source $::env(FLOW_LIB)/sram_clocks.tcl
}
if {[info commands nearest_row_point] eq ""} {
  source $::env(FLOW_LIB)/macro_clocks.tcl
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

# late port registers
# A port register on a gated branch deeper than the rest can arrive past the port-skew limit: in run 021d three of
# the log's entry registers in lane 2 stood 58.7 ps after the mean of the cluster's port registers at SS, against
# 50 ps. A register later than the mean by more than the given margin is hung one buffer higher, on the net that feeds
# its leaf buffer, when that net is driven by a clock buffer or a clock gate. Arrivals are read at the slow corner
# from the session's parasitics, and the port registers are those that a data port reaches through logic alone.
proc hoist_late_port_registers {port_patterns margin_ps {reach_um ""}} {
  set block [ord::get_db_block]
  set ports {}
  foreach pattern $port_patterns {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend ports $bterm
      }
    }
  }
  set registers [port_registers $ports]
  if {![dict size $registers]} {
    utl::error FLW 66 "no port registers found for $port_patterns"
  }
  set sum 0.0
  set arrivals {}
  foreach {name inst} $registers {
    set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
    dict set arrivals $name $arrival
    set sum [expr {$sum + $arrival}]
  }
  set mean [expr {$sum / [dict size $registers]}]
  set hoisted 0
  foreach {name inst} $registers {
    set arrival [dict get $arrivals $name]
    if {$arrival <= $mean + $margin_ps} {
      continue
    }
    set pin [$inst findITerm CLK]
    set net [$pin getNet]
    set leaf NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf [$iterm getInst]
      }
    }
    if {$leaf eq "NULL" || ![string match BUF* [[$leaf getMaster] getName]]} {
      continue
    }
    set feed [[$leaf findITerm A] getNet]
    set feeder NULL
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal]} {
        set feeder [$iterm getInst]
      }
    }
    if {$feeder eq "NULL" || !([string match BUF* [[$feeder getMaster] getName]] || [string match ICG* [[$feeder getMaster] getName]])} {
      continue
    }
    # The net one level up can be long: in run 030 the top's ran 80 um from its buffer to eleven leaf buffers, and
    # the register hung on it read 169.2 ps of clock pin slew at TT at sign-off, against 60 ps. With a reach given, a
    # register farther than that from the feeding buffer keeps its leaf.
    set units [$block getDbUnitsPerMicron]
    lassign [$feeder getLocation] fx fy
    lassign [$inst getLocation] rx ry
    set reach [expr {double(abs($fx - $rx) + abs($fy - $ry)) / $units}]
    if {$reach_um ne "" && $reach > $reach_um} {
      utl::info FLW 69 [format "%s at %.1f ps against a mean of %.1f ps: kept on %s, %.1f um from %s" $name $arrival \
        $mean [$leaf getName] $reach [$feeder getName]]
      continue
    }
    set held [list [$net isDoNotTouch] [$feed isDoNotTouch]]
    $net setDoNotTouch 0
    $feed setDoNotTouch 0
    $pin disconnect
    $pin connect $feed
    $net setDoNotTouch [lindex $held 0]
    $feed setDoNotTouch [lindex $held 1]
    incr hoisted
    utl::info FLW 67 [format "%s at %.1f ps against a mean of %.1f ps: moved from %s to the net of %s" $name $arrival $mean \
      [$leaf getName] [$feeder getName]]
  }
  utl::info FLW 68 [format "%d of %d port registers hoisted, mean arrival %.1f ps" $hoisted [dict size $registers] $mean]
  return $hoisted
}

# registers that the ports reach through combinational cells alone, forward from inputs and back from outputs
proc port_registers {bterms} {
  set registers [dict create]
  set seen [dict create]
  set front {}
  foreach bterm $bterms {
    if {[$bterm getNet] ne "NULL"} {
      lappend front [list [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "back"}]]
    }
  }
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item net way
      set key "[$net getName] $way"
      if {[dict exists $seen $key]} {
        continue
      }
      dict set seen $key 1
      foreach iterm [$net getITerms] {
        if {($way eq "forward") == [$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[$master isSequential]} {
          if {![string match ICG* [$master getName]] && [$inst findITerm CLK] ne "NULL"} {
            dict set registers [$inst getName] $inst
          }
          continue
        }
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net eq "NULL" || [$other_net isSpecial]} {
            continue
          }
          if {($way eq "forward" && [$other isOutputSignal]) || ($way eq "back" && [$other isInputSignal])} {
            lappend next [list $other_net $way]
          }
        }
      }
    }
    set front $next
  }
  return $registers
}

# useful skew on a register group
# The registers whose names match the pattern take their clock through count buffers of the given cell, one chain for
# each leaf net that they hang on, standing at their centre and in their region's group. In run 022 the paths from
# the sequencer's result slots to the egress arrival registers, 400 um across the die, missed setup by up to 44 ps at
# SS after the ECO: the arrival registers stand in the egress strip, whose registers are all fed at the mean arrival
# of the register tree (105 ps before the sequencer's registers), while their own paths on to the egress output
# registers kept 608 ps of setup and the paths into them 47 ps of hold at SS.
proc delay_register_clocks {pattern buffer_cell count} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_cell]
  if {$master eq "NULL"} {
    utl::error FLW 88 "no cell $buffer_cell"
  }
  set by_net [dict create]
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    dict lappend by_net [[$clock_pin getNet] getName] $clock_pin
  }
  if {![dict size $by_net]} {
    utl::error FLW 89 "no register matches $pattern"
  }
  set index 0
  set registers 0
  dict for {net_name pins} $by_net {
    set net [$block findNet $net_name]
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign [$pin getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set point [nearest_row_point [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}] [expr {20 * $units}]]
    if {$point eq {}} {
      utl::error FLW 90 "no free row near the registers on $net_name"
    }
    set group [[[lindex $pins 0] getInst] getGroup]
    set created {}
    # An ECO holds the clock nets, so the hold is lifted for the edit alone.
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    set feed $net
    for {set step 0} {$step < $count} {incr step} {
      set buffer [odb::dbInst_create $block $master clkbuf_skew_${index}_$step]
      $buffer setLocation {*}$point
      $buffer setPlacementStatus PLACED
      if {$group ne "NULL"} {
        $group addInst $buffer
      }
      set out [odb::dbNet_create $block clkbuf_skew_${index}_${step}_net]
      $out setSigType CLOCK
      lappend created $out
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $out
      set feed $out
    }
    foreach pin $pins {
      $pin disconnect
      $pin connect $feed
    }
    $net setDoNotTouch $held
    # the new clock nets are held too, once connected
    foreach out $created {
      $out setDoNotTouch $held
    }
    incr registers [llength $pins]
    incr index
  }
  utl::info FLW 91 "$registers registers of $pattern clocked through $count $buffer_cell on $index leaf nets"
}
