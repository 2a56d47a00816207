set misses 0
set checked 0

proc pass {what} {
  global checked
  incr checked
  puts "ok    $what"
}

proc miss {what} {
  global checked misses
  incr checked
  incr misses
  puts "MISS  $what"
}

proc expect {condition what} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $what
  } else {
    miss $what
  }
}

proc abort {what} {
  puts "MISS  $what"
  puts "check_floorplan: FAIL (input unreadable)"
  exit 1
}

foreach name {CHECK_LEVEL CHECK_ODB CHECK_CONFIG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    abort "$name is not set"
  }
}
set level $::env(CHECK_LEVEL)
if {$level ni {dfa_cluster dfa_engine}} {
  abort "unknown level $level"
}

# flow settings
proc read_settings {path} {
  if {[catch {open $path} channel]} {
    abort "cannot read settings $path"
  }
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  set settings {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  return $settings
}

proc setting {name} {
  global settings
  set value [dict get $settings $name]
  while {[regexp {\$\(([A-Z0-9_]+)\)} $value -> inner]} {
    set replacement ""
    if {[dict exists $settings $inner]} {
      set replacement [dict get $settings $inner]
    } elseif {[info exists ::env($inner)]} {
      set replacement $::env($inner)
    }
    set value [string map [list "\$($inner)" $replacement] $value]
  }
  return $value
}

set settings [read_settings $::env(CHECK_CONFIG)]
foreach name {DESIGN_NAME MAX_ROUTING_LAYER SDC_FILE MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
  if {![dict exists $settings $name]} {
    abort "$name missing from $::env(CHECK_CONFIG)"
  }
}
if {[setting DESIGN_NAME] ne $level} {
  abort "$::env(CHECK_CONFIG) is not the configuration of $level"
}

# placed design and libraries
if {![file readable $::env(CHECK_ODB)] || [catch {read_db $::env(CHECK_ODB)}]} {
  abort "cannot read $::env(CHECK_ODB)"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  abort "$::env(CHECK_ODB) holds no $level"
}
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
foreach vt [setting ASAP7_USE_VT] {
  set tag [string map {VT ""} $vt]
  foreach lib [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${tag}VT_SS_nldm_2*.lib*] {
    read_liberty $lib
  }
}
foreach lib [setting ADDITIONAL_LIBS] {
  if {[catch {read_liberty $lib}]} {
    abort "cannot read Liberty $lib"
  }
}

set core [$block getCoreArea]
set die [$block getDieArea]
puts "check_floorplan: $level from $::env(CHECK_ODB) with $::env(CHECK_CONFIG)"

# utilization
set core_area [expr {[micron [$core dx]] * [micron [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "      core %.1f x %.1f um, cells %.0f um2, macros %.0f um2" [micron [$core dx]] [micron [$core dy]] $cell_area $macro_area]
if {$level eq "dfa_cluster"} {
  # The outline is sized from the synthesized netlist at 56%. Scan flops and port buffers are in by global placement,
  # and repair adds its share later, so the placed figure may stand 2 points either side.
  expect {abs($utilization - 56.0) <= 2.0} [format "utilization %.1f%% within 56 +- 2%%" $utilization]
} else {
  pass [format "utilization %.1f%% (no target at the top)" $utilization]
}

# macros
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
set macros [macro_instances * {}]
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  expect {[$macro getPlacementStatus] in {FIRM LOCKED COVER}} "$name is fixed"
  expect {[$macro getOrient] in {R0 MX MY R180}} "$name orientation [$macro getOrient] is not rotated"
  expect {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} "$name lies inside the core"
  lassign [$macro getLocation] x y
  expect {$x % $grid == 0 && $y % $grid == 0} "$name on the manufacturing grid"
  foreach other $macros {
    if {$other eq $macro || [string compare [$other getName] $name] < 0} {
      continue
    }
    set other_box [$other getBBox]
    set overlap [expr {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]}]
    if {$overlap} {
      miss "$name overlaps [$other getName]"
    }
  }

  # keep-out: no row reaches into the halo
  set x1 [expr {[$box xMin] - round($halo_x * [$block getDbUnitsPerMicron])}]
  set y1 [expr {[$box yMin] - round($halo_y * [$block getDbUnitsPerMicron])}]
  set x2 [expr {[$box xMax] + round($halo_x * [$block getDbUnitsPerMicron])}]
  set y2 [expr {[$box yMax] + round($halo_y * [$block getDbUnitsPerMicron])}]
  set intruders 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x2 && $x1 < [$row_box xMax] && [$row_box yMin] < $y2 && $y1 < [$row_box yMax]} {
      incr intruders
    }
  }
  expect {$intruders == 0} "$name keeps its $halo_x x $halo_y um keep-out free of rows"
}

