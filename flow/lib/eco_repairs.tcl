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

# reset recovery against removal
# The first round counts the removal buffers at FF in scan shift, each as the BUFx2 that it inserts, on a session in
# which their placement is not yet legal, and later rounds' setup steps raise them, so a chain can end longer than
# removal needs and late for recovery: in run 035 the engine's sign-off read recovery at SS in the function mode at
# -19.0 ps from rst_n to the core reset synchronizer, behind ten BUFx16f, where removal at FF in scan shift held
# +62.8 ps. Each chain whose recovery slack is under the margin loses its last buffers, those nearest its pins, as many
# as give the largest smaller one of its two slacks: recovery at SS in both modes and removal at FF in scan shift, each
# read with its mode's constraints alone in a session of its own on the database before the edits
# (flow/lib/reset_window.tcl), from which the change that each buffer makes is its own delay there.
proc reset_window_session {corner sdc check ports prefix} {
  set libs [dict get [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner]
  if {[info exists ::signoff_spef] && [dict size $::signoff_spef]} {
    set spef [dict get $::signoff_spef $corner]
  } else {
    set spef $::env(EXTRACT_SPEF)
  }
  set env_vars [list WINDOW_LIBS $libs WINDOW_ODB $::env(ECO_SOURCE_ODB) WINDOW_SPEF $spef WINDOW_SDC $sdc \
    WINDOW_CHECK $check WINDOW_PORTS $ports WINDOW_PREFIX $prefix]
  foreach {name value} $env_vars {
    set ::env($name) $value
  }
  set failed [catch {exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads 1 \
    $::env(FLOW_LIB)/reset_window.tcl 2>@1} output]
  foreach {name value} $env_vars {
    unset ::env($name)
  }
  set pins [dict create]
  set buffers [dict create]
  set done 0
  foreach line [split $output "\n"] {
    if {[regexp {^reset_window: pin (\S+) (-?[0-9.]+)$} $line -> name value]} {
      dict set pins $name $value
    } elseif {[regexp {^reset_window: buffer (\S+) (-?[0-9.]+)$} $line -> name value]} {
      dict set buffers $name $value
    } elseif {$line eq "reset_window: done"} {
      set done 1
    }
  }
  if {$failed || !$done} {
    puts $output
    utl::error FLW 143 "the reset window session at $corner on $sdc ($check) failed"
  }
  return [list $pins $buffers]
}

proc remove_chain_buffer {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  if {[llength [$out_net getBTerms]]} {
    utl::error FLW 144 "[$inst getName] drives a port"
  }
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

proc trim_reset_removal {func_sdc shift_sdc ports prefix margin_ps} {
  set recovery [dict create]
  set late_delay [dict create]
  foreach sdc [list $func_sdc $shift_sdc] {
    lassign [reset_window_session slow $sdc max $ports $prefix] pins buffers
    dict for {name slack} $pins {
      if {![dict exists $recovery $name] || $slack < [dict get $recovery $name]} {
        dict set recovery $name $slack
      }
    }
    set late_delay [dict merge $late_delay $buffers]
  }
  lassign [reset_window_session fast $shift_sdc min $ports $prefix] removal early_delay
  # chains, from the buffer nearest the pins back to the first one
  set block [ord::get_db_block]
  set chains [dict create]
  set chain_pins [dict create]
  foreach name [reset_async_pins $ports] {
    set split [string last / $name]
    set net [[[$block findInst [string range $name 0 [expr {$split - 1}]]] findITerm \
      [string range $name [expr {$split + 1}] end]] getNet]
    set chain {}
    while 1 {
      set driver [net_driver_iterm $net]
      if {$driver eq "NULL" || ![string match $prefix* [[$driver getInst] getName]]} {
        break
      }
      set inst [$driver getInst]
      lappend chain [$inst getName]
      set net [[$inst findITerm A] getNet]
    }
    if {[llength $chain]} {
      dict set chains [lindex $chain 0] $chain
      dict lappend chain_pins [lindex $chain 0] $name
    }
  }
  set removed 0
  dict for {last chain} $chains {
    set pins [dict get $chain_pins $last]
    set late 1e9
    set early 1e9
    foreach pin $pins {
      if {![dict exists $removal $pin]} {
        utl::error FLW 145 "$pin has no removal check at FF in scan shift"
      }
      if {[dict exists $recovery $pin]} {
        set late [expr {min($late, [dict get $recovery $pin])}]
      }
      set early [expr {min($early, [dict get $removal $pin])}]
    }
    if {$late >= $margin_ps} {
      continue
    }
    set best 0
    set best_score [expr {min($late, $early)}]
    set gain 0.0
    set loss 0.0
    set index 0
    foreach name $chain {
      incr index
      if {![dict exists $late_delay $name] || ![dict exists $early_delay $name]} {
        utl::error FLW 146 "no delay of $name at both corners"
      }
      set gain [expr {$gain + [dict get $late_delay $name]}]
      set loss [expr {$loss + [dict get $early_delay $name]}]
      set score [expr {min($late + $gain, $early - $loss)}]
      if {$score > $best_score} {
        set best $index
        set best_score $score
        set best_gain $gain
        set best_loss $loss
      }
    }
    if {$best == 0} {
      utl::warn FLW 147 [format "%s: recovery %.1f ps and removal %.1f ps, and no buffer taken out helps" $last $late $early]
      continue
    }
    foreach name [lrange $chain 0 [expr {$best - 1}]] {
      remove_chain_buffer [$block findInst $name]
    }
    incr removed $best
    utl::info FLW 148 [format "%d of %d buffers taken out in front of %s: recovery %.1f to %.1f ps at SS, removal %.1f to %.1f ps at FF" \
      $best [llength $chain] [join $pins ", "] $late [expr {$late + $best_gain}] $early [expr {$early - $best_loss}]]
  }
  return $removed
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

# input buffers at their pins
# The hand-off views time the wire from an input port to its buffer from an ideal source and give the chip's driver
# that wire's capacitance lumped on the pin, while the sign-off times the driver into the wire: run 035's views read
# scan_in[78]'s setup 18.1 ps below its sign-off at SS, behind 21 fF of wire to input281. Every input port's buffer
# that stands over reach_um from its pin is moved to the free row nearest the pin and raised to the strong buffer,
# which then drives the long wire. Returns the number moved.
proc place_input_buffers_at_pins {reach_um} {
  set block [ord::get_db_block]
  set moved 0
  foreach bterm [$block getBTerms] {
    set inst [port_buffer $bterm input*]
    if {$inst ne "NULL"} {
      incr moved [move_port_buffer $bterm $inst $reach_um "far from its pin"]
    }
  }
  utl::info FLW 149 "$moved input buffers moved to their pins"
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

# repeaters on the nets into the clusters' input pins
# The clusters' views carry no transition limit, so neither the resizer nor the top's sign-off checks the slew at a
# cluster's input pin, and the cluster's own sign-off drives its ports from a BUFx2 at no input slew. Flat timing of
# run 024 read 211 pins at SS over Liberty's 320 ps, all on nets that cross a cluster pin, the worst 1112 ps at the
# first buffer inside u_cluster3 on feed_data[25]: a BUFx3 in the west column drives 346 um of wire, mostly on M2 and
# M3, of 67 fF and about 10.8 kohm, some 31 ohm and 0.19 fF a micron. The cluster buffers its inputs at its pins, so
# the top's slew at the pin stands for that at the first cell inside. Each cluster input pin whose slew is over the
# bound gets repeaters on the shortest path over rows from its net's driver to the pin (channel_path): segments of at
# most max_um, at least two. At 170 um a segment's wire is about 5.3 kohm and 32 fF, some 85 ps of Elmore delay; at
# 120 um the trial's 481 repeaters crowded the channels, and its detailed route stalled. A first trial placed them on
# the routed path, and where that crossed a cluster, which has no rows, the repeaters stood by the driver and the
# rerouted tails read up to 725 ps in flat timing (runs/027-cluster-pin-slew-round.rst). Returns the nets treated.
proc repeat_cluster_pin_nets {limit_ps fraction max_um} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set bound [expr {$limit_ps * $fraction}]
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set slew [get_property [get_pins $name] slew_max]
      if {$slew > $bound} {
        lappend pins [list $slew $name $iterm]
      }
    }
  }
  if {![info exists ::pin_repeaters]} {
    set ::pin_repeaters 0
  }
  set treated {}
  foreach item [lsort -real -decreasing -index 0 $pins] {
    lassign $item slew name iterm
    set net [$iterm getNet]
    set start [net_driver_point $net]
    lassign [$iterm getAvgXY] found load_x load_y
    if {$start eq {} || !$found} {
      utl::warn FLW 114 "$name: no driver or pin location on [$net getName]"
      continue
    }
    set path [channel_path $start [list $load_x $load_y]]
    if {$path eq {}} {
      utl::warn FLW 115 "$name: no path over rows from the driver of [$net getName]"
      continue
    }
    set length [path_length $path]
    set segments [expr {max(2, int(ceil($length / double($max_um * $units))))}]
    set points {}
    for {set index 1} {$index < $segments} {incr index} {
      lassign [path_point_at $path [expr {$length * $index / double($segments)}]] x y
      set point [indexed_row_point $x $y [expr {15 * $units}]]
      if {$point eq {}} {
        utl::error FLW 103 [format "%s: no row within 15 um of its path's point (%.1f, %.1f)" $name \
          [expr {double($x) / $units}] [expr {double($y) / $units}]]
      }
      lappend points $point
    }
    set flavour R
    set driver [net_driver_iterm $net]
    if {$driver ne "NULL"} {
      regexp {_ASAP7_75t_([A-Z]+)$} [[[$driver getInst] getMaster] getName] -> flavour
    }
    set load_iterm $iterm
    set placed 0
    # from the pin back toward the driver, each new repeater drives the one after it
    foreach point [lreverse $points] {
      set repeater cluster_pin_repeater_$::pin_repeaters
      set count [llength [$block getInsts]]
      set load [get_pins -quiet "[[$load_iterm getInst] getName]/[[$load_iterm getMTerm] getName]"]
      if {[llength $load] != 1} {
        utl::error FLW 107 "$name: no pin [[$load_iterm getInst] getName]/[[$load_iterm getMTerm] getName] in the timing graph"
      }
      insert_buffer -buffer_cell [strong_buffer $flavour] -load_pins $load \
        -location [list [expr {double([lindex $point 0]) / $units}] [expr {double([lindex $point 1]) / $units}]] \
        -buffer_name $repeater -net_name ${repeater}_net
      if {[llength [$block getInsts]] != $count + 1} {
        utl::error FLW 104 "$name: the repeater $repeater was not inserted"
      }
      # The new buffer drives the load now, whatever name it was given; its input is the next repeater's load.
      set buffer [net_driver_iterm [$load_iterm getNet]]
      if {$buffer eq "NULL"} {
        utl::error FLW 108 "$name: the repeater $repeater drives no pin"
      }
      set load_iterm [[$buffer getInst] findITerm A]
      incr ::pin_repeaters
      incr placed
    }
    lappend treated [$net getName]
    utl::info FLW 105 [format "%s: %.0f ps, %d repeaters on a path over rows of %.0f um" $name $slew $placed \
      [expr {double($length) / $units}]]
  }
  utl::info FLW 106 "[llength $pins] cluster input pins over [format %.0f $bound] ps of slew, $::pin_repeaters repeaters"
  return $treated
}

# The shortest path between two points that keeps to rows, found on a grid of 2 um cells, as a list of corner points.
# A cell is free where a row lies within 12 um of its centre across, so the path runs round the clusters and the SRAMs
# through the channels between them and crosses the 20 um gap in the rows of the channel between the cluster rows at
# the clusters' west edge. Each end starts from the free cell nearest it, within 40 um.
proc channel_path {from to} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set cell [expr {2 * $units}]
  if {![info exists ::channel_grid]} {
    set die [[ord::get_db_block] getDieArea]
    set ::channel_columns [expr {[$die xMax] / $cell}]
    set ::channel_rows [expr {[$die yMax] / $cell}]
    array set ::channel_grid {}
    for {set i 0} {$i < $::channel_columns} {incr i} {
      for {set j 0} {$j < $::channel_rows} {incr j} {
        foreach dx {0 -6 6 -12 12} {
          if {[indexed_on_row [expr {$i * $cell + $cell / 2 + $dx * $units}] [expr {$j * $cell + $cell / 2}]]} {
            set ::channel_grid($i,$j) 1
            break
          }
        }
      }
    }
  }
  set ends {}
  foreach point [list $from $to] {
    lassign $point x y
    set ci [expr {$x / $cell}]
    set cj [expr {$y / $cell}]
    set best ""
    for {set reach 0} {$reach <= 20 && $best eq ""} {incr reach} {
      for {set di -$reach} {$di <= $reach} {incr di} {
        for {set dj -$reach} {$dj <= $reach} {incr dj} {
          if {max(abs($di), abs($dj)) != $reach} continue
          if {[info exists ::channel_grid([expr {$ci + $di}],[expr {$cj + $dj}])]} {
            set distance [expr {abs($di) + abs($dj)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
              set best [list $distance [expr {$ci + $di}] [expr {$cj + $dj}]]
            }
          }
        }
      }
    }
    if {$best eq ""} {
      return {}
    }
    lappend ends "[lindex $best 1],[lindex $best 2]"
  }
  lassign $ends source target
  # breadth first over free cells
  array set before [list $source ""]
  set queue [list $source]
  set head 0
  while {$head < [llength $queue]} {
    set node [lindex $queue $head]
    incr head
    if {$node eq $target} {
      break
    }
    lassign [split $node ,] i j
    foreach {di dj} {1 0 -1 0 0 1 0 -1} {
      set next "[expr {$i + $di}],[expr {$j + $dj}]"
      if {[info exists ::channel_grid($next)] && ![info exists before($next)]} {
        set before($next) $node
        lappend queue $next
      }
    }
  }
  if {![info exists before($target)]} {
    return {}
  }
  set cells {}
  for {set node $target} {$node ne ""} {set node $before($node)} {
    set cells [linsert $cells 0 $node]
  }
  # corner points only
  set path {}
  set previous_step ""
  set last ""
  foreach node $cells {
    lassign [split $node ,] i j
    set point [list [expr {$i * $cell + $cell / 2}] [expr {$j * $cell + $cell / 2}]]
    if {$last ne ""} {
      set step [list [expr {[lindex $point 0] - [lindex $last 0]}] [expr {[lindex $point 1] - [lindex $last 1]}]]
      if {$step ne $previous_step && $previous_step ne ""} {
        lappend path $last
      }
      set previous_step $step
    } else {
      lappend path $point
    }
    set last $point
  }
  lappend path $last
  return $path
}

proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# where a net is driven: its output pin, or its input port
proc net_driver_point {net} {
  set driver [net_driver_iterm $net]
  if {$driver ne "NULL"} {
    lassign [$driver getAvgXY] found x y
    if {$found} {
      return [list $x $y]
    }
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        return [list $x $y]
      }
    }
  }
  return {}
}

