# Repairs of a routed database that the resizer does not make, sourced by a level's ECO edits (flow/lib/eco.tcl).
# They read the parasitics that the ECO session has loaded, which are those of the routed database.
source $::env(FLOW_LIB)/macro_clocks.tcl

# removal in scan shift
# In scan shift test_mode passes each reset straight from its pin, which the tester drives on the shift clock with no
# delay of its own, so the reset synchronizer's asynchronous pins meet a removal check against a clock that arrives
# there later than at the mean of the port registers. The resizer's hold repair does not treat removal checks: run
# 021c missed removal by 60.1 ps at SS on the ring reset synchronizer. Each asynchronous reset or set pin that the
# given ports reach through buffers alone gets buffers in front of it until its removal slack under the shift
# constraints is at least the margin at both corners.
# OpenSTA cannot take back the function constraints' exceptions, among them the false hold paths from the reset pins,
# so the count is found in a session of its own for each corner, on the database before the edits
# (flow/lib/removal_count.tcl), and the same buffers are then inserted here.
proc reset_async_pins {ports} {
  set block [ord::get_db_block]
  set pins {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      utl::error FLW 70 "no reset port $port"
    }
    set front [list [$bterm getNet]]
    while {[llength $front]} {
      set front [lassign $front net]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend front [[$inst findITerm Y] getNet]
        } elseif {[[$iterm getMTerm] getName] in {RESETN SETN}} {
          lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {![llength $pins]} {
    utl::error FLW 71 "no asynchronous pin behind $ports"
  }
  return $pins
}

# one buffer in front of the pins, one for each net that they are on
proc insert_delay_buffers {pins buffer_cell name} {
  set by_net [dict create]
  foreach pin $pins {
    dict lappend by_net [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
  }
  set index 0
  dict for {net loads} $by_net {
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $loads] -buffer_name ${name}_$index \
      -net_name ${name}_${index}_net
    incr index
  }
}

proc delay_reset_removal {shift_sdc ports margin_ps buffer_cell max_buffers} {
  set count 0
  set late {}
  foreach corner {slow fast} libs [list $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
    if {[info exists ::signoff_spef] && [dict size $::signoff_spef]} {
      set spef [dict get $::signoff_spef $corner]
    } else {
      set spef $::env(EXTRACT_SPEF)
    }
    set env_vars [list REMOVAL_LIBS $libs REMOVAL_ODB $::env(ECO_SOURCE_ODB) REMOVAL_SPEF $spef REMOVAL_SDC $shift_sdc \
      REMOVAL_PORTS $ports REMOVAL_MARGIN $margin_ps REMOVAL_CELL $buffer_cell REMOVAL_MAX $max_buffers]
    foreach {name value} $env_vars {
      set ::env($name) $value
    }
    set failed [catch {exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 1 \
      $::env(FLOW_LIB)/removal_count.tcl 2>@1} output]
    foreach {name value} $env_vars {
      unset ::env($name)
    }
    puts $output
    if {$failed || ![regexp -line {^removal_count: (\d+) buffers for \{(.*)\}$} $output -> found pins]} {
      utl::error FLW 73 "the removal count for the $corner corner failed"
    }
    set count [expr {max($count, $found)}]
    foreach pin $pins {
      if {$pin ni $late} {
        lappend late $pin
      }
    }
  }
  for {set index 0} {$index < $count} {incr index} {
    insert_delay_buffers $late $buffer_cell removal_delay_$index
  }
  utl::info FLW 74 "$count buffers in front of [llength $late] asynchronous pins behind $ports"
  return $count
}

# strong drivers for slow nets
# The resizer repairs slew on the global route's parasitics, and sign-off's extraction of the routed wires can read
# more: in run 021c a 166 um net along the horizontal channel, driven by a BUFx3, reached 388 ps at SS against 320 ps.
# Every net with a pin over the fraction of the limit, on the extraction, gets its driver raised to the strongest
# buffer of its threshold flavour where the driver is a buffer, and a strong buffer behind any other driver.
# A driver that is a hardened block's pin gets a strong buffer beside the pin. A raised buffer loads its own input net
# more, so the nets are read again after each pass, up to three, each net treated once: in run 022's ECO
# place7313, raised to a BUFx16f, took its input from u_cluster3 from under the bound to 334 ps at SS.
# The strong buffer is ECO_STRONG_BUFFER (a BUFx size without its flavour, BUFx16f unless set).
proc strong_buffer {flavour} {
  set size BUFx16f
  if {[info exists ::env(ECO_STRONG_BUFFER)] && $::env(ECO_STRONG_BUFFER) ne ""} {
    set size $::env(ECO_STRONG_BUFFER)
  }
  return ${size}_ASAP7_75t_$flavour
}

# The setup step's strong buffer is ECO_SETUP_STRONG_BUFFER where set, and the same otherwise.
proc setup_strong_buffer {flavour} {
  if {[info exists ::env(ECO_SETUP_STRONG_BUFFER)] && $::env(ECO_SETUP_STRONG_BUFFER) ne ""} {
    return $::env(ECO_SETUP_STRONG_BUFFER)_ASAP7_75t_$flavour
  }
  return [strong_buffer $flavour]
}

# A round may name a last size (last_size, a BUFx size without its flavour): a driver that is already the strong buffer
# is then raised to it. In run 023's second round 13 of 28 slow nets had the first round's BUFx8 as their driver and
# were left, and one of them read 328.3 ps at sign-off (place7286, 186 um to u_sequencer.reported_offset[12][8]).
proc strengthen_slow_nets {limit_ps fraction {last_size ""} {skip {}}} {
  set done [dict create]
  foreach name $skip {
    dict set done $name 1
  }
  for {set pass 1} {$pass <= 3} {incr pass} {
    set handled [strengthen_slow_nets_pass $limit_ps $fraction $done $last_size]
    if {![llength $handled]} {
      break
    }
    foreach name $handled {
      dict set done $name 1
    }
  }
}

proc strengthen_slow_nets_pass {limit_ps fraction done {last_size ""}} {
  set block [ord::get_db_block]
  set bound [expr {$limit_ps * $fraction}]
  set nets [dict create]
  if {![info exists ::slew_buffers]} {
    set ::slew_buffers 0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      if {[dict exists $done [$net getName]]} {
        continue
      }
      set slew [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slew_max]
      if {$slew > $bound} {
        dict set nets [$net getName] $net
      }
    }
  }
  set raised 0
  set buffered 0
  foreach net [dict values $nets] {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    # A hardened block's output pin gets a strong buffer on the free row nearest the pin: in run 022 five nets from
    # u_cluster3's pins to buffers 90 um away in the horizontal channel read up to 361 ps at SS.
    if {[[$inst getMaster] isBlock]} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
      lassign [$driver getAvgXY] found x y
      set point [nearest_row_point $x $y [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]]
      if {![llength $loads] || [llength [$net getBTerms]] || $point eq {}} {
        utl::warn FLW 82 "[$net getName]: no buffer for the pin [$inst getName]/[[$driver getMTerm] getName]"
        continue
      }
      set units [[ord::get_db_block] getDbUnitsPerMicron]
      insert_buffer -buffer_cell [strong_buffer R] -load_pins [get_pins $loads] \
        -location [list [expr {double([lindex $point 0]) / $units}] [expr {double([lindex $point 1]) / $units}]] \
        -buffer_name slew_buffer_$::slew_buffers -net_name slew_buffer_${::slew_buffers}_net
      incr ::slew_buffers
      incr buffered
      utl::info FLW 83 "[$net getName]: a [strong_buffer R] beside the pin [$inst getName]/[[$driver getMTerm] getName]"
      continue
    }
    if {![regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour]} {
      continue
    }
    if {[string match BUF* $master]} {
      set strong [strong_buffer $flavour]
      if {$master eq $strong && $last_size ne ""} {
        set strong ${last_size}_ASAP7_75t_$flavour
      }
      if {$master ne $strong} {
        replace_cell [get_cells [$inst getName]] $strong
        incr raised
        utl::info FLW 75 "[$net getName]: driver [$inst getName] from $master to $strong"
      }
    } else {
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
      if {![llength $loads] || [llength [$net getBTerms]]} {
        continue
      }
      # The buffer stands beside the driver, so that the long wire hangs on the buffer: placed by its loads, two such
      # buffers of run 022 left the wire on the weak driver and read up to 428 ps on their own inputs.
      lassign [$driver getAvgXY] found x y
      set units [[ord::get_db_block] getDbUnitsPerMicron]
      insert_buffer -buffer_cell [strong_buffer $flavour] -load_pins [get_pins $loads] \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name slew_buffer_$::slew_buffers -net_name slew_buffer_${::slew_buffers}_net
      incr ::slew_buffers
      incr buffered
      utl::info FLW 76 "[$net getName]: a [strong_buffer $flavour] behind [$inst getName] ($master)"
    }
  }
  utl::info FLW 77 "[dict size $nets] nets over [format %.0f $bound] ps of slew: $raised drivers raised, $buffered buffers added"
  return [dict keys $nets]
}

