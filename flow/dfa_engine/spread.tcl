# Cells that repair_design leaves over a macro, spread over the rows before legalisation
#
# repair_design puts its buffers on the nets' Steiner trees, and the long nets from the west column to the east
# clusters cross u_cluster0 and u_cluster1 on M6 and M7, so their repeaters land over the clusters, where there are no
# rows. In run 029 that was 1,148 cells, 333 of them at x 170 to 180 um. The legaliser moves each cell to the nearest
# free site, so they filled the channel between the cluster rows at x 155 to 190 um solid, BUFx12f and BUFx16f side by
# side, and the first ECO round's detailed route kept 63 of its 66 markers in that channel (runs/030). Here each cell
# off the rows (1,751 in run 029's placement, the 1,148 over a macro among them) goes to the nearest 5 um bin of rows
# that stays below SPREAD_DENSITY (0.5 unless set) with the cells already on the rows counted, and the legaliser then
# only moves it within that bin.
#
# On only with TOP_CHANNEL_RELIEF=1.
if {![info exists ::env(TOP_CHANNEL_RELIEF)] || $::env(TOP_CHANNEL_RELIEF) ne "1"} {
  return
}

# The flow sources this inside a procedure, so its state lives in a namespace of its own.
namespace eval ::spread {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {round(5.0 * $dbu)}]
  set density [expr {[info exists ::env(SPREAD_DENSITY)] ? $::env(SPREAD_DENSITY) : 0.5}]
  set core [$block getCoreArea]
  set x0 [$core xMin]
  set y0 [$core yMin]
  set columns [expr {([$core xMax] - $x0 + $bin - 1) / $bin}]
  set rows_n [expr {([$core yMax] - $y0 + $bin - 1) / $bin}]

  proc bin_of {x y} {
    set i [expr {max(0, min($::spread::columns - 1, ($x - $::spread::x0) / $::spread::bin))}]
    set j [expr {max(0, min($::spread::rows_n - 1, ($y - $::spread::y0) / $::spread::bin))}]
    return [list $i $j]
  }

  # row area and the rows by bin
  array set capacity {}
  array set bin_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lassign [bin_of [$box xMin] [$box yMin]] i_low j_low
    lassign [bin_of [expr {[$box xMax] - 1}] [expr {[$box yMax] - 1}]] i_high j_high
    for {set i $i_low} {$i <= $i_high} {incr i} {
      for {set j $j_low} {$j <= $j_high} {incr j} {
        set bx0 [expr {max([$box xMin], $x0 + $i * $bin)}]
        set bx1 [expr {min([$box xMax], $x0 + ($i + 1) * $bin)}]
        set by0 [expr {max([$box yMin], $y0 + $j * $bin)}]
        set by1 [expr {min([$box yMax], $y0 + ($j + 1) * $bin)}]
        if {$bx1 <= $bx0 || $by1 <= $by0} continue
        set area [expr {double($bx1 - $bx0) * ($by1 - $by0) * $density}]
        if {[info exists capacity($i,$j)]} {
          set capacity($i,$j) [expr {$capacity($i,$j) + $area}]
        } else {
          set capacity($i,$j) $area
        }
        lappend bin_rows($i,$j) [list $bx0 [$box yMin] $bx1 [$box yMax]]
      }
    }
  }

  # Fenced regions (the egress strip) take none of them: the legaliser would push them out again.
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      foreach key [array names capacity] {
        lassign [split $key ,] i j
        set bx [expr {$x0 + $i * $bin + $bin / 2}]
        set by [expr {$y0 + $j * $bin + $bin / 2}]
        if {$bx >= [$box xMin] && $bx < [$box xMax] && $by >= [$box yMin] && $by < [$box yMax]} {
          unset capacity($key)
        }
      }
    }
  }

  proc on_row {x y} {
    lassign [bin_of $x $y] i j
    if {![info exists ::spread::bin_rows($i,$j)]} {
      return 0
    }
    foreach box $::spread::bin_rows($i,$j) {
      lassign $box bx0 by0 bx1 by1
      if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} {
        return 1
      }
    }
    return 0
  }

  # standard cells on rows take their room; the others are to be spread
  set orphans {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[on_row $cx $cy] || [$inst getGroup] ne "NULL"} {
      lassign [bin_of $cx $cy] i j
      if {[info exists capacity($i,$j)]} {
        set capacity($i,$j) [expr {$capacity($i,$j) - $area}]
      }
    } else {
      lappend orphans [list $cx $cy $area $inst]
    }
  }

  # bins by distance from a bin, near first
  set offsets {}
  for {set di [expr {-$columns}]} {$di <= $columns} {incr di} {
    for {set dj [expr {-$rows_n}]} {$dj <= $rows_n} {incr dj} {
      lappend offsets [list [expr {$di * $di + $dj * $dj}] $di $dj]
    }
  }
  set offsets [lsort -integer -index 0 $offsets]

  set moved 0
  set unplaced 0
  set distance 0.0
  foreach orphan [lsort -integer -index 0 $orphans] {
    lassign $orphan cx cy area inst
    lassign [bin_of $cx $cy] ci cj
    set done 0
    foreach offset $offsets {
      lassign $offset d di dj
      set i [expr {$ci + $di}]
      set j [expr {$cj + $dj}]
      if {![info exists capacity($i,$j)] || $capacity($i,$j) < $area} continue
      # the row in the bin nearest the cell, and the point on it nearest the cell
      set best {}
      foreach box $bin_rows($i,$j) {
        lassign $box bx0 by0 bx1 by1
        set width [[$inst getMaster] getWidth]
        if {$bx1 - $bx0 < $width} continue
        set x [expr {max($bx0, min($bx1 - $width, $cx - $width / 2))}]
        set y $by0
        set cost [expr {abs($x + $width / 2 - $cx) + abs($y - $cy)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $x $y]
        }
      }
      if {$best eq ""} continue
      lassign $best cost x y
      $inst setLocation $x $y
      set capacity($i,$j) [expr {$capacity($i,$j) - $area}]
      set distance [expr {$distance + $cost / double($dbu)}]
      incr moved
      set done 1
      break
    }
    if {!$done} {
      incr unplaced
    }
  }
  utl::info FLW 130 [format "orphan cells spread over the rows: %d of %d, mean move %.1f um, %d left to the legaliser" \
    $moved [llength $orphans] [expr {$moved ? $distance / $moved : 0}] $unplaced]
}
