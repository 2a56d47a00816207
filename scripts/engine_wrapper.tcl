# A netlist with one instance of a macro's Liberty cell, its ports named as the macro's.
proc write_macro_wrapper {cell module path} {
  set names [lmap pin [get_lib_pins -of_objects $cell] { lindex [split [get_full_name $pin] /] end }]
  set buses {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [lindex [split [get_full_name $pin] /] end]
    if {$name in {VDD VSS}} continue
    set direction [get_property $pin direction]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend buses $bus [list $bit $direction]
    } elseif {![llength [lsearch -all -glob $names "$name\\\[*"]]} {
      dict lappend buses $name [list "" $direction]
    }
  }
  set declarations {}
  set connections {}
  dict for {bus bits} $buses {
    set direction [lindex $bits 0 1]
    if {$direction ni {input output}} { error "$bus is $direction, which the wrapper does not take" }
    if {[lindex $bits 0 0] eq ""} {
      lappend declarations "  $direction $bus;"
    } else {
      set indices [lsort -integer [lmap bit $bits { lindex $bit 0 }]]
      lappend declarations "  $direction \[[lindex $indices end]:[lindex $indices 0]\] $bus;"
    }
    lappend connections "    .$bus\($bus\)"
  }
  file mkdir [file dirname $path]
  set channel [open $path w]
  puts $channel "module $module ([join [dict keys $buses] {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  [get_property $cell name] u_engine (\n[join $connections ,\n]\n  );"
  puts $channel "endmodule"
  close $channel
}

