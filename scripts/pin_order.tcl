foreach name {PIN_ORDER_ODB PIN_ORDER_RST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "pin_order: $name is not set"
    exit 1
  }
}
set odb $::env(PIN_ORDER_ODB)
if {![file readable $odb] || [catch {read_db $odb}]} {
  puts "pin_order: cannot read $odb"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "dfa_engine"} {
  puts "pin_order: $odb holds no dfa_engine"
  exit 1
}
source flow/lib/floorplan.tcl

# pins by edge
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    puts "pin_order: $name has no pin"
    exit 1
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
    set position $y
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
    set position $y
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
    set position $x
  } else {
    set edge north
    set position $x
  }
  set direction [string tolower [string map {INPUT in OUTPUT out INOUT inout} [$bterm getIoType]]]
  lappend pins [list $name $direction $edge [[$box getTechLayer] getName] $position]
}

proc table {header rows} {
  set widths {}
  foreach column $header {
    lappend widths [string length $column]
  }
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $rule]
  lappend lines [string trimright [join [lmap width $widths cell $header {format "%-*s" $width $cell}] "  "]]
  lappend lines $rule
  foreach row $rows {
    lappend lines [string trimright [join [lmap width $widths cell $row {format "%-*s" $width $cell}] "  "]]
  }
  lappend lines $rule
  return [join $lines "\n"]
}

# ingress and egress, south to north, each with its distance from the pin below
set ordered {}
set pitches {}
foreach edge {west east} pattern {{in_*} {out_*}} {
  set edge_pins [lmap pin $pins {
    if {[lindex $pin 2] ne $edge || ![string match $pattern [lindex $pin 0]]} continue
    set pin
  }]
  set previous ""
  foreach pin [lsort -real -index 4 $edge_pins] {
    lassign $pin name direction side layer position
    set pitch [expr {$previous eq "" ? "" : [format "%.3f" [expr {$position - $previous}]]}]
    if {$pitch ne ""} { dict incr pitches [list $side $layer $pitch] }
    lappend ordered [list "``$name``" $direction $side $layer [format "%.3f" $position] $pitch]
    set previous $position
  }
}
set stray {}
foreach pin $pins {
  lassign $pin name direction edge
  if {([string match {in_*} $name] && $edge ne "west") || ([string match {out_*} $name] && $edge ne "east")} {
    lappend stray $name
  }
}
if {[llength $stray]} {
  puts "pin_order: ingress or egress pins off their edge: $stray"
  exit 1
}

# other ports, one row a bus
set buses {}
foreach pin $pins {
  lassign $pin name direction edge layer position
  if {[string match {in_*} $name] || [string match {out_*} $name]} {
    continue
  }
  set bus $name
  set bit ""
  regexp {^(.*)\[(\d+)\]$} $name -> bus bit
  dict lappend buses $bus [list $bit $direction $edge $layer $position]
}
set others {}
foreach bus [lsort [dict keys $buses]] {
  set members [dict get $buses $bus]
  set label $bus
  if {[lindex $members 0 0] ne ""} {
    set bits [lsort -integer [lmap member $members {lindex $member 0}]]
    set label "$bus\[[lindex $bits end]:[lindex $bits 0]\]"
  }
  set edges [join [lsort -unique [lmap member $members {lindex $member 2}]] ", "]
  set layers [join [lsort -unique [lmap member $members {lindex $member 3}]] ", "]
  set positions [lsort -real [lmap member $members {lindex $member 4}]]
  if {[llength $positions] == 1} {
    set span [format "%.3f" [lindex $positions 0]]
  } else {
    set span [format "%.3f to %.3f" [lindex $positions 0] [lindex $positions end]]
  }
  lappend others [list "``$label``" [lindex $members 0 1] $edges $layers $span]
}

# the usual pitch of each edge and layer, and the gaps where the order leaves room
set spacing {}
foreach edge {west east} {
  set counts [dict filter $pitches script {key count} { expr {[lindex $key 0] eq $edge} }]
  if {![dict size $counts]} continue
  set common [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  lassign $common side layer pitch
  set wider [lsort -unique -real [lmap {key count} $counts {
    if {[lindex $key 2] <= $pitch} continue
    lindex $key 2
  }]]
  set sentence "On the $edge edge the pins are on $layer at a pitch of $pitch um"
  if {[llength $wider]} {
    append sentence ", with wider gaps of [join $wider {, }] um where the table shows them"
  }
  lappend spacing "$sentence."
}

set width [format "%.2f" [micron [$die dx]]]
set height [format "%.2f" [micron [$die dy]]]
set text ".. generated by scripts/pin_order.tcl from the routed dfa_engine (6_final.odb); do not edit

Pin order
---------

The die measures $width x $height um. Positions are pin centres in um from
the die's lower left corner: the y coordinate on the west and east edges
and the x coordinate on the south and north edges. Ingress pins are placed
on the west edge and egress pins on the east edge. Both are listed from
south to north, and the pitch column gives each pin's distance from the pin
below it.

[join $spacing "\n"]

[table {pin direction edge layer position pitch} $ordered]

The other signal ports are placed as follows, one row for each port or bus.

[table {port direction edge layer position} $others]
"
set channel [open $::env(PIN_ORDER_RST) w]
puts -nonewline $channel $text
close $channel
puts "pin_order: [llength $ordered] ingress and egress pins, [llength $others] other ports, written to $::env(PIN_ORDER_RST)"