# The routed path of a net between two points, as a list of corner points. The wire's segments and vias are read with
# the wire decoder and joined where an end of one lies on another; the path is the shortest one through them from the
# end nearest the first point to the end nearest the second.
proc wire_path {net from to} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set segments {}
  set previous {}
  while 1 {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
        $::odb::dbWireDecoder_VWIRE]} {
      set previous {}
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne {} && $previous ne $point} {
        lappend segments [list {*}$previous {*}$point]
      }
      set previous $point
    }
  }
  if {![llength $segments]} {
    return {}
  }
  # every end point, and every segment split where another's end lies on it
  set ends {}
  foreach segment $segments {
    lassign $segment x0 y0 x1 y1
    dict set ends "$x0 $y0" 1
    dict set ends "$x1 $y1" 1
  }
  set graph {}
  foreach segment $segments {
    lassign $segment x0 y0 x1 y1
    set on [list [list $x0 $y0] [list $x1 $y1]]
    dict for {point _} $ends {
      lassign $point x y
      if {($x0 == $x1 && $x == $x0 && $y > min($y0, $y1) && $y < max($y0, $y1)) ||
          ($y0 == $y1 && $y == $y0 && $x > min($x0, $x1) && $x < max($x0, $x1))} {
        lappend on $point
      }
    }
    set on [lsort -integer -index [expr {$x0 == $x1 ? 1 : 0}] $on]
    for {set index 0} {$index + 1 < [llength $on]} {incr index} {
      set a [lindex $on $index]
      set b [lindex $on [expr {$index + 1}]]
      set length [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
      dict lappend graph $a [list $b $length]
      dict lappend graph $b [list $a $length]
    }
  }
  set source [nearest_node $graph $from]
  set target [nearest_node $graph $to]
  # shortest path
  set distance [dict create $source 0]
  set before [dict create]
  set open [list $source]
  while {[llength $open]} {
    set best ""
    foreach node $open {
      if {$best eq "" || [dict get $distance $node] < [dict get $distance $best]} {
        set best $node
      }
    }
    set open [lsearch -all -inline -not -exact $open $best]
    if {$best eq $target} {
      break
    }
    foreach edge [dict get $graph $best] {
      lassign $edge next length
      set through [expr {[dict get $distance $best] + $length}]
      if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
        dict set distance $next $through
        dict set before $next $best
        lappend open $next
      }
    }
  }
  if {![dict exists $distance $target]} {
    return {}
  }
  set path [list $target]
  set node $target
  while {$node ne $source} {
    set node [dict get $before $node]
    set path [linsert $path 0 $node]
  }
  return $path
}

