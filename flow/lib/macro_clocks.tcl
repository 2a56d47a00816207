# Clock pins of hardened blocks
# The tree builder ends the macro tree on leaf buffers that each drive two clusters. At the top a leaf in the
# horizontal channel reached a north cluster's clock pin, 105 um up, through bare wire: 390 ps of slew at the pin
# at SS and 93 ps of wire delay, and no buffer could stand on the cluster in between. Each such pin gets its own
# chain of buffers instead, on the free rows along the channels, ending beside the pin.

# a point in dbu that a cell may stand on: inside a row, and so outside every macro and its halo
proc point_on_row {x y} {
  if {![info exists ::row_boxes]} {
    set ::row_boxes {}
    foreach row [[ord::get_db_block] getRows] {
      set box [$row getBBox]
      lappend ::row_boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  foreach {left bottom right top} $::row_boxes {
    if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
      return 1
    }
  }
  return 0
}

# the nearest point on a row, looked for along the four directions from a pin, within reach dbu
proc nearest_row_point {x y reach} {
  set step [expr {[[ord::get_db_block] getDbUnitsPerMicron] / 4}]
  for {set distance 0} {$distance <= $reach} {incr distance $step} {
    foreach {dx dy} {-1 0 1 0 0 -1 0 1} {
      set px [expr {$x + $dx * $distance}]
      set py [expr {$y + $dy * $distance}]
      if {[point_on_row $px $py]} {
        return [list $px $py]
      }
    }
  }
  return {}
}

# samples every spacing dbu along a path of corner points, each moved to the nearest free row within reach_um: the
# points and the number of samples that found no row
proc path_samples {path spacing {reach_um 5}} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set points {}
  set missed 0
  set travelled 0
  for {set corner 0} {$corner + 3 < [llength $path]} {incr corner 2} {
    lassign [lrange $path $corner [expr {$corner + 3}]] x0 y0 x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    for {set along [expr {$spacing - $travelled}]} {$along < $length} {incr along $spacing} {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : ($x1 < $x0 ? -1 : 0)) * $along}]
      set y [expr {$y0 + ($y1 > $y0 ? 1 : ($y1 < $y0 ? -1 : 0)) * $along}]
      set point [nearest_row_point $x $y [expr {$reach_um * $units}]]
      if {$point ne {}} {
        lappend points $point
      } else {
        incr missed
      }
    }
    set travelled [expr {($travelled + $length) % $spacing}]
  }
  return [list $points $missed]
}

