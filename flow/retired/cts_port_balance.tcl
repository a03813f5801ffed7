# ==========================================================================
# cts_port_balance.tcl -- port registers clocked near the mean arrival
# ==========================================================================

# Sign-off holds the registers on port paths within 5% of the period of the
# clock's mean arrival. Where a group of them hangs on a leaf that the tree
# clocks too late or too early, the group gets a leaf buffer of its own,
# fed from the ancestor net of its old leaf that brings it nearest to the
# mean. Each ancestor is tried in turn and timed on placement parasitics;
# the choice is judged by the change that it makes to the arrival, added to
# the arrival measured before (extracted, in the ECO).

# Nets above a leaf net, up the chain of buffers, short of the port's net.
proc clock_ancestors {net depth} {
  set found {}
  while {[llength $found] < $depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {[llength [$net getBTerms]] > 0} {
      break
    }
    lappend found $net
  }
  return $found
}

# Arrival of each named register's clock pin, {register {corner seconds}}.
proc register_arrivals {clock pins} {
  sta::worst_slack_cmd max
  set found {}
  dict for {register pin} $pins {
    set vertex [lindex [$pin vertices] 0]
    set times  [::clock_arrival::at_vertex $vertex rise]
    if {[dict exists $times $clock]} {
      dict set found $register [dict get $times $clock]
    }
  }
  return $found
}

# A buffer at (x, y) fed from tap, with the registers' clock pins on its
# output; returns the buffer and its net.
proc feed_group {name master tap x y pins} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net    [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  dict for {register pin} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $net
  }
  return [list $buffer $net]
}

# Largest distance from the mean, in ps, of {register {corner seconds}}.
proc offset_score {offsets means} {
  set worst 0.0
  dict for {register corners} $offsets {
    dict for {corner time} $corners {
      set worst [expr {max($worst, abs($time - [dict get $means $corner]) * 1e12)}]
    }
  }
  return $worst
}

# Sum over registers and corners of the distance beyond limit, in ps.
proc excess_score {offsets means limit} {
  set total 0.0
  dict for {register corners} $offsets {
    dict for {corner time} $corners {
      set total [expr {$total + max(0.0, abs($time - [dict get $means $corner]) * 1e12 - $limit)}]
    }
  }
  return $total
}

# Largest distance from the mean, in ps, of the named registers, and the
# earliest offset among them.
proc group_offsets {offsets means members} {
  set worst 0.0
  set latest -1e9
  foreach register $members {
    dict for {corner time} [dict get $offsets $register] {
      set offset [expr {($time - [dict get $means $corner]) * 1e12}]
      set worst  [expr {max($worst, abs($offset))}]
      set latest [expr {max($latest, $offset)}]
    }
  }
  return [list $worst $latest]
}

# Buffers in a chain behind a tap net, the registers' clock pins on the
# last; returns each buffer with its output net. The first is named name,
# the second name_second.
proc feed_chain {name chain tap x y pins} {
  set made {}
  foreach master $chain suffix [lrange {"" _second} 0 [llength $chain]-1] {
    lassign [feed_group $name$suffix $master $tap $x $y $pins] buffer net
    lappend made $buffer $net
    set tap $net
  }
  return $made
}

proc remove_chain {made leaf pins} {
  dict for {register pin} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $leaf
  }
  foreach {buffer net} $made {
    [$buffer findITerm A] disconnect
    [$buffer findITerm Y] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
}

# Chains of one or two buffers that delay an early group.
proc delay_chains {} {
  set masters {
    BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_L
    BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  }
  set chains {}
  foreach master $masters {
    lappend chains [list $master]
  }
  foreach master $masters {
    lappend chains [list BUFx4_ASAP7_75t_R $master]
  }
  return $chains
}

# Arrivals predicted from a trial: as measured now, moved by the change
# that the trial makes on placement parasitics.
proc predicted_arrivals {now base trial} {
  set predicted {}
  dict for {register corners} $trial {
    dict for {corner time} $corners {
      set change [expr {$time - [dict get $base $register $corner]}]
      dict set predicted $register $corner [expr {[dict get $now $register $corner] + $change}]
    }
  }
  return $predicted
}

# A trial's score: ten times the excess beyond limit over every port
# register, plus the group's largest distance from the mean, so that of
# the trials that meet the limit the most central one wins.
proc trial_score {predicted means limit members} {
  set excess [excess_score $predicted $means $limit]
  return [expr {10.0 * $excess + [lindex [group_offsets $predicted $means $members] 0]}]
}