if {$level eq "dfa_cluster"} {
  set banks_lo [macro_instances fakeram_256x64 u_bank_lo]
  set banks_hi [macro_instances fakeram_256x64 u_bank_hi]
  set class_maps [macro_instances fakeram7_64x28 u_class_map]
  expect {[llength $banks_lo] == 4 && [llength $banks_hi] == 4 && [llength $class_maps] == 4} "four lane tiles of two banks and a class map"
  foreach bank_lo $banks_lo bank_hi $banks_hi class_map $class_maps {
    if {$bank_lo eq "" || $bank_hi eq "" || $class_map eq ""} {
      break
    }
    set lane [instance_index $bank_lo g_lane]
    set left [$bank_lo getBBox]
    set right [$bank_hi getBBox]
    set map [$class_map getBBox]
    set gap [micron [expr {[$right xMin] - [$left xMax]}]]
    expect {[$bank_lo getOrient] eq "MY" && [$bank_hi getOrient] eq "R0" && $gap > 0} "lane $lane banks face each other (pins east on the left bank, west on the right)"
    expect {$gap <= 25.0} [format "lane %d pin edges %.2f um apart, at most 25" $lane $gap]
    expect {[$left yMin] == [$right yMin]} "lane $lane banks side by side"
    expect {[$map xMin] >= [$left xMax] && [$map xMax] <= [$right xMin]} "lane $lane class map inside the gap"
  }
} else {
  set clusters [lsort -command compare_instance_names [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dfa_cluster"} continue
    set inst
  }]]
  expect {[llength $clusters] == 4} "four cluster instances"
  foreach cluster $clusters {
    expect {[$cluster getOrient] eq "R0"} "[$cluster getName] placed R0, so one pin assignment serves all four"
  }
  foreach cluster $clusters {
    set box [$cluster getBBox]
    foreach other $clusters {
      if {[string compare [$other getName] [$cluster getName]] <= 0} {
        continue
      }
      set other_box [$other getBBox]
      set dx [micron [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]]
      set dy [micron [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]]
      if {$dx > 0 && $dy <= 0} {
        expect {$dx <= 10.0} [format "channel %s to %s %.2f um, at most 10" [$cluster getName] [$other getName] $dx]
      } elseif {$dy > 0 && $dx <= 0} {
        expect {$dy <= 10.0} [format "channel %s to %s %.2f um, at most 10" [$cluster getName] [$other getName] $dy]
      }
    }
  }
  foreach bank [macro_instances fakeram_256x128 {}] {
    set column [expr {[instance_index $bank g_bank] < 2 ? "MY" : "R0"}]
    expect {[$bank getOrient] eq $column} "[$bank getName] pins face the west column logic"
  }
}

# pin sides
if {$level eq "dfa_cluster"} {
  set sides {west {clk rst_n feed_* order_* report_*} south {ring_*} north {scan_* test_mode}}
} else {
  set sides {west {in_* clk rst_n} east {out_*} south {ring_*} north {scan_* test_mode}}
}
set max_layer [setting MAX_ROUTING_LAYER]
set max_level [[[ord::get_db_tech] findLayer $max_layer] getRoutingLevel]
set wrong {}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend unplaced $name
    continue
  }
  foreach box [[lindex $pins 0] getBoxes] {
    set layer [$box getTechLayer]
    if {[$box xMin] <= [$die xMin]} {
      set side west
    } elseif {[$box xMax] >= [$die xMax]} {
      set side east
    } elseif {[$box yMin] <= [$die yMin]} {
      set side south
    } else {
      set side north
    }
    if {$side ne $wanted || [$layer getRoutingLevel] > $max_level} {
      lappend wrong "$name ($side, [$layer getName])"
    }
  }
}
expect {![llength $unplaced]} "every port has a pin ([llength $unplaced] without: [lrange $unplaced 0 4])"
expect {![llength $wrong]} "every pin on its side at or below $max_layer ([llength $wrong] wrong: [lrange $wrong 0 4])"

# routing layers
if {$level eq "dfa_cluster"} {
  set wanted_layer M5
  set wanted_supply M5
} else {
  set wanted_layer M7
  set wanted_supply M9
}
expect {$max_layer eq $wanted_layer} "MAX_ROUTING_LAYER $max_layer is $wanted_layer"
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  if {$net eq "NULL"} {
    miss "supply net $supply exists"
    continue
  }
  set top_level 0
  set top_name ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        set top_level [$layer getRoutingLevel]
        set top_name [$layer getName]
      }
    }
  }
  expect {$top_name eq $wanted_supply} "$supply grid reaches $wanted_supply (top layer $top_name)"
  if {$level eq "dfa_cluster"} {
    set pin_layers {}
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend pin_layers [[$box getTechLayer] getName]
        }
      }
    }
    expect {[llength $pin_layers] > 0 && [lsort -unique $pin_layers] eq "M5"} "$supply block pins on M5 straps"
  }
}