# the shortest path around the macros from one point to another, on a grid of step_um, as corner points in dbu from
# the first point to the last; empty where no path is found
proc row_path {from_x from_y to_x to_y step_um} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set step [expr {int($step_um * $units)}]
  set die [$block getDieArea]
  set origin_x [$die xMin]
  set origin_y [$die yMin]
  set columns [expr {([$die xMax] - $origin_x) / $step}]
  set lines [expr {([$die yMax] - $origin_y) / $step}]
  # cells outside every macro, where a wire may run on the lower layers and a buffer stand nearby
  array set free {}
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set free($column,$line) 1
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set first_column [expr {max(0, int(ceil(double([$box xMin] - $origin_x) / $step - 0.5)))}]
    set last_column [expr {min($columns - 1, int(floor(double([$box xMax] - $origin_x) / $step - 0.5)))}]
    set first_line [expr {max(0, int(ceil(double([$box yMin] - $origin_y) / $step - 0.5)))}]
    set last_line [expr {min($lines - 1, int(floor(double([$box yMax] - $origin_y) / $step - 0.5)))}]
    for {set line $first_line} {$line <= $last_line} {incr line} {
      for {set column $first_column} {$column <= $last_column} {incr column} {
        unset -nocomplain free($column,$line)
      }
    }
  }
  # the free cells nearest the two points
  set ends {}
  foreach {x y} [list $from_x $from_y $to_x $to_y] {
    set column [expr {($x - $origin_x) / $step}]
    set line [expr {($y - $origin_y) / $step}]
    set found {}
    for {set reach 0} {$reach <= 10 && $found eq {}} {incr reach} {
      for {set dx -$reach} {$dx <= $reach && $found eq {}} {incr dx} {
        for {set dy -$reach} {$dy <= $reach} {incr dy} {
          if {[info exists free([expr {$column + $dx}],[expr {$line + $dy}])]} {
            set found [list [expr {$column + $dx}] [expr {$line + $dy}]]
            break
          }
        }
      }
    }
    if {$found eq {}} {
      return {}
    }
    lappend ends $found
  }
  lassign $ends start goal
  # breadth first from the start
  array set previous [list [join $start ,] -]
  set queue [list $start]
  set head 0
  set goal_key [join $goal ,]
  while {$head < [llength $queue] && ![info exists previous($goal_key)]} {
    lassign [lindex $queue $head] column line
    incr head
    foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
      set key [expr {$column + $dx}],[expr {$line + $dy}]
      if {[info exists free($key)] && ![info exists previous($key)]} {
        set previous($key) $column,$line
        lappend queue [list [expr {$column + $dx}] [expr {$line + $dy}]]
      }
    }
  }
  if {![info exists previous($goal_key)]} {
    return {}
  }
  set cells {}
  for {set key $goal_key} {$key ne "-"} {set key $previous($key)} {
    set cells [linsert $cells 0 [split $key ,]]
  }
  # corner points at the cells' centres, where the direction changes
  set path [list $from_x $from_y]
  set count [llength $cells]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $cells $index] column line
    if {$index > 0 && $index < $count - 1} {
      lassign [lindex $cells [expr {$index - 1}]] before_column before_line
      lassign [lindex $cells [expr {$index + 1}]] after_column after_line
      if {$after_column - $column == $column - $before_column && $after_line - $line == $line - $before_line} {
        continue
      }
    }
    lappend path [expr {$origin_x + $column * $step + $step / 2}] [expr {$origin_y + $line * $step + $step / 2}]
  }
  lappend path $to_x $to_y
  # the segments from the points to their cells are made upright or level, so that samples fall on them
  set square {}
  foreach {x y} $path {
    if {[llength $square] >= 2} {
      lassign [lrange $square end-1 end] last_x last_y
      if {$x != $last_x && $y != $last_y} {
        lappend square $x $last_y
      }
    }
    lappend square $x $y
  }
  return $square
}

# points for a chain of buffers from a driver to an end point, in dbu, one every spacing dbu along a path through free
# rows, the end point last
# The path is an L whose bend is where a cell may stand, so that the chain runs along a channel and not over a block.
# Where a sample of that L finds no free row within 5 um, the other L is taken, and where that misses too, the
# shortest path around the macros on a 2 um grid, its samples taking the nearest free row within 12 um: in run 022 the bends of both L's of one late-leaf chain fell on
# a macro, the L over u_cluster1 was taken, and its first buffer drove 245 um of wire (341 ps of slew at SS).
proc chain_points {driver_x driver_y end_x end_y spacing} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set along_first [list $driver_x $driver_y $end_x $driver_y $end_x $end_y]
  set upright_first [list $driver_x $driver_y $driver_x $end_y $end_x $end_y]
  if {[point_on_row $end_x $driver_y]} {
    set candidates [list $along_first $upright_first]
  } else {
    set candidates [list $upright_first $along_first]
  }
  set chosen {}
  foreach path $candidates {
    lassign [path_samples $path $spacing] points missed
    if {!$missed} {
      set chosen $points
      break
    }
  }
  if {$chosen eq {} && $missed} {
    set path [row_path $driver_x $driver_y $end_x $end_y 2]
    if {$path ne {}} {
      lassign [path_samples $path $spacing 12] chosen missed
      utl::info FLW 80 [format "chain to (%.1f, %.1f) around the macros: %d corners, %d samples, %d without a row" \
        [expr {double($end_x) / $units}] [expr {double($end_y) / $units}] [expr {[llength $path] / 2}] [llength $chosen] $missed]
    } else {
      lassign [path_samples [lindex $candidates 0] $spacing] chosen missed
      utl::warn FLW 81 [format "no path around the macros to (%.1f, %.1f): %d samples without a row" \
        [expr {double($end_x) / $units}] [expr {double($end_y) / $units}] $missed]
    }
  }
  set points $chosen
  # the last sample is dropped when it falls within a third of the spacing of the end point
  if {[llength $points]} {
    lassign [lindex $points end] x y
    if {abs($x - $end_x) + abs($y - $end_y) < $spacing / 3} {
      set points [lrange $points 0 end-1]
    }
  }
  lappend points [list $end_x $end_y]
  return $points
}