# measured: what ::clock_arrival::measure gave for the clock, on the
# parasitics that judge the result. The session itself is on placement
# parasitics, which are estimated again for each trial. A trial is judged
# on every port register, since a feed adds load to its ancestor net and
# delays the other registers below it.
#
# A group is first fed from the ancestor of its leaf that brings it
# nearest the mean. A feed from an ancestor has a long wire, whose
# placement estimate has come out up to 22 ps late after routing. A
# group that is then still more than settle ps early gets a chain of one
# or two buffers behind its feed at its centre, whose short wires
# estimate well.
proc balance_port_registers {clock measured limit master depth {settle 15.0}} {
  set block [ord::get_db_block]
  lassign $measured name arrivals means
  set registers [port_registers]

  # Port registers, and those off the mean grouped by their leaf net.
  set groups {}
  set pins   {}
  set now    {}
  dict for {pin_name corners} $arrivals {
    set register [string map {\\ {}} [file dirname $pin_name]]
    if {![dict exists $registers $register]} {
      continue
    }
    set pin [get_pins $pin_name]
    dict set pins $register $pin
    dict set now $register $corners
    if {[offset_score [dict create $register $corners] $means] > $limit} {
      dict lappend groups [[[sta::sta_to_db_pin $pin] getNet] getName] $register
    }
  }
  if {[dict size $groups] == 0} {
    return 0
  }

  estimate_parasitics -placement
  set base [register_arrivals $clock $pins]
  set changed 0

  dict for {leaf_name members} $groups {
    set leaf [$block findNet $leaf_name]
    set group_pins {}
    set centre_x 0.0
    set centre_y 0.0
    foreach register $members {
      set pin [dict get $pins $register]
      dict set group_pins $register $pin
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] valid x y
      set centre_x [expr {$centre_x + $x / [llength $members]}]
      set centre_y [expr {$centre_y + $y / [llength $members]}]
    }
    set current [trial_score $now $means $limit $members]

    # One trial feed per ancestor, at the group's centre and halfway from
    # the ancestor's driver; the chosen one is built again at the end.
    set best ""
    set best_score $current
    set best_predicted $now
    foreach tap [clock_ancestors $leaf $depth] {
      lassign [[$tap getFirstOutput] getAvgXY] valid driver_x driver_y
      foreach {x y} [list $centre_x $centre_y [expr {($centre_x + $driver_x) / 2}] [expr {($centre_y + $driver_y) / 2}]] {
        lassign [feed_group port_clock_trial $master $tap $x $y $group_pins] buffer net
        estimate_parasitics -placement
        set predicted [predicted_arrivals $now $base [register_arrivals $clock $pins]]
        set trial_score [trial_score $predicted $means $limit $members]
        utl::info FLW 333 [format "%s: %d port registers, score %.1f; fed from %s at (%.1f, %.1f), %.1f (worst %.1f ps)." \
          $leaf_name [llength $members] $current [$tap getName] [microns $x] [microns $y] $trial_score \
          [lindex [group_offsets $predicted $means $members] 0]]
        if {$trial_score < $best_score} {
          set best [list $tap $x $y]
          set best_score $trial_score
          set best_predicted $predicted
        }
        remove_chain [list $buffer $net] $leaf $group_pins
      }
    }

    set feed $leaf
    if {$best ne ""} {
      lassign $best tap x y
      set name "port_clkbuf_[incr changed]"
      set feed [lindex [feed_group $name $master $tap $x $y $group_pins] 1]
      lappend ::port_balance_nets [$tap getName] $leaf_name "${name}_net"
      utl::info FLW 334 [format "%s: %d port registers now fed by %s from %s; score %.1f expected." \
        $leaf_name [llength $members] $name [$tap getName] $best_score]
    }

    # Delay behind the feed for a group that is still early.
    estimate_parasitics -placement
    set state [register_arrivals $clock $pins]
    lassign [group_offsets $best_predicted $means $members] worst latest
    if {$latest < -$settle} {
      set chain_best ""
      set chain_worst $worst
      foreach chain [delay_chains] {
        if {[llength $chain] == 2 && $chain_worst <= $settle} {
          break
        }
        set made [feed_chain port_delay_trial $chain $feed $centre_x $centre_y $group_pins]
        estimate_parasitics -placement
        set predicted [predicted_arrivals $best_predicted $state [register_arrivals $clock $pins]]
        set trial_score [trial_score $predicted $means $limit $members]
        utl::info FLW 336 [format "%s: delayed by %s, %.1f (worst %.1f ps)." $leaf_name [join $chain " + "] \
          $trial_score [lindex [group_offsets $predicted $means $members] 0]]
        if {$trial_score < $best_score} {
          set chain_best $chain
          set best_score $trial_score
          set chain_worst [lindex [group_offsets $predicted $means $members] 0]
        }
        remove_chain $made $feed $group_pins
      }
      if {$chain_best ne ""} {
        set name "port_delay_[incr changed]"
        foreach {buffer net} [feed_chain $name $chain_best $feed $centre_x $centre_y $group_pins] {
          lappend ::port_balance_nets [$net getName]
        }
        lappend ::port_balance_nets [$feed getName]
        utl::info FLW 337 [format "%s: %d port registers delayed by %s (%s); score %.1f expected." \
          $leaf_name [llength $members] $name [join $chain_best " + "] $best_score]
      }
      estimate_parasitics -placement
      set state [register_arrivals $clock $pins]
    }

    # The new state is the base of the next group's trials.
    dict for {register corners} $state {
      dict for {corner time} $corners {
        dict set now $register $corner \
          [expr {[dict get $now $register $corner] + $time - [dict get $base $register $corner]}]
      }
    }
    set base $state
  }
  estimate_parasitics -placement
  utl::info FLW 338 [format "Port registers predicted at most %.1f ps from the mean, %.1f ps beyond %.0f ps in all." \
    [offset_score $now $means] [excess_score $now $means $limit] $limit]
  return $changed
}

