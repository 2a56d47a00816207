set out $::env(VIEW_READ_OUT)
set problems 0

proc problem {text} {
  puts "Error: view_read: $text"
  incr ::problems
}

# abstract, in OpenROAD only
set in_openroad [expr {[info commands read_lef] ne ""}]
if {$in_openroad} {
  read_lef $::env(VIEW_READ_TECH)
  read_lef $::env(VIEW_READ_LEF)
}

# both views of the corner
read_liberty -max $::env(VIEW_READ)
read_liberty -min $::env(VIEW_READ_EARLY)
set cells [get_lib_cells -quiet */dfa_engine]
if {[llength $cells] != 2} { problem "expected dfa_engine in both views, found [llength $cells]" }
set ports {}
foreach cell $cells {
  set names [lsort [lmap pin [get_lib_pins -of_objects $cell] {
    set name [lindex [split [get_full_name $pin] /] end]
    if {![regexp {\[\d+\]$} $name] && [llength [get_lib_pins -quiet "[get_full_name $cell]/$name\[*"]]} continue
    list $name [get_property $pin direction]
  }]]
  lappend ports $names
}
if {[llength $ports] == 2 && [lindex $ports 0] ne [lindex $ports 1]} { problem "the late and early views differ in their ports" }
set ports [lindex $ports 0]

# one instance, linked
source [file join [file dirname [info script]] engine_wrapper.tcl]
write_macro_wrapper [lindex $cells 0] dfa_engine_wrapper $out/dfa_engine_wrapper.v
read_verilog $out/dfa_engine_wrapper.v
link_design dfa_engine_wrapper

# abstract against the views
if {$in_openroad} {
  set master [[ord::get_db] findMaster dfa_engine]
  if {$master eq "NULL"} {
    problem "the abstract holds no dfa_engine"
  } else {
    if {[$master getType] ne "BLOCK"} { problem "dfa_engine is of class [$master getType] in the abstract" }
    # supply pins are left out, because the views hold them as plain inputs
    set supplies {}
    set terms {}
    foreach term [$master getMTerms] {
      if {[$term getSigType] in {POWER GROUND}} {
        lappend supplies [$term getName]
        continue
      }
      lappend terms [list [$term getName] [string map {INPUT input OUTPUT output INOUT inout} [$term getIoType]]]
    }
    set terms [lsort $terms]
    set ports [lmap port $ports { if {[lindex $port 0] in $supplies} continue; set port }]
    if {![llength $supplies]} { problem "the abstract has no supply pins" }
    foreach port $ports {
      if {$port ni $terms} { problem "[lindex $port 0] ([lindex $port 1]) of the views is not in the abstract" }
    }
    foreach term $terms {
      if {$term ni $ports} { problem "[lindex $term 0] ([lindex $term 1]) of the abstract is not in the views" }
    }
  }
}

set tool [expr {$in_openroad ? "OpenROAD" : "OpenSTA"}]
puts "view_read: [file tail $::env(VIEW_READ)] and [file tail $::env(VIEW_READ_EARLY)] in $tool: [llength $ports] ports, $problems problems"
exit [expr {$problems ? 1 : 0}]
