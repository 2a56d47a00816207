# Hold buffers of a routed or placed database, grouped by the endpoint that their chain ends on: the module of the
# register (scan inputs apart), a cluster pin, a port, an input buffer or unnamed logic. Run records quote its table.
# HOLD_ODB=<database> openroad -exit -no_init scripts/hold_groups.tcl
read_db $::env(HOLD_ODB)
set block [ord::get_db_block]
array set groups {}
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr total
  set net [[$inst findITerm Y] getNet]
  set end "?"
  for {set i 0} {$i < 50} {incr i} {
    set next ""
    foreach it [$net getITerms] {
      if {[$it isInputSignal]} {
        set load [$it getInst]
        if {[string match hold* [$load getName]]} { set next $load } else { set end "[$load getName]/[[$it getMTerm] getName]" }
      }
    }
    if {$next eq ""} break
    set net [[$next findITerm Y] getNet]
  }
  if {$end eq "?"} { foreach bt [$net getBTerms] { set end "port" } }
  set inst_name [lindex [split $end /] 0]
  if {[string match u_cluster* $inst_name]} {
    set pin [lindex [split $end /] end]
    regsub {\[.*} $pin {} pin
    set g "$inst_name/$pin"
  } elseif {$end eq "port"} { set g port
  } elseif {$end eq "?"} { set g "no endpoint found"
  } elseif {[regexp {^input[0-9]+$} $inst_name]} { set g "input buffers of ports"
  } elseif {[regexp {^_[0-9]+_$} $inst_name]} { set g "unnamed logic"
  } elseif {[regexp {^(place|wire|rebuffer|split)[0-9]+$} $inst_name]} { set g "repair buffers"
  } else {
    set g [lindex [split $inst_name .] 0]
    regsub {\\?\[.*} $g {} g
    set pin [lindex [split $end /] end]
    if {$pin in {SE SI}} { set g "$g (scan $pin)" }
  }
  if {![info exists groups($g)]} {set groups($g) 0}
  incr groups($g)
}
puts "hold buffers: $total"
foreach {g n} [lsort -stride 2 -index 1 -integer -decreasing [array get groups]] { puts [format "%6d  %s" $n $g] }