# The extracted SPEF with the named nets' networks replaced by their
# estimates, in the extracted file's units. A net that the balance changed
# would otherwise keep an extracted network that lacks its new pins, or,
# left out, no network at all.
proc spef_unit {line} {
  regexp {^\*[CR]_UNIT\s+(\S+)\s+(\S+)} $line -> count unit
  return [expr {$count * [dict get {FF 1e-15 PF 1e-12 NF 1e-9 OHM 1.0 KOHM 1e3} [string toupper $unit]]}]
}

proc spef_with_estimates {extracted estimated target names} {
  set wanted {}
  foreach name $names {
    dict set wanted [string map {\\ {}} $name] 1
  }

  # Extracted networks of every other net.
  set input  [open $extracted]
  set output [open $target w]
  set indexes {}
  set skipping 0
  set units {}
  while {[gets $input line] >= 0} {
    if {$skipping} {
      if {[string match {\*END*} $line]} {
        set skipping 0
      }
      continue
    }
    if {[regexp {^\*([CR])_UNIT} $line -> kind]} {
      dict set units $kind [spef_unit $line]
    }
    if {[regexp {^(\*[0-9]+) (\S+)$} $line -> index name] && [dict exists $wanted [string map {\\ {}} $name]]} {
      dict set indexes $index 1
    } elseif {[regexp {^\*D_NET (\S+) } $line -> index] && [dict exists $indexes $index]} {
      set skipping 1
      continue
    }
    puts $output $line
  }
  close $input

  # Estimated networks of the named nets, scaled to those units.
  set input [open $estimated]
  set scale {C 1.0 R 1.0}
  set section ""
  set copying 0
  set added 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*([CR])_UNIT} $line -> kind]} {
      dict set scale $kind [expr {[spef_unit $line] / [dict get $units $kind]}]
      continue
    }
    if {[regexp {^\*D_NET (\S+) (\S+)$} $line -> name total]} {
      set copying [dict exists $wanted [string map {\\ {}} $name]]
      if {$copying} {
        incr added
        puts $output "*D_NET $name [expr {$total * [dict get $scale C]}]"
      }
      continue
    }
    if {!$copying} {
      continue
    }
    if {[regexp {^\*(CONN|CAP|RES|END)} $line -> section]} {
      puts $output $line
      if {$section eq "END"} {
        set copying 0
      }
      continue
    }
    set fields [split [string trim $line]]
    if {$section in {CAP RES} && [llength $fields] >= 3} {
      set value [expr {[lindex $fields end] * [dict get $scale [expr {$section eq "CAP" ? "C" : "R"}]]}]
      set line [join [lreplace $fields end end $value] " "]
    }
    puts $output $line
  }
  close $input
  close $output
  if {$added != [dict size $wanted]} {
    utl::error FLW 335 "spef_with_estimates: $added of [dict size $wanted] nets found in $estimated."
  }
}
