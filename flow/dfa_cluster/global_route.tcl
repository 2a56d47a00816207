# The stock derate of 25% left two gcells one track over at the class map of lane 2, and the router asked for 22%.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.20

# full rows
# Run 020's detailed routing stalled with every marker in one 11 x 9 um window at the top of lane 2's tile, whose rows
# the tree and hold buffers had filled to 93% (runs/020-clean-rebuild.rst): pins that the router cannot reach in a full
# row. Cells in any 10 x 10 um window filled over 88% get a site of padding on either side, and detailed placement
# spreads them into the emptier rows around before global routing. The padding stays for the repairs of this stage.
proc pad_full_windows {limit step} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  array set area {}
  array set members {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set i [expr {int(([$box xMin] + [$box xMax]) / 2.0 / $dbu / $step)}]
    set j [expr {int(([$box yMin] + [$box yMax]) / 2.0 / $dbu / $step)}]
    if {![info exists area($i,$j)]} {
      set area($i,$j) 0.0
      set members($i,$j) {}
    }
    set area($i,$j) [expr {$area($i,$j) + [$box getDX] * [$box getDY] / ($dbu * $dbu)}]
    lappend members($i,$j) [$inst getName]
  }
  # windows of two by two bins
  set padded [dict create]
  set windows 0
  foreach key [array names area] {
    lassign [split $key ,] i j
    set sum 0.0
    set keys {}
    foreach di {0 1} {
      foreach dj {0 1} {
        set other "[expr {$i + $di}],[expr {$j + $dj}]"
        if {[info exists area($other)]} {
          set sum [expr {$sum + $area($other)}]
          lappend keys $other
        }
      }
    }
    if {$sum / (4.0 * $step * $step) > $limit} {
      incr windows
      puts [format "pad_full_windows: window at %.0f, %.0f um filled %.1f%%" [expr {$i * $step}] [expr {$j * $step}] \
        [expr {100.0 * $sum / (4.0 * $step * $step)}]]
      foreach other $keys {
        foreach name $members($other) {
          dict set padded $name 1
        }
      }
    }
  }
  puts "pad_full_windows: $windows windows over [expr {100 * $limit}]%, [dict size $padded] cells padded"
  if {[dict size $padded] > 0} {
    set_placement_padding -instances [get_cells [dict keys $padded]] -left 1 -right 1
    detailed_placement
    check_placement -verbose
  }
}
pad_full_windows 0.88 5.0