# strong buffers on the worst setup paths
# The timing repair can leave a few long paths short: in run 022 three endpoints from the sequencer's result slot to
# the egress arrival register, 400 um across the die, missed by up to 23.1 ps at SS behind BUFx3 repeaters that drove
# 25 to 32 fF each. Every buffer on a path whose setup slack at the slow corner is below the margin, clock buffers
# and hold buffers aside, is raised to the strongest buffer of its threshold flavour.
# The clock network is left alone: a path from an input port counts from its reference register's clock pin, so its
# pins include the clock tree's buffers up to that register, and the first ECO with this step raised the four
# buffers of the clock trunk behind the clk port.
proc clock_network_instances {} {
  set block [ord::get_db_block]
  set members [dict create]
  set front {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "CLOCK" || [[$bterm getNet] getSigType] eq "CLOCK" || [$bterm getName] in {clk ring_clk}} {
      lappend front [$bterm getNet]
    }
  }
  while {[llength $front]} {
    set front [lassign $front net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [dict exists $members [$inst getName]]} {
        continue
      }
      dict set members [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend front [$output getNet]
        }
      }
    }
  }
  return $members
}

proc strengthen_setup_paths {margin_ps max_paths} {
  set raised 0
  set ends 0
  set clock_cells [clock_network_instances]
  utl::info FLW 87 "[dict size $clock_cells] cells in the clock network are left as they are"
  foreach path_end [find_timing_paths -path_delay max -slack_max $margin_ps -group_path_count $max_paths \
      -endpoint_path_count 1] {
    incr ends
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL"} {
        continue
      }
      set name [get_full_name $inst]
      set master [get_property $inst ref_name]
      if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_([A-Z]+)$} $master -> flavour] || [dict exists $clock_cells $name] ||
          [string match clkbuf* $name] || [string match hold* $name]} {
        continue
      }
      # A buffer on an input port's net stays: its larger input would load the port's driver, which the constraints
      # set weak, and a static trial on run 022's ECO result lost 7.7 ps on u_cluster3/scan_in[11] so.
      set db_inst [[ord::get_db_block] findInst $name]
      set input_net [[$db_inst findITerm A] getNet]
      if {$input_net ne "NULL" && [llength [$input_net getBTerms]]} {
        continue
      }
      set strong [setup_strong_buffer $flavour]
      if {$master ne $strong} {
        replace_cell [get_cells $name] $strong
        incr raised
        utl::info FLW 78 "$name from $master to $strong"
      }
    }
  }
  utl::info FLW 79 "$ends setup path ends below $margin_ps ps: $raised buffers raised"
}

