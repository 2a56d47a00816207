set corner $::env(CHECK_CORNER)
set out $::env(CHECK_OUT)
set tolerance $::env(CHECK_TOLERANCE)

proc fail {text} {
  puts "view_check: $::corner: $text"
  exit 1
}

proc need {path what} {
  if {$path eq "" || ![file readable $path]} { fail "$what is missing: $path" }
}

proc ps {value} { format %.1f $value }

# interfaces by port name
set interfaces {
  ingress {in_*}
  egress {out_*}
  ring {ring_in_* ring_out_*}
  scan {scan_in* scan_out*}
}

# libraries and the view
foreach lib $::env(CHECK_LIBS) {
  need $lib "Liberty file"
  read_liberty $lib
}
need $::env(CHECK_VIEW) "view"
set early_view [expr {[info exists ::env(CHECK_VIEW_EARLY)] ? $::env(CHECK_VIEW_EARLY) : ""}]
if {$early_view eq ""} {
  read_liberty $::env(CHECK_VIEW)
} else {
  need $early_view "early view"
  read_liberty -max $::env(CHECK_VIEW)
  read_liberty -min $early_view
}
file mkdir $out
set cell [lindex [get_lib_cells -quiet */dfa_engine] 0]
if {![llength $cell]} { fail "$::env(CHECK_VIEW) holds no dfa_engine cell" }

# wrapper around one engine
source [file join [file dirname [info script]] engine_wrapper.tcl]
set wrapper $out/dfa_engine_wrapper.v
write_macro_wrapper $cell dfa_engine_wrapper $wrapper
read_verilog $wrapper
link_design dfa_engine_wrapper

# outside registers
# The budgets count from the register nearest the mean clock arrival at the engine's registers. The chip's registers
# on the other side are placed at its arrival, early for hold and late for setup, as the port clock table gives it.
need $::env(CHECK_CLOCKS) "port clock table"
set arrivals {}
set channel [open $::env(CHECK_CLOCKS)]
set header [split [gets $channel] \t]
while {[gets $channel line] >= 0} {
  if {[string match "#*" $line]} continue
  set row {}
  foreach key $header value [split $line \t] { dict set row $key $value }
  if {[dict get $row interface] ne "reference"} continue
  if {[dict get $row corner] ne $corner} { fail "$::env(CHECK_CLOCKS) is of corner [dict get $row corner]" }
  dict set arrivals [dict get $row clock] [list [dict get $row early] [dict get $row late]]
}
close $channel

foreach command {set_input_delay set_output_delay} {
  rename ::$command ::engine_$command
  proc ::$command {args} "outside_delay $command \$args"
}

proc outside_delay {command words} {
  set clock ""
  set sides {}
  set value ""
  set rest {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    switch -- $word {
      -clock { set clock [lindex $words [incr index]] }
      -min - -max { lappend sides [string range $word 1 end] }
      -add_delay { lappend rest $word }
      default {
        if {[string match -* $word]} { fail "$command $word is not taken here" }
        if {$value eq "" && [string is double -strict $word]} { set value $word } else { lappend rest $word }
      }
    }
  }
  if {![dict exists $::arrivals $clock]} { fail "no clock arrival of $clock in the port clock table" }
  lassign [dict get $::arrivals $clock] early late
  if {![llength $sides]} { set sides {min max} }
  foreach side $sides {
    set shift [expr {$side eq "min" ? $early : $late}]
    set moved [expr {$command eq "set_input_delay" ? $value + $shift : $value - $shift}]
    engine_$command -clock $clock -$side $moved {*}$rest
  }
}

# the engine's own constraints, its clocks propagated to the engine's pins
need $::env(CHECK_SDC) "constraints"
source $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {$early_view ne ""} {
  set_timing_derate -cell_delay -early 1.0 [get_cells u_engine]
  set_timing_derate -cell_delay -late 1.0 [get_cells u_engine]
}

# figures of the view, worst of each interface
set view {}
dict for {interface patterns} $interfaces {
  foreach port [get_ports $patterns] {
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      set object [get_pins u_engine/[get_full_name $port]]
    } else {
      set object $port
    }
    foreach side {max min} check {setup hold} {
      set slack [get_property $object slack_$side]
      if {![string is double -strict $slack] || abs($slack) > 1e6} continue
      set key [list $interface "$direction $check"]
      if {![dict exists $view $key] || $slack < [lindex [dict get $view $key] 0]} {
        dict set view $key [list $slack [get_full_name $port]]
      }
    }
  }
}

# sign-off figures, worst of each interface, from the paths that start or end at its ports
need $::env(CHECK_SIGNOFF) "sign-off timing"
set signoff {}
set channel [open $::env(CHECK_SIGNOFF)]
while {[gets $channel line] >= 0} {
  if {![string match "slack\t*" $line]} continue
  lassign [split $line \t] kind side role is_output slack endpoint startpoint
  switch -- $role {
    setup - {output setup} { set check setup }
    hold - {output hold} { set check hold }
    default { continue }
  }
  if {![string is double -strict $slack]} { fail "cannot read sign-off line: $line" }
  if {$is_output} {
    set port $endpoint
    set direction output
  } else {
    set port $startpoint
    set direction input
  }
  dict for {interface patterns} $interfaces {
    if {![llength [lmap pattern $patterns { if {![string match $pattern $port]} continue; set pattern }]]} continue
    set object [get_ports -quiet $port]
    if {[llength $object] != 1 || [get_property $object direction] ne $direction} continue
    set key [list $interface "$direction $check"]
    set slack [expr {$slack * 1000}]
    if {![dict exists $signoff $key] || $slack < [lindex [dict get $signoff $key] 0]} {
      dict set signoff $key [list $slack $port]
    }
  }
}
close $channel

# comparison
set rows {}
set failed 0
dict for {interface patterns} $interfaces {
  foreach check {{input setup} {input hold} {output setup} {output hold}} {
    set key [list $interface $check]
    set have_view [dict exists $view $key]
    set have_signoff [dict exists $signoff $key]
    if {!$have_view && !$have_signoff} continue
    if {!$have_view || !$have_signoff} {
      lappend rows [list $interface $check $corner \
        [expr {$have_view ? [ps [lindex [dict get $view $key] 0]] : "none"}] \
        [expr {$have_signoff ? [ps [lindex [dict get $signoff $key] 0]] : "none"}] - FAIL]
      incr failed
      continue
    }
    lassign [dict get $view $key] view_slack view_port
    lassign [dict get $signoff $key] signoff_slack signoff_port
    set difference [expr {$view_slack - $signoff_slack}]
    set result [expr {abs($difference) <= $tolerance ? "pass" : "FAIL"}]
    if {$result eq "FAIL"} { incr failed }
    lappend rows [list $interface $check $corner [ps $view_slack] [ps $signoff_slack] [ps $difference] $result \
      $view_port $signoff_port]
  }
}
if {![llength $rows]} { fail "no figures to compare" }

set channel [open $out/compare_$corner.tsv w]
puts $channel [join {interface check corner view signoff difference result view_port signoff_port} \t]
foreach row $rows { puts $channel [join $row \t] }
close $channel
foreach row $rows { puts [format "%-8s %-13s %-3s %9s %9s %8s  %s" {*}[lrange $row 0 6]] }
puts "view_check: $corner: [llength $rows] figures, $failed outside $tolerance ps"
exit [expr {$failed ? 1 : 0}]