proc nearest_node {graph point} {
  lassign $point x y
  set best ""
  set best_distance 0
  dict for {node _} $graph {
    set distance [expr {abs([lindex $node 0] - $x) + abs([lindex $node 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $node
      set best_distance $distance
    }
  }
  return $best
}

proc path_length {path} {
  set length 0
  for {set index 0} {$index + 1 < [llength $path]} {incr index} {
    lassign [lindex $path $index] x0 y0
    lassign [lindex $path [expr {$index + 1}]] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

# the point at a distance along a path
proc path_point_at {path want} {
  set travelled 0
  for {set index 0} {$index + 1 < [llength $path]} {incr index} {
    lassign [lindex $path $index] x0 y0
    lassign [lindex $path [expr {$index + 1}]] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$travelled + $length >= $want && $length > 0} {
      set part [expr {($want - $travelled) / double($length)}]
      return [list [expr {round($x0 + ($x1 - $x0) * $part)}] [expr {round($y0 + ($y1 - $y0) * $part)}]]
    }
    set travelled [expr {$travelled + $length}]
  }
  return [lindex $path end]
}

# buffers beside the clusters' output pins that drive long wires
# A cluster's sign-off loads each output with 4 fF, and its view models the pin's driver for the top. Flat timing of
# run 024 read up to 437 ps at SS on the top's buffers behind the clusters' scan_out pins, whose nets run 48 to 114 um,
# and 346 ps at u_cluster1's ring_out drivers, 177 um from u_cluster2, where the top's sign-off through the views read
# under the bound. Each output pin whose name matches and whose routed path to its farthest load is longer than min_um
# gets a strong buffer on the row nearest the pin, which then drives every load; the nets named in skip are left.
proc buffer_cluster_output_pins {pattern min_um skip} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  if {![info exists ::output_pin_buffers]} {
    set ::output_pin_buffers 0
  }
  set treated {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} ||
          ![string match $pattern [[$iterm getMTerm] getName]] || [$net getName] in $skip || [llength [$net getBTerms]]} {
        continue
      }
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      lassign [$iterm getAvgXY] found x y
      set loads {}
      set longest 0
      set far_path {}
      foreach load [$net getITerms] {
        if {$load eq $iterm} {
          continue
        }
        lassign [$load getAvgXY] load_found load_x load_y
        set path [wire_path $net [list $x $y] [list $load_x $load_y]]
        set length [path_length $path]
        if {$length > $longest} {
          set longest $length
          set far_path $path
        }
        set pin [get_pins -quiet "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        if {[llength $pin] != 1} {
          utl::error FLW 109 "no pin [[$load getInst] getName]/[[$load getMTerm] getName] in the timing graph"
        }
        lappend loads $pin
      }
      if {$longest <= $min_um * $units || ![llength $loads]} {
        continue
      }
      # A pin with no row beside it, as on the north clusters' edge along the die's, gets the buffer at the first row
      # along its wire, within a third of the wire's length.
      set point [indexed_row_point $x $y [expr {20 * $units}]]
      for {set along [expr {2.0 * $units}]} {$point eq {} && $along < $longest / 3.0} {set along [expr {$along + 2.0 * $units}]} {
        set point [indexed_row_point {*}[path_point_at $far_path $along] [expr {10 * $units}]]
      }
      if {$point eq {}} {
        utl::warn FLW 110 "$name: no free row near the pin or along the first third of its wire"
        continue
      }
      set buffer cluster_output_buffer_$::output_pin_buffers
      set count [llength [$block getInsts]]
      insert_buffer -buffer_cell [strong_buffer R] -load_pins $loads \
        -location [list [expr {double([lindex $point 0]) / $units}] [expr {double([lindex $point 1]) / $units}]] \
        -buffer_name $buffer -net_name ${buffer}_net
      if {[llength [$block getInsts]] != $count + 1} {
        utl::error FLW 111 "$name: the buffer $buffer was not inserted"
      }
      incr ::output_pin_buffers
      lappend treated [$net getName]
      utl::info FLW 112 [format "%s: a %s beside the pin, %.0f um to its farthest load" $name [strong_buffer R] \
        [expr {double($longest) / $units}]]
    }
  }
  utl::info FLW 113 "[llength $treated] cluster output pins matching $pattern over $min_um um: buffers beside them"
  return $treated
}