# hold buffers beside their loads
# The hold repair places its buffers by the driver of the net that it splits, so a buffer on a long net drives the
# whole wire: in run 022 hold11275, a BUFx2 in the horizontal channel, drove 154 um to
# u_sequencer.reported_offset[11][1] (365 ps of slew at SS). Each hold buffer that this ECO added (named hold*, and
# not in the database before the edits) whose loads' centre lies over reach_um away is moved to the free row nearest
# that centre, so that the wire hangs on the net's driver again, as before the repair, and the buffer's output is
# short. The legalization after the repair places it.
proc place_hold_buffers_by_loads {before reach_um} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set moved 0
  set checked 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match hold* $name] || [dict exists $before $name]} {
      continue
    }
    incr checked
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set count 0
    set sum_x 0
    set sum_y 0
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      incr count
      incr sum_x $x
      incr sum_y $y
    }
    if {!$count} {
      continue
    }
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    lassign [$inst getLocation] x y
    if {abs($centre_x - $x) + abs($centre_y - $y) <= $reach_um * $units} {
      continue
    }
    set point [nearest_row_point $centre_x $centre_y [expr {20 * $units}]]
    if {$point eq {}} {
      utl::warn FLW 84 "$name: no free row near its loads"
      continue
    }
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
    incr moved
    utl::info FLW 85 [format "%s moved %.1f um to its loads" $name \
      [expr {double(abs($centre_x - $x) + abs($centre_y - $y)) / $units}]]
  }
  utl::info FLW 86 "$checked hold buffers added, $moved moved to their loads"
}