# supplies
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
expect {![llength $loose]} "every supply pin on its net ([llength $loose] loose: [lrange $loose 0 4])"
# Cells are not legalized onto the rows before detailed placement, so the grid is checked on its own.
foreach supply {VDD VSS} {
  expect {![catch {check_power_grid -net $supply -floorplanning} message]} "check_power_grid $supply reaches every macro pin and grid shape"
}

# scan chains
# next scan flop or the chain's output, through the buffers that placement added
proc chain_step {net chain_out} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set further {}
    foreach net $nets {
      if {$chain_out ne "NULL" && [$chain_out getNet] eq $net} {
        return [list out $chain_out]
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop $inst]} {
          return [list flop $inst]
        }
        if {[$iterm isInputSignal] && [passing_input $inst] eq $iterm && ![string match ICG* [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend further [$output getNet]
            }
          }
        }
      }
    }
    set nets $further
  }
  return [list none ""]
}

set enable_port scan_en
set chained {}
set chain_count 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set chain_out [$block findBTerm "scan_out\[$chain\]"]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set clocks {}
  set last ""
  while {$net ne "NULL"} {
    lassign [chain_step $net $chain_out] kind next
    if {$kind eq "out"} {
      break
    }
    if {$kind ne "flop" || [dict exists $chained $next]} {
      set net NULL
      break
    }
    dict set chained $next $chain
    lappend clocks [clock_port $next]
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {$chain >= 16 && $level eq "dfa_engine"} {
    continue
  }
  incr chain_count
  set clocks [lsort -unique $clocks]
  expect {$net ne "NULL" && $length > 0} "chain $chain runs from scan_in to scan_out ($length flops)"
  expect {$length <= 500} "chain $chain of $length flops, at most 500"
  expect {[llength $clocks] == 1} "chain $chain has one clock ($clocks)"
}
expect {$chain_count == 16} "$chain_count chains, 16 wanted"

set domains {}
set outside {}
set enable_misses 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    dict set domains $inst [clock_port $inst]
    if {![dict exists $chained $inst]} {
      lappend outside [$inst getName]
    }
    set net [[$inst findITerm SE] getNet]
    # A routed enable tree can be deeper than a placed one; a walk that ends short of a port counts as a miss.
    for {set depth 0} {$depth < 64 && $net ne "NULL" && ![llength [$net getBTerms]]} {incr depth} {
      set driver [net_driver $net]
      set input [expr {$driver eq "NULL" ? "NULL" : [passing_input [$driver getInst]]}]
      set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
    if {$net eq "NULL" || ![llength [$net getBTerms]] || [[lindex [$net getBTerms] 0] getName] ne $enable_port} {
      incr enable_misses
    }
  } elseif {[string match {DFF*} [[$inst getMaster] getName]] && ![regexp {u_(core|ring)_reset_sync} [$inst getName]]} {
    lappend outside [$inst getName]
  }
}
expect {![llength $outside]} "every flop but the reset synchronizers is chained ([llength $outside] outside: [lrange $outside 0 4])"
expect {$enable_misses == 0} "$enable_port drives every scan enable ($enable_misses not)"
set first_stage_tails 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set chain_out [$block findBTerm "scan_out\[$chain\]"]
  if {$chain_out eq "NULL" || [$chain_out getNet] eq "NULL"} {
    continue
  }
  set driver [net_driver [$chain_out getNet]]
  while {$driver ne "NULL" && ![dict exists $domains [$driver getInst]] && [passing_input [$driver getInst]] ne "NULL"} {
    set driver [net_driver [[passing_input [$driver getInst]] getNet]]
  }
  if {$driver ne "NULL" && [dict exists $domains [$driver getInst]] && [is_first_stage [$driver getInst] $domains]} {
    incr first_stage_tails
  }
}
expect {$first_stage_tails == 0} "no chain ends on a synchronizer's first stage"

# constraints
set sdc [setting SDC_FILE]
sta::redirect_string_begin
set sdc_failed [catch {read_sdc $sdc} sdc_error]
set sdc_log [sta::redirect_string_end]
set unmatched [regexp -all -line {not found|matches nothing|no objects} $sdc_log]
expect {!$sdc_failed} "$sdc reads without error $sdc_error"
expect {$unmatched == 0} "every constraint in $sdc matches an object ($unmatched do not)"
if {$unmatched} {
  puts $sdc_log
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops
set setup_log [string trim [sta::redirect_string_end]]
expect {$setup_log eq ""} "check_setup finds no unconstrained endpoint, unclocked register, port without delay or loop"
if {$setup_log ne ""} {
  puts [join [lrange [split $setup_log "\n"] 0 20] "\n"]
}

if {$misses} {
  puts "check_floorplan: FAIL ($misses of $checked checks missed)"
  exit 1
}
puts "check_floorplan: PASS ($checked checks)"
