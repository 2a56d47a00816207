# Timing repair in three passes: setup, then hold with an allowance on setup, then setup again.
# The hold repair backs a buffer out when it lowers the design's worst setup slack and that slack is below the setup
# margin. After the top's setup repair the worst setup path stood at +1 ps, on an SRAM's write data beside the
# ingress registers, so the allowance lets hold buffers stand elsewhere, and the last pass takes back what they cost.
proc repair_timing_split {allowance args} {
  repair_timing_helper -setup {*}$args
  log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin [expr {-$allowance}] {*}$args -verbose
  repair_shift_hold $allowance {*}$args
  repair_timing_helper -setup {*}$args
}

# hold in scan shift
# The flow times function mode only. In scan shift both resets reach the flops as plain inputs and the shift paths
# run from the scan ports, so shift-mode hold and removal misses first showed at sign-off (runs/014, runs/015). A
# hold pass under the shift constraints repairs the shift paths' hold, and the function constraints are read again
# after it. The shift constraints are read over the function constraints, whose exceptions OpenSTA cannot take back,
# so the false hold paths from the reset pins hide the removal checks here; the top's ECO repairs those in sessions
# of their own (flow/lib/eco_repairs.tcl).
# Setup in shift has a 10 ns period, so that pass cannot see what its buffers cost function-mode setup. On the scan
# inputs into the clusters, which carry a 40% budget in both modes, its buffers took run 018 to -97.2 ps at global
# route. Its buffers on function-mode paths that then miss setup are taken out again, and a shift hold miss that
# this leaves shows at sign-off as a miss, not hidden.
proc repair_shift_hold {allowance args} {
  if {![info exists ::env(SHIFT_SDC)]} {
    return
  }
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  set ::clock_tree_built 1
  read_sdc $::env(SHIFT_SDC)
  log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin [expr {-$allowance}] {*}$args -verbose
  report_worst_slack -min
  read_sdc $::env(DESIGN_SDC)
  set added [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      dict set added [$inst getName] 1
    }
  }
  # the constraints are in ps, and so is the slack bound
  set taken {}
  foreach path_end [find_timing_paths -path_delay max -slack_max [expr {-$allowance}] -group_path_count 10000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set name [get_full_name [$pin instance]]
      if {[dict exists $added $name] && $name ni $taken} {
        lappend taken $name
      }
    }
  }
  puts "repair_shift_hold: [dict size $added] cells added in shift, [llength $taken] of them on function-mode paths below [expr {-$allowance}] ps of setup slack, taken out"
  if {[llength $taken] > 0} {
    # remove_buffers strips every buffer when its argument is empty or names no instance, so each name is looked up
    # first, and the names go in as separate words
    foreach name $taken {
      if {[$block findInst $name] eq "NULL"} {
        error "repair_shift_hold: shift-pass buffer $name not found"
      }
    }
    set count [llength [get_cells *]]
    remove_buffers {*}$taken
    # the resizer keeps a buffer that it must not remove (one that drives a port, for one), so the count is reported
    puts "repair_shift_hold: [llength $taken] buffers named, [expr {$count - [llength [get_cells *]]}] removed"
  }
}