# buffers at the points, fed from the net, the last driving the loads, which leave the net
proc build_clock_chain {net loads points buffer_master name} {
  set block [ord::get_db_block]
  foreach load $loads {
    $load disconnect
  }
  set feed $net
  set index 0
  foreach point $points {
    set buffer [odb::dbInst_create $block $buffer_master ${name}_$index]
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block ${name}_${index}_net]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $out
    set feed $out
    incr index
  }
  foreach load $loads {
    $load connect $feed
  }
  return $index
}

proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# buffer chain from the pin's present net to the pin, ending on the free row nearest the pin
proc chain_macro_clock_pin {pin buffer_master spacing} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set net [$pin getNet]
  set driver [net_driver_iterm $net]
  if {$driver eq "NULL"} {
    utl::error FLW 42 "[[$pin getInst] getName]/[[$pin getMTerm] getName] has no driver on [$net getName]"
  }
  lassign [$pin getAvgXY] found pin_x pin_y
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set end [nearest_row_point [expr {int($pin_x)}] [expr {int($pin_y)}] [expr {60 * $units}]]
  if {$end eq {}} {
    utl::error FLW 43 "no free row within 60 um of [[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  lassign $end end_x end_y
  set points [chain_points $driver_x $driver_y $end_x $end_y $spacing]
  set name [string map {\\ {} [ _ ] _ . _ / _} "clkbuf_[[$pin getInst] getName]_[[$pin getMTerm] getName]"]
  set count [build_clock_chain $net [list $pin] $points $buffer_master $name]
  utl::info FLW 44 [format "%s/%s: %d buffers from %s, %.1f um of path" [[$pin getInst] getName] \
    [[$pin getMTerm] getName] $count [[$driver getInst] getName] \
    [expr {(abs($driver_x - $end_x) + abs($driver_y - $end_y)) / double($units)}]]
}

# every clock pin of the hardened blocks that match the master pattern
proc chain_macro_clock_pins {master_pattern pin_names buffer_cell spacing_um} {
  set master [[ord::get_db] findMaster $buffer_cell]
  if {$master eq "NULL"} {
    utl::error FLW 45 "no master $buffer_cell"
  }
  set spacing [expr {int($spacing_um * [[ord::get_db_block] getDbUnitsPerMicron])}]
  foreach inst [macro_instances $master_pattern {}] {
    foreach pin_name $pin_names {
      set pin [$inst findITerm $pin_name]
      if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        utl::error FLW 46 "[$inst getName] has no connected pin $pin_name"
      }
      chain_macro_clock_pin $pin $master $spacing
    }
  }
}