# input buffers beside their ports
# The flow places a port's input buffer by its loads, so the port's own net, which the constraints drive by a weak
# cell, can run far: run 023's input214 stood 133 um from the pin scan_in[17] and read 327.2 ps of slew at SS at
# sign-off. Each input buffer whose input pin reads over the fraction of the limit on the extraction, and which stands
# over reach_um from its port's pin, is moved to the free row nearest the pin and raised to the strong buffer, since
# its own net then carries the long wire, which the extraction does not yet hold.
proc place_port_buffers {limit_ps fraction reach_um} {
  set block [ord::get_db_block]
  set bound [expr {$limit_ps * $fraction}]
  set moved 0
  foreach bterm [$block getBTerms] {
    set inst [port_buffer $bterm input*]
    if {$inst eq "NULL"} {
      continue
    }
    set pin [lindex [[$bterm getNet] getITerms] 0]
    set slew [get_property [get_pins "[$inst getName]/[[$pin getMTerm] getName]"] slew_max]
    if {$slew > $bound} {
      incr moved [move_port_buffer $bterm $inst $reach_um [format "%.0f ps" $slew]]
    }
  }
  return $moved
}

# the one buffer that an input port drives, or NULL
proc port_buffer {bterm pattern} {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
    return NULL
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return NULL
  }
  set inst [[lindex $iterms 0] getInst]
  if {![string match $pattern [$inst getName]] ||
      ![regexp {^BUFx[0-9]+f?_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName]]} {
    return NULL
  }
  return $inst
}

# Moves the buffer to the free row nearest the port's pin and raises it to the strong buffer, where it stands over
# reach_um from the pin. Returns 1 where it was moved.
proc move_port_buffer {bterm inst reach_um reason} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set master [[$inst getMaster] getName]
  regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  if {!$found} {
    return 0
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
  if {$distance <= $reach_um * $units} {
    return 0
  }
  set point [nearest_row_point $pin_x $pin_y [expr {20 * $units}]]
  if {$point eq {}} {
    utl::warn FLW 94 "[$inst getName]: no free row near the pin [$bterm getName]"
    return 0
  }
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
  set strong [strong_buffer $flavour]
  if {$master ne $strong} {
    replace_cell [get_cells [$inst getName]] $strong
  }
  utl::info FLW 93 [format "%s (%s) moved %.1f um to the pin %s, %s" [$inst getName] $reason \
    [expr {double($distance) / $units}] [$bterm getName] $strong]
  return 1
}

# margins for the clusters' views
# The top times the clusters through their views, whose checks are scalars, written at no input slew and with the
# capture clock at the late derate. Flat timing of run 023 read the path from scan_in[75] into a
# cluster's scan input 47 ps worse than the top's sign-off, and hold out of the clusters 6.8 ps worse. A round can
# give its own repair both as margins: the given scan ports whose paths reach a cluster get a later input delay, and
# the registers that capture from a cluster's outputs a larger hold uncertainty. The buffer that such a port drives
# alone is moved to its pin first where the port's setup slack under the margin is negative.
# remove_view_margins takes both back before the database and its constraints are written.
proc add_view_margins {ports clock delay_ps setup_ps uncertainty_ps hold_ps reach_um} {
  set clusters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend clusters [$inst getName]
    }
  }
  set reference ""
  foreach key [array names ::clock_arrival::chosen $clock,*] {
    set reference $::clock_arrival::chosen($key)
  }
  if {$reference eq ""} {
    utl::error FLW 100 "the constraints name no reference register for $clock"
  }
  set ::view_margin_reference [list -clock $clock -reference_pin $reference]
  set ::view_margin_delay $delay_ps

  # scan inputs into the clusters
  set ::view_margin_ports {}
  foreach port $ports {
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      if {[get_full_name [get_cells -of_objects $pin]] in $clusters} {
        lappend ::view_margin_ports $port
        break
      }
    }
  }
  set_input_delay {*}$::view_margin_reference -max [expr {$delay_ps + $setup_ps}] $::view_margin_ports
  utl::info FLW 101 "[llength $::view_margin_ports] scan ports into the clusters, input delay [expr {$delay_ps + $setup_ps}] ps"

  # registers that capture from the clusters
  set outputs {}
  foreach name $clusters {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
      lappend outputs $pin
    }
  }
  set capturing [dict create]
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    dict set capturing [get_full_name [get_cells -of_objects $pin]] 1
  }
  set ::view_margin_clock_pins {}
  foreach pin [all_registers -clock_pins] {
    if {[dict exists $capturing [get_full_name [get_cells -of_objects $pin]]]} {
      lappend ::view_margin_clock_pins $pin
    }
  }
  set uncertainty [expr {$uncertainty_ps + $hold_ps}]
  set_clock_uncertainty -hold $uncertainty $::view_margin_clock_pins
  utl::info FLW 102 "[llength $::view_margin_clock_pins] registers capture from the clusters, hold uncertainty $uncertainty ps"

  # port buffers
  set block [ord::get_db_block]
  foreach port $::view_margin_ports {
    set bterm [$block findBTerm [get_full_name $port]]
    set inst [port_buffer $bterm *]
    if {$inst eq "NULL"} {
      continue
    }
    set pin [lindex [[$bterm getNet] getITerms] 0]
    set slack [get_property [get_pins "[$inst getName]/[[$pin getMTerm] getName]"] slack_max]
    if {$slack < 0} {
      move_port_buffer $bterm $inst $reach_um [format "%.1f ps under the margin" $slack]
    }
  }
}

