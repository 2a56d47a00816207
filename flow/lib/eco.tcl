source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE_ODB)
set block [ord::get_db_block]
set start [clock seconds]

# constraints of the built tree
set ::clock_tree_built 1
read_sdc $::env(DESIGN_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# parasitics
# The sign-off extraction is used only when it was written after the database, because an older one names other nets.
# extract_parasitics rewrites every wire of the database that it runs on, dropping the router's patches and leaving
# zero-length segments, so the source is extracted in a session of its own and this one writes its database first.
proc read_spef_corners {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

set signoff_corners {slow SS fast FF typ TT}
set signoff_spef {}
if {[env_var_exists_and_non_empty ECO_SPEF_DIR]} {
  foreach corner $::env(CORNERS) {
    set spef $::env(ECO_SPEF_DIR)/[dict get $signoff_corners $corner].spef
    if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(ECO_SOURCE_ODB)]} {
      utl::warn FLW 60 "$spef is missing or older than the database, so the routed database is extracted instead"
      set signoff_spef {}
      break
    }
    dict set signoff_spef $corner $spef
  }
}
if {[dict size $signoff_spef]} {
  set before_source "sign-off extraction"
} else {
  set ::env(EXTRACT_ODB) $::env(ECO_SOURCE_ODB)
  set ::env(EXTRACT_SPEF) $::env(OBJECTS_DIR)/eco_before.spef
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $::env(FLOW_LIB)/extract.tcl \
    >@ stdout 2>@ stderr
  set before_source "flow extraction"
}
proc read_before_parasitics {} {
  global signoff_spef
  if {[dict size $signoff_spef]} {
    dict for {corner spef} $signoff_spef {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef_corners $::env(EXTRACT_SPEF)
  }
}
read_before_parasitics

proc timing_figures {} {
  set figures {}
  foreach corner $::env(CORNERS) {
    lappend figures $corner \
      [list [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
        [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  }
  return $figures
}
set before [timing_figures]
report_parasitic_annotation

# clock tree stays as built
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend clock_nets $net
  }
}
utl::info FLW 61 "[llength $clock_nets] clock nets are held"

# fillers out
set fill_masters {}
foreach pattern $::env(FILL_CELLS) {
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match $pattern [$master getName]]} {
        dict set fill_masters [$master getName] 1
      }
    }
  }
}
set fillers 0
foreach inst [$block getInsts] {
  if {[dict exists $fill_masters [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
utl::info FLW 62 "$fillers fill and decap cells removed"

# state before repair
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set connections {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connections [$net getName] [net_pins $net]
  }
}

# edits of the level's own, ahead of the repair
source_env_var_if_exists ECO_EDITS_TCL

# repair
source $::env(FASTROUTE_TCL)
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
global_route -start_incremental
# repair_design reads no extracted parasitics (EST-0027), and with wire load models it passed a net of run 021d at
# 366 ps of slew on its routed wire (net2709, 22 loads, 27 um from its driver) that sign-off failed on 22 pins. It
# repairs on the global route's parasitics instead. A round that starts from an ECO's result leaves it out
# (ECO_REPAIR_DESIGN 0): the global routes of the nets that the first round resized reach their old pins there
# (EST-0026), and the second round on run 022's result stopped with RSZ-0074; its slews are the extraction's, which
# strengthen_slow_nets reads (flow/lib/eco_repairs.tcl).
if {![info exists ::env(ECO_REPAIR_DESIGN)] || $::env(ECO_REPAIR_DESIGN) ne "0"} {
  estimate_parasitics -global_routing
  repair_design_helper
} else {
  utl::info FLW 92 "the slew repair on global routes is left out in this round"
}
# Timing repair reads the extraction again: on the global route's parasitics the hold repair of run 021d's second ECO
# left -7.8 ps at FF on the extracted result. The new buffers' nets have no parasitics there, and are short.
read_before_parasitics
# edits of the level's own that add cells, on the extraction, after the slew repair: made ahead of the incremental
# global route, their new nets have no route there, and the global route's parasitics then stopped run 022's ECO
# (EST-0005)
source_env_var_if_exists ECO_REPAIR_EDITS_TCL
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose {*}[env_var_or_empty ECO_SETUP_ARGS]
# a level's own step after the timing repair, where its repair edits define one
if {[info commands eco_after_setup_repair] ne ""} {
  eco_after_setup_repair
}

# Only new and resized cells may move, so every other cell is locked while they are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed $name]} {
    continue
  }
  lassign [dict get $placed $name] master location orient
  if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] && $orient eq [$inst getOrient]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# changed cells and nets
set added 0
set resized 0
set moved 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} {
    incr added
  } else {
    lassign [dict get $placed $name] master location orient
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      incr moved
    } else {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set removed [expr {[dict size $placed] + $added - [llength [$block getInsts]]}]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 63 "cells added $added, resized $resized, moved $moved, removed $removed; [dict size $touched] nets to route"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# detailed route
# A routed database can stop the router with DRT-1231 on a pin of an untouched net, whose old wire blocks every
# access point. In run 021 the failed run had also left 818 violations, shorts between old nets and the new buffers'
# nets, which a second run with the blocking net's wire destroyed kept through all its passes, and so did a second
# run with every touched net's wires destroyed again. After a failed run, or one that ends with violations, every
# signal wire is destroyed and the router runs again on the global route's guides.
# ECO_DROUTE_END_ITER caps the passes of each run and ECO_ROUTE_ATTEMPTS the runs (2 unless set); each run's markers
# are kept in 6_eco_drc_<run>.rpt.
set route_args {}
if {[info exists ::env(ECO_DROUTE_END_ITER)] && $::env(ECO_DROUTE_END_ITER) ne ""} {
  lappend route_args -droute_end_iter $::env(ECO_DROUTE_END_ITER)
}
set attempts 2
if {[info exists ::env(ECO_ROUTE_ATTEMPTS)] && $::env(ECO_ROUTE_ATTEMPTS) ne ""} {
  set attempts $::env(ECO_ROUTE_ATTEMPTS)
}
set attempt 0
while 1 {
  incr attempt
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1 {*}$route_args} message]
  set log [utl::teeStringEnd]
  if {[file exists $::env(REPORTS_DIR)/6_eco_drc.rpt]} {
    file copy -force $::env(REPORTS_DIR)/6_eco_drc.rpt $::env(REPORTS_DIR)/6_eco_drc_$attempt.rpt
  }
  if {$failed && ![regexp {DRT-1231} $log]} {
    error $message
  }
  if {!$failed && [drt::detailed_route_num_drvs] == 0} {
    break
  }
  if {$attempt >= $attempts} {
    if {$failed} {
      error $message
    }
    break
  }
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  utl::info FLW 64 [format "detailed route run %d %s; wires of all %d routed signal nets destroyed" $attempt \
    [expr {$failed ? "stopped on DRT-1231" : "ended with [drt::detailed_route_num_drvs] violations"}] $destroyed]
}
set violations [drt::detailed_route_num_drvs]

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# release the hold on the clock nets, which odb would keep
foreach net $clock_nets {
  $net setDoNotTouch 0
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# timing after
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco_after.spef
read_spef_corners $::env(OBJECTS_DIR)/eco_after.spef
set after [timing_figures]

# report
set report [open $::env(REPORTS_DIR)/6_eco.rpt w]
puts $report "source         $::env(ECO_SOURCE_ODB)"
puts $report "hold margin    $::env(ECO_HOLD_MARGIN) ps, setup margin $::env(ECO_SETUP_MARGIN) ps"
puts $report "parasitics     before: $before_source; after: flow extraction"
puts $report "cells          added $added, resized $resized, moved $moved, removed $removed"
puts $report "nets rerouted  [dict size $touched]"
puts $report "route          $violations violations after $attempt detailed route runs"
puts $report "run time       [expr {([clock seconds] - $start) / 60}] min"
puts $report ""
puts $report [format "%-8s %-7s %12s %12s %12s %12s" corner stage "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach corner $::env(CORNERS) {
  foreach stage {before after} {
    puts $report [format "%-8s %-7s %12.1f %12.1f %12.1f %12.1f" $corner $stage {*}[dict get [set $stage] $corner]]
  }
}
close $report
puts [exec cat $::env(REPORTS_DIR)/6_eco.rpt]

if {$violations > 0} {
  utl::error FLW 65 "$violations routing violations remain after the ECO"
}
