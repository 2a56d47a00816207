source $::env(FLOW_LIB)/floorplan.tcl

# Each lane's step logic, log and clock gates are fenced into its tile and the channel in front of it during
# global placement. Without fences the placer drew the logs of the east lanes into the west tiles, and their gated
# clocks and data then crossed the banks, where no horizontal layer is free.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# tile gaps
set banks_lo [macro_instances fakeram_256x64 {u_bank_lo}]
set banks_hi [macro_instances fakeram_256x64 {u_bank_hi}]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set lower_top [$core yMin]
set upper_bottom [$core yMax]
foreach bank [concat $banks_lo $banks_hi] {
  set box [$bank getBBox]
  if {[$box yMin] < $core_middle} {
    set lower_top [expr {max($lower_top, [$box yMax])}]
  } else {
    set upper_bottom [expr {min($upper_bottom, [$box yMin])}]
  }
}
set channel_middle [expr {($lower_top + $upper_bottom) / 2}]

# A fence holds the rows of the tile gap and the channel in front of the gap up to its middle. Touching a bank, it
# took the whole bank as free room.
set regions {}
foreach bank_lo $banks_lo bank_hi $banks_hi {
  set lane [instance_index $bank_lo g_lane]
  set bank_edge [[$bank_lo getBBox] xMax]
  set other_edge [[$bank_hi getBBox] xMin]
  set gap_left $other_edge
  set gap_right $bank_edge
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $bank_edge && [$box xMax] <= $other_edge} {
      set gap_left [expr {min($gap_left, [$box xMin])}]
      set gap_right [expr {max($gap_right, [$box xMax])}]
    }
  }
  set region [odb::dbRegion_create $block lane_$lane]
  $region setRegionType EXCLUSIVE
  if {[[$bank_lo getBBox] yMin] < $core_middle} {
    odb::dbBox_create $region $gap_left [$core yMin] $gap_right $channel_middle
  } else {
    odb::dbBox_create $region $gap_left $channel_middle $gap_right [$core yMax]
  }
  dict set regions $lane [odb::dbGroup_create $region lane_$lane]
}

# A cell belongs to a lane when every register, macro or port that its output reaches is in that lane's tile.
# The word buffers stay with the strip.
proc tile_lane {inst} {
  if {[regexp {^g_lane\\\[(\d+)\\\]\.u_lane\.(.*)$} [$inst getName] -> lane rest] && ![string match u_words.* $rest]} {
    return $lane
  }
  return strip
}

proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {[$master isCore] && ![$master isSequential] && ![string match TAPCELL* [$master getName]]}]
}

# ORFS sources this file inside a procedure, so the marks live in a global array
array unset ::lane_owners
proc mark_fan_in {start_pins owner} {
  upvar #0 lane_owners owners
  set stack $start_pins
  while {[llength $stack]} {
    set pin [lindex $stack end]
    set stack [lreplace $stack end end]
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach driver [$net getITerms] {
      set inst [$driver getInst]
      if {![$driver isOutputSignal] || ![is_logic $inst]} {
        continue
      }
      if {[info exists owners($inst)] && $owner in $owners($inst)} {
        continue
      }
      lappend owners($inst) $owner
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend stack $input
        }
      }
    }
  }
}

set endpoints {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set lane [tile_lane $inst]
  if {$lane ne "strip" && [$master isCore]} {
    [dict get $regions $lane] addInst $inst
  }
  if {[is_logic $inst] || !([$master isBlock] || [$master isSequential])} {
    continue
  }
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal] && ![$pin isClocked]} {
      dict lappend endpoints $lane $pin
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
    dict lappend endpoints strip {*}[[$bterm getNet] getITerms]
  }
}
dict for {owner pins} $endpoints {
  mark_fan_in $pins $owner
}

foreach inst [array names ::lane_owners] {
  set lane [lindex $::lane_owners($inst) 0]
  if {[llength $::lane_owners($inst)] == 1 && $lane ne "strip" && [$inst getGroup] eq "NULL"} {
    [dict get $regions $lane] addInst $inst
  }
}

dict for {lane group} $regions {
  set area 0
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
  utl::info FLW 30 [format "lane %d fence: %d cells, %.0f um2" $lane [llength [$group getInsts]] $area]
}