# nearest_row_point (flow/lib/macro_clocks.tcl) with the rows indexed by their bottom edge, for the many look-ups of the
# repeaters' searches along a path; the same search, point for point
proc indexed_row_point {x y reach} {
  set step [expr {[[ord::get_db_block] getDbUnitsPerMicron] / 4}]
  for {set distance 0} {$distance <= $reach} {incr distance $step} {
    foreach {dx dy} {-1 0 1 0 0 -1 0 1} {
      set px [expr {$x + $dx * $distance}]
      set py [expr {$y + $dy * $distance}]
      if {[indexed_on_row $px $py]} {
        return [list $px $py]
      }
    }
  }
  return {}
}

proc indexed_on_row {x y} {
  if {![info exists ::row_index]} {
    set ::row_index {}
    foreach row [[ord::get_db_block] getRows] {
      set box [$row getBBox]
      dict lappend ::row_index [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
    }
    set ::row_bottoms [lsort -integer [dict keys $::row_index]]
  }
  # rows whose bottom is at or below y, nearest first
  set index [lsearch -integer -sorted -bisect $::row_bottoms $y]
  for {} {$index >= 0} {incr index -1} {
    set bottom [lindex $::row_bottoms $index]
    set found_height 0
    foreach row [dict get $::row_index $bottom] {
      lassign $row left right top
      if {$y <= $top} {
        set found_height 1
        if {$x >= $left && $x <= $right} {
          return 1
        }
      }
    }
    # a row below that does not reach y ends the search, since rows do not overlap
    if {!$found_height} {
      return 0
    }
  }
  return 0
}

# split loads of slow nets
# A strong driver does not help where the routed tree among many loads is itself slow: in run 034's cluster the
# scan_en branch net3334, a BUFx16f with 45 loads over 28 um of lane 2's log, read 14 ps at the driver and 547 ps at SS
# at its far loads on the extraction, which the slew repair on global routes had passed. Each net with an input pin over
# the fraction of the limit on the extraction gets its loads split into groups of at most group_size, taken in order
# along the longer side of their box, each group behind a buffer of the driver's flavour on the free row nearest the
# group's centre. Returns the nets treated.
proc split_slow_nets {limit_ps fraction group_size buffer_size} {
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
  if {![info exists ::split_buffers]} {
    set ::split_buffers 0
  }
  set treated {}
  foreach net [dict values $nets] {
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
    }
    if {$driver eq "NULL" || [llength $loads] < 2 || [llength [$net getBTerms]]} {
      utl::warn FLW 137 "[$net getName]: its loads are not split"
      continue
    }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set axis 1
    if {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]} {
      set axis 2
    }
    set loads [lsort -integer -index $axis $loads]
    set groups [expr {([llength $loads] + $group_size - 1) / $group_size}]
    set per_group [expr {([llength $loads] + $groups - 1) / $groups}]
    set flavour R
    regexp {_ASAP7_75t_([A-Z]+)$} [[[$driver getInst] getMaster] getName] -> flavour
    for {set first 0} {$first < [llength $loads]} {incr first $per_group} {
      set group [lrange $loads $first [expr {$first + $per_group - 1}]]
      set sum_x 0
      set sum_y 0
      set pins {}
      foreach load $group {
        lassign $load name x y
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
          utl::error FLW 138 "no pin $name in the timing graph"
        }
        lappend pins $pin
        incr sum_x $x
        incr sum_y $y
      }
      set point [nearest_row_point [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}] [expr {20 * $units}]]
      if {$point eq {}} {
        utl::warn FLW 139 "[$net getName]: no free row near a group of its loads"
        continue
      }
      set name split_buffer_$::split_buffers
      set count [llength [$block getInsts]]
      insert_buffer -buffer_cell ${buffer_size}_ASAP7_75t_$flavour -load_pins $pins \
        -location [list [expr {double([lindex $point 0]) / $units}] [expr {double([lindex $point 1]) / $units}]] \
        -buffer_name $name -net_name ${name}_net
      if {[llength [$block getInsts]] != $count + 1} {
        utl::error FLW 140 "[$net getName]: the buffer $name was not inserted"
      }
      incr ::split_buffers
    }
    lappend treated [$net getName]
    utl::info FLW 141 "[$net getName]: [llength $loads] loads behind $groups buffers"
  }
  utl::info FLW 142 "[dict size $nets] nets over [format %.0f $bound] ps of slew: [llength $treated] split"
  return $treated
}
