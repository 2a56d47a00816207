source $::env(FLOW_LIB)/floorplan.tcl

# leaf buffers of the register tree, which reach the clock port through buffers alone
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
proc ungated_from {net root} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {$net eq $root} {
      return 1
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}
set leaves {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    continue
  }
  set net [$clock_pin getNet]
  if {$net eq "NULL" || [dict exists $leaves $net]} {
    continue
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [string match BUF* [[[$pin getInst] getMaster] getName]] && [ungated_from $net $clock_net]} {
      dict set leaves $net [$pin getInst]
    }
  }
}

# SRAM clocks
# Each SRAM gets a copy of its nearest leaf buffer, fed from the same net, so that it is clocked with the flops.
foreach sram [macro_instances fakeram* {}] {
  set clock_pin [$sram findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set nearest NULL
  set best 1e12
  foreach leaf [dict values $leaves] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set name "clkbuf_sram_[string map {\\ {} [ _ ] _ . _} [$sram getName]]"
  set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  utl::info FLW 40 [format "%s clocked beside %s, %.1f um away" [$sram getName] [$nearest getName] [micron $best]]
}
detailed_placement
estimate_parasitics -placement

# port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)

# Every scan input is a hold endpoint, so the buffer allowance is raised above the tool's 20% of the cells.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose

# tree and hold buffers join the supplies
global_connect