# mean arrival at SS, in ps, of a list of pins
proc mean_arrival {pin_names} {
  set sum 0.0
  foreach name $pin_names {
    set sum [expr {$sum + [get_property [get_pins $name] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pin_names]}]
}

# The builder balanced the register tree against the clusters' pins as it left them, by a chain of delay buffers
# ahead of the register tree. The buffer chains above take the bare wire off those pins, so the clusters are clocked
# earlier; as many delay buffers come out of the register trunk as that shift spans, so that registers and clusters
# stay level.
proc shorten_register_trunk {pattern shift {what "clusters clocked %.1f ps earlier"}} {
  set block [ord::get_db_block]
  set delays {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend delays [$inst getName]
    }
  }
  if {![llength $delays]} {
    utl::error FLW 47 "no delay buffer matches $pattern"
  }
  set delays [lsort -dictionary $delays]
  set first [lindex $delays 0]
  set step [expr {[get_property [get_pins $first/Y] arrival_max_rise] - [get_property [get_pins $first/A] arrival_max_rise]}]
  set count [expr {min([llength $delays], max(0, int(round($shift / $step))))}]
  foreach name [lrange $delays [expr {[llength $delays] - $count}] end] {
    set inst [$block findInst $name]
    set in [[$inst findITerm A] getNet]
    set out [[$inst findITerm Y] getNet]
    foreach iterm [$out getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $in
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
  }
  utl::info FLW 48 [format "$what at SS; %d of %d delay buffers of %.1f ps taken out of the register trunk" \
    $shift $count [llength $delays] $step]
}

# Leaves of a fenced group at the far end of the core
# The builder reached the egress strip through long-wire buffers and bare wire along the channel between the cluster
# rows, and clocked the egress registers 124 ps after the registers' mean arrival at SS and 105 ps after it at FF in
# the sign-off run of runs/014, where port registers may stand at most 50 ps from the mean. The group's leaf buffers
# are fed instead from the register tree's root net, through one chain of buffers along the free rows; buffers are
# added at the chain's end until the group's registers are clocked at the mean arrival of all registers at SS.

# the register tree's root: walking up from a leaf, the highest net with two or more loads below the builder's delay
# buffers, which balance the register tree against the clusters
proc register_tree_root {leaf} {
  set net [[$leaf findITerm A] getNet]
  set root NULL
  for {set depth 0} {$depth < 64} {incr depth} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads >= 2} {
      set root $net
    }
    set driver [net_driver_iterm $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] ||
        [string match delaybuf_* [[$driver getInst] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $root
}

# mean arrival at SS, in ps, of the clock pins of the flops whose names match, or of all flops
proc mean_register_arrival {pattern} {
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} {
      continue
    }
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
      continue
    }
    set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
    incr count
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

proc refeed_group_to_mean {inst_pattern buffer_cell spacing_um} {
  set block [ord::get_db_block]
  set leaves {}
  set members {}
  foreach inst [$block getInsts] {
    if {![string match $inst_pattern [$inst getName]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set driver [net_driver_iterm [$clock_pin getNet]]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      dict set leaves [[$driver getInst] getName] [$driver getInst]
      lappend members $inst
    }
  }
  if {![dict size $leaves]} {
    utl::error FLW 55 "no leaf buffer clocks $inst_pattern"
  }
  set name [string map {\\ {} [ _ ] _ . _ / _ * {}} "clkbuf_feed_$inst_pattern"]
  refeed_leaves_to_mean $name [dict values $leaves] $members $buffer_cell $spacing_um
}

# mean arrival at SS, in ps, of the clock pins of the given flops
proc mean_arrival_of {insts} {
  set sum 0.0
  foreach inst $insts {
    set sum [expr {$sum + [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]}]
  }
  return [expr {[llength $insts] ? $sum / [llength $insts] : 0.0}]
}

# The legalizer keeps every cell out of a region but its group's, so the chain's buffers that stand inside the
# region of the leaves' group join that group.
proc join_region_group {leaf name} {
  set group [$leaf getGroup]
  if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
    return
  }
  set region [$group getRegion]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ${name}_* [$inst getName]] || [$inst getGroup] ne "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        break
      }
    }
  }
}

# Leaf buffers fed from the register tree's root through one chain of buffers to their centroid, with buffers added
# at the chain's end until their flops (members) are clocked at the mean arrival of all registers at SS.
proc refeed_leaves_to_mean {name leaves members buffer_cell spacing_um} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_cell]
  set spacing [expr {int($spacing_um * $units)}]
  set root [register_tree_root [lindex $leaves 0]]
  if {$root eq "NULL"} {
    utl::error FLW 56 "no register tree root above the leaves of $name"
  }
  set loads {}
  set old_nets {}
  set sum_x 0
  set sum_y 0
  foreach leaf $leaves {
    lappend loads [$leaf findITerm A]
    lappend old_nets [[$leaf findITerm A] getNet]
    lassign [$leaf getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set end [nearest_row_point [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}] [expr {25 * $units}]]
  if {$end eq {}} {
    utl::error FLW 51 "no free row near the leaves of $name"
  }
  lassign $end end_x end_y
  lassign [[[net_driver_iterm $root] getInst] getLocation] root_x root_y
  set points [chain_points $root_x $root_y $end_x $end_y $spacing]
  # The chain's first buffer stands beside the root's driver, so that the root net carries a short stub for each chain
  # and not a wire to the chain's first point: with six chains so, run 022's tree step read every register 51 ps
  # later at SS than before them.
  set start [nearest_row_point $root_x $root_y [expr {5 * $units}]]
  if {$start ne {}} {
    set points [linsert $points 0 $start]
  }
  set count [build_clock_chain $root $loads $points $master $name]
  join_region_group [lindex $leaves 0] $name
  # long-wire buffers left without loads go
  foreach net [lsort -unique $old_nets] {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
      set driver [net_driver_iterm $net]
      if {$driver eq "NULL" || ![string match wire* [[$driver getInst] getName]]} {
        break
      }
      set inst [$driver getInst]
      set up [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set net $up
    }
  }
  # buffers at the chain's end until the group is clocked at the mean of all registers
  estimate_parasitics -placement
  set target [mean_register_arrival *]
  set group [mean_arrival_of $members]
  set added 0
  while {$group < $target - 10.0 && $added < 12} {
    set last [$block findInst ${name}_[expr {$count + $added - 1}]]
    set out [[$last findITerm Y] getNet]
    set buffer [odb::dbInst_create $block $master ${name}_[expr {$count + $added}]]
    $buffer setLocation $end_x $end_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_[expr {$count + $added}]_net]
    $net setSigType CLOCK
    foreach load $loads {
      $load disconnect
      $load connect $net
    }
    [$buffer findITerm A] connect $out
    [$buffer findITerm Y] connect $net
    incr added
    join_region_group [lindex $leaves 0] $name
    estimate_parasitics -placement
    set group [mean_arrival_of $members]
  }
  utl::info FLW 52 [format "%d leaf buffers of %s fed from %s through %d buffers; their registers at %.1f ps, all registers at %.1f ps (SS)" \
    [llength $leaves] $name [$root getName] [expr {$count + $added}] $group $target]
}