proc remove_view_margins {} {
  set_input_delay {*}$::view_margin_reference -max $::view_margin_delay $::view_margin_ports
  unset_clock_uncertainty -hold $::view_margin_clock_pins
}

# repeaters on long slow nets
# A strong driver does not cure the resistance of a long wire: run 023's second round rerouted net7313, from place7330
# (BUFx8) in the channel to u_sequencer.reported_kind[14][0], at 200 um against 188 um and with 60% more wire
# resistance, and it read 385.2 ps at SS and 367.4 ps even at FF at sign-off. Each net with an input pin over the
# fraction of the limit on the extraction, whose driver stands over min_um from the centre of its loads, gets a
# repeater, the strong buffer, on the free row nearest the midpoint between them, or else nearest a corner of an L
# between them: in run 023 the midpoints of all eight such nets lay inside a cluster. Returns the nets treated.
proc repeat_long_nets {limit_ps fraction min_um} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set bound [expr {$limit_ps * $fraction}]
  set nets [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] in {POWER GROUND CLOCK} ||
          ![$iterm isInputSignal]} {
        continue
      }
      set slew [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slew_max]
      if {$slew > $bound} {
        dict set nets [$net getName] $net
      }
    }
  }
  if {![info exists ::long_repeaters]} {
    set ::long_repeaters 0
  }
  set treated {}
  foreach net [dict values $nets] {
    set driver NULL
    set loads {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      # Each pin is looked up by its own name: a list of names passed to get_pins at once found no pin for
      # u_sequencer.reported_kind\[14\]\[0\]$_DFF_P_/D, and insert_buffer then inserted nothing (RSZ-3015).
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] != 1} {
        utl::error FLW 98 "no pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] in the timing graph"
      }
      lappend loads $pin
      incr sum_x $x
      incr sum_y $y
    }
    if {$driver eq "NULL" || ![llength $loads] || [llength [$net getBTerms]]} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set centre_x [expr {$sum_x / [llength $loads]}]
    set centre_y [expr {$sum_y / [llength $loads]}]
    set distance [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
    if {$distance <= $min_um * $units} {
      continue
    }
    # The midpoint of a net that runs round a macro lies in the macro: the corners of its two L routes are tried next.
    set point {}
    foreach {px py} [list [expr {($centre_x + $driver_x) / 2}] [expr {($centre_y + $driver_y) / 2}] \
        $centre_x $driver_y $driver_x $centre_y] {
      set point [nearest_row_point $px $py [expr {20 * $units}]]
      if {$point ne {}} {
        break
      }
    }
    if {$point eq {}} {
      utl::warn FLW 96 "[$net getName]: no free row near the midpoint of its wire"
      continue
    }
    set flavour R
    regexp {_ASAP7_75t_([A-Z]+)$} [[[$driver getInst] getMaster] getName] -> flavour
    set name long_repeater_$::long_repeaters
    set count [llength [$block getInsts]]
    insert_buffer -buffer_cell [strong_buffer $flavour] -load_pins $loads \
      -location [list [expr {double([lindex $point 0]) / $units}] [expr {double([lindex $point 1]) / $units}]] \
      -buffer_name $name -net_name ${name}_net
    if {[llength [$block getInsts]] != $count + 1} {
      utl::error FLW 99 "[$net getName]: the repeater $name was not inserted"
    }
    incr ::long_repeaters
    lappend treated [$net getName]
    utl::info FLW 95 [format "%s: %s on a wire of %.0f um from %s" [$net getName] $name \
      [expr {double($distance) / $units}] [[$driver getInst] getName]]
  }
  utl::info FLW 97 "[dict size $nets] nets over [format %.0f $bound] ps of slew: [llength $treated] repeaters"
  return $treated
}
