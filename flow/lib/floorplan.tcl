proc macro_instances {master_pattern name_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {![string match $master_pattern [[$inst getMaster] getName]]} {
      continue
    }
    if {[regexp $name_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_instance_names $found]
}

proc compare_instance_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# first decimal index in a hierarchical name, as in g_lane[2] or g_bank_2
proc instance_index {inst pattern} {
  if {![regexp "${pattern}\\D*?(\\d+)" [$inst getName] -> index]} {
    utl::error FLW 1 "no index after $pattern in [$inst getName]"
  }
  return $index
}

proc place_macro_checked {inst x y orientation} {
  if {$orientation ni {R0 MX MY R180}} {
    utl::error FLW 2 "[$inst getName] may not be rotated to $orientation"
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  puts [format "placed %-48s %-16s at %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
}

proc micron {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {![llength $names]} {
    utl::error FLW 3 "no port matches $patterns"
  }
  return $names
}

# Rows are cut where no cell may stand, so that tapcell ends them with caps in place of leaving taps in a blockage.
proc cut_rows_across {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set left [expr {round($x1 * $units)}]
  set bottom [expr {round($y1 * $units)}]
  set right [expr {round($x2 * $units)}]
  set top [expr {round($y2 * $units)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $left || [$box xMin] >= $right} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set pitch [$row getSpacing]
    set row_left [$box xMin]
    set row_right [$box xMax]
    set row_bottom [$box yMin]
    odb::dbRow_destroy $row

    set sites_left [expr {($left - $row_left) / $pitch}]
    if {$sites_left > 0} {
      odb::dbRow_create $block ${name}_west $site $row_left $row_bottom $orient HORIZONTAL $sites_left $pitch
    }
    set east_start [expr {$row_left + int(ceil(double($right - $row_left) / $pitch)) * $pitch}]
    set sites_right [expr {($row_right - $east_start) / $pitch}]
    if {$sites_right > 0} {
      odb::dbRow_create $block ${name}_east $site $east_start $row_bottom $orient HORIZONTAL $sites_right $pitch
    }
  }
}