# late leaves
# The builder's branch points fall on the clusters, so its buffers stand in the west column and in the channels,
# and a branch can reach its leaves over a long wire with a long-wire buffer on it. In run 021c ten leaves in the
# vertical channel between u_cluster0 and u_cluster3 (167 sequencer registers beside u_cluster3's pins) were clocked
# at 830 to 842 ps at SS, against a mean of 680 ps, through a 170 um branch from the west column. Leaves whose flops
# arrive later than the mean by more than the margin are taken in groups, the leaves within group_um of each other,
# and each group is fed from the register tree's root through a chain of its own (refeed_leaves_to_mean).
proc refeed_late_leaves {clock_port margin_ps group_um buffer_cell spacing_um} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  estimate_parasitics -placement
  set target [mean_register_arrival *]
  set late {}
  foreach leaf [register_leaves [[$block findBTerm $clock_port] getNet]] {
    set flops {}
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] &&
          [$inst findITerm CLK] eq $iterm} {
        lappend flops $inst
      }
    }
    # a leaf in a region's group (the egress strip's) is fed by that group's own chain (refeed_group_to_mean)
    if {[$leaf getGroup] ne "NULL"} {
      continue
    }
    if {[llength $flops] && [mean_arrival_of $flops] > $target + $margin_ps} {
      lassign [$leaf getLocation] x y
      lappend late [list $leaf $flops $x $y]
    }
  }
  # groups: each late leaf joins the first group whose first leaf is within reach
  set reach [expr {$group_um * $units}]
  set groups {}
  foreach item [lsort -integer -index 2 $late] {
    lassign $item leaf flops x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] first_x first_y leaves members
      if {abs($x - $first_x) + abs($y - $first_y) <= $reach} {
        lset groups $index [list $first_x $first_y [concat $leaves [list $leaf]] [concat $members $flops]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list $leaf] $flops]
    }
  }
  set index 0
  foreach group $groups {
    lassign $group first_x first_y leaves members
    refeed_leaves_to_mean clkbuf_late_${clock_port}_$index $leaves $members $buffer_cell $spacing_um
    incr index
  }
  utl::info FLW 57 [format "%d leaves of %s later than the mean of %.1f ps by over %.0f ps, fed again in %d groups" \
    [llength $late] $clock_port $target $margin_ps [llength $groups]]
}

