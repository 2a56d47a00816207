proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the input that a clock or a data bit passes through a buffer, an inverter or a clock gate
proc passing_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  if {![regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# clock port that reaches a flop's clock pin
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set input [passing_input [$driver getInst]]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc scan_swap_flops {enable_port} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regsub {^DFFHQN(x[0-9]+_)} [$master getName] {SDFH\1} scan_name]} {
      continue
    }
    set scan_master [[ord::get_db] findMaster $scan_name]
    if {$scan_master eq "NULL"} {
      utl::error FLW 10 "no scan flop for [$master getName]"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr count
  }
  utl::info FLW 11 "replaced $count flops by scan flops, enable $enable_port"
}

# a synchronizer's first stage takes its data from a flop of another clock
proc is_first_stage {inst domains} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set source [$driver getInst]
    if {[dict exists $domains $source]} {
      return [expr {[dict get $domains $source] ne [dict get $domains $inst]}]
    }
    set input [passing_input $source]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 12 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# the constant net that held an output port low until its chain took it
proc drop_tie_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver [net_driver $net]
  if {[llength [$net getITerms]] > 1 || $driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  odb::dbNet_destroy $net
  if {[string match TIE* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}

proc serpentine_key {x y band} {
  set row [expr {int([micron $y] / $band)}]
  return [list $row [expr {$row % 2 ? -$x : $x}]]
}

# placement fence of a flop, as a serpentine key of the fence's centre; flops outside fences come first
proc zone_key {inst} {
  set group [$inst getGroup]
  if {$group eq "NULL" || [$group getRegion] eq "NULL"} {
    return {-1 0}
  }
  set left 1e12
  set bottom 1e12
  set right -1e12
  set top -1e12
  foreach box [[$group getRegion] getBoundaries] {
    set left [expr {min($left, [$box xMin])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set right [expr {max($right, [$box xMax])}]
    set top [expr {max($top, [$box yMax])}]
  }
  return [serpentine_key [expr {round(($left + $right) / 2)}] [expr {round(($bottom + $top) / 2)}] [micron [expr {$top - $bottom}]]]
}

# Flops that share a clock net follow each other, so that a chain crosses between branches of the tree,
# where hold is hardest, only once a group. Groups and the flops within them run in a serpentine, and a chain
# finishes one fence before it enters the next, so that it crosses the banks only through the channel.
proc chain_order {insts band} {
  set groups {}
  foreach inst $insts {
    dict lappend groups [list [[$inst findITerm CLK] getNet] [zone_key $inst]] $inst
  }
  set keyed_groups {}
  dict for {key members} $groups {
    lassign $key net zone
    set x 0
    set y 0
    set keyed {}
    foreach inst $members {
      lassign [$inst getLocation] inst_x inst_y
      set x [expr {$x + $inst_x}]
      set y [expr {$y + $inst_y}]
      lappend keyed [list {*}[serpentine_key $inst_x $inst_y $band] [$inst getName] $inst]
    }
    set count [llength $members]
    set sorted [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]
    lappend keyed_groups [list {*}[serpentine_key [expr {$x / $count}] [expr {$y / $count}] [expr {$band * 4}]] \
      [$net getName] [lmap entry $sorted {lindex $entry 3}] {*}$zone]
  }
  set ordered {}
  set by_place [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed_groups]]]
  foreach group [lsort -integer -index 4 [lsort -integer -index 5 $by_place]] {
    lappend ordered {*}[lindex $group 3]
  }
  return $ordered
}

# plan: {clock_port first_chain chain_count} for each clock
proc scan_stitch {plan max_length band} {
  set block [ord::get_db_block]

  set domains {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
      dict set domains $inst [clock_port $inst]
    }
  }
  set planned [lmap entry $plan {lindex $entry 0}]
  dict for {inst clock} $domains {
    if {$clock ni $planned} {
      utl::error FLW 13 "scan flop [$inst getName] has clock '$clock', which has no chain"
    }
  }

  set report {}
  foreach entry $plan {
    lassign $entry clock first count
    set flops [chain_order [dict keys [dict filter $domains value $clock]] $band]
    set length [expr {int(ceil(double([llength $flops]) / $count))}]
    if {$length > $max_length} {
      utl::error FLW 14 "$clock needs chains of $length flops, over $max_length"
    }

    for {set index 0} {$index < $count} {incr index} {
      set chain [expr {$first + $index}]
      set members [lrange $flops [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
      if {![llength $members]} {
        utl::error FLW 15 "chain $chain of $clock is empty"
      }

      # a chain that ended on a first stage would shift a metastable bit out
      set tail [expr {[llength $members] - 1}]
      while {$tail > 0 && [is_first_stage [lindex $members $tail] $domains]} {
        incr tail -1
      }
      if {$tail != [llength $members] - 1} {
        set moved [lindex $members $tail]
        set members [lreplace $members $tail $tail]
        lappend members $moved
      }

      set net [port_net $block "scan_in\[$chain\]"]
      foreach inst $members {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
          [$inst findITerm QN] connect $net
        }
      }

      set out [$block findBTerm "scan_out\[$chain\]"]
      set old [$out getNet]
      $out disconnect
      $out connect $net
      if {$old ne "NULL"} {
        drop_tie_net $old
      }

      lappend report [list $chain $clock [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
    }
  }

  foreach line $report {
    puts [format "chain %2d %-9s %4d flops  %s .. %s" {*}$line]
  }
}