# level clock pins
# The builder's macro tree branches beside the southern clusters, so the chains to the northern clusters' pins are
# 100 um longer and, in run 015, clocked them 64 ps after the southern ones at SS. Each pin that arrives earlier than
# the latest by more than half a buffer gets buffers at the start of its chain until it is level.
proc level_macro_clock_pins {pin_names buffer_cell} {
  set block [ord::get_db_block]
  foreach name $pin_names {
    lassign [split $name /] inst_name pin_name
    set chain_start [string map {\\ {} [ _ ] _ . _ / _} "clkbuf_${inst_name}_${pin_name}_0"]
    if {[$block findInst $chain_start] eq "NULL"} {
      utl::error FLW 54 "no chain buffer $chain_start ahead of $name"
    }
  }
  estimate_parasitics -placement
  set latest 0.0
  foreach name $pin_names {
    set latest [expr {max($latest, [get_property [get_pins $name] arrival_max_rise])}]
  }
  foreach name $pin_names {
    lassign [split $name /] inst_name pin_name
    set chain_start [string map {\\ {} [ _ ] _ . _ / _} "clkbuf_${inst_name}_${pin_name}_0"]
    # The buffers stand beside the chain's feed, not beside its start: in run 020 the start of the chain to
    # u_cluster0/clk stood at the clock pin, where the west column meets the channel between the cluster rows, and
    # three levelling BUFx16f stacked on it were among the cells that detailed routing could not clear there.
    set feed [net_driver_iterm [[[$block findInst $chain_start] findITerm A] getNet]]
    if {$feed eq "NULL"} {
      lassign [[$block findInst $chain_start] getLocation] x y
    } else {
      lassign [[$feed getInst] getLocation] x y
    }
    set before [get_property [get_pins $name] arrival_max_rise]
    set step [expr {[get_property [get_pins $chain_start/Y] arrival_max_rise] - [get_property [get_pins $chain_start/A] arrival_max_rise]}]
    set added 0
    while {$added < 8 && [get_property [get_pins $name] arrival_max_rise] < $latest - $step / 2.0} {
      set buffer_name "${chain_start}_level_$added"
      insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $chain_start/A] -location [list [micron $x] [micron $y]] \
        -buffer_name $buffer_name -net_name ${buffer_name}_net
      set chain_start [[[net_driver_iterm [[[$block findInst $chain_start] findITerm A] getNet]] getInst] getName]
      incr added
      estimate_parasitics -placement
    }
    utl::info FLW 55 [format "%s: %d buffers, %.1f to %.1f ps at SS, latest pin %.1f ps" $name $added $before \
      [get_property [get_pins $name] arrival_max_rise] $latest]
  }
}

# Registers against the clusters' port registers
# The builder balances the register tree against the deepest flops of a cluster, which its view gives as the clock
# pin's insertion delay (max_clock_tree_path), while the top's registers talk only to the cluster's port registers,
# which its tree clocks earlier. With the cluster tree of run 021 the two lay 160 ps apart (278.7 and 438.6 ps at SS),
# the registers stood 446 ps after the cluster pins, and hold repair put 2,952 of its 5,881 buffers on the sequencer's
# inputs from the clusters. The register trunk is shortened by half the difference between the worst hold slack into
# the clusters and that out of them, so that both sides keep the same hold slack, within the setup slack that the
# paths out of the clusters leave above the margin.
proc interface_slack {pins delay} {
  set worst 1e30
  foreach path_end [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [get_property $path_end slack])}]
  }
  return $worst
}

proc balance_trunk_on_cluster_ports {pattern setup_margin} {
  set outputs [get_pins -of_objects [get_cells u_cluster*] -filter "direction == output"]
  set outputs [filter_pins $outputs {feed_req_* report_*}]
  set inputs [filter_pins [get_pins -of_objects [get_cells u_cluster*] -filter "direction == input"] {feed_valid feed_lane* feed_data* order_*}]
  estimate_parasitics -placement
  set hold_out [interface_slack $outputs min]
  set hold_in [interface_slack $inputs min]
  set setup_out [interface_slack $outputs max]
  set shift [expr {min(($hold_in - $hold_out) / 2.0, $setup_out - $setup_margin)}]
  utl::info FLW 56 [format "cluster ports at SS: hold %.1f ps out of the clusters, %.1f ps into them; setup %.1f ps out of them; register trunk %.1f ps shorter" \
    $hold_out $hold_in $setup_out [expr {max(0.0, $shift)}]]
  if {$shift > 0} {
    shorten_register_trunk $pattern $shift "registers clocked %.1f ps earlier against the cluster ports"
  }
}

proc filter_pins {pins patterns} {
  set kept {}
  foreach pin $pins {
    set name [get_property $pin lib_pin_name]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend kept $pin
        break
      }
    }
  }
  return $kept
}
