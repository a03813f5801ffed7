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

proc balance_port_registers {clock limit master depth reestimate} {
  set block [ord::get_db_block]
  lassign [::clock_arrival::measure $clock] name arrivals means
  set registers [port_registers]

  # Port registers off the mean, grouped by their leaf net.
  set groups {}
  set pins   {}
  set now    {}
  dict for {pin corners} $arrivals {
    set register [string map {\\ {}} [get_full_name [$pin instance]]]
    if {![dict exists $registers $register]} {
      continue
    }
    set worst 0.0
    dict for {corner time} $corners {
      set worst [expr {max($worst, abs($time - [dict get $means $corner]) * 1e12)}]
    }
    if {$worst > $limit} {
      set iterm [sta::sta_to_db_pin $pin]
      dict lappend groups [[$iterm getNet] getName] $register
      dict set pins $register $pin
      dict set now $register $corners
    }
  }
  if {[dict size $groups] == 0} {
    return 0
  }

  proc score {offsets means} {
    set worst 0.0
    dict for {register corners} $offsets {
      dict for {corner time} $corners {
        set worst [expr {max($worst, abs($time - [dict get $means $corner]) * 1e12)}]
      }
    }
    return $worst
  }

  uplevel #0 $reestimate
  set base [register_arrivals $clock $pins]
  set changed 0

  dict for {leaf_name members} $groups {
    set leaf  [$block findNet $leaf_name]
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
    set current [score [dict filter $now script {register corners} {dict exists $group_pins $register}] $means]

    # One trial feed per ancestor; the chosen one is built again at the end.
    set best ""
    set best_score $current
    foreach tap [clock_ancestors $leaf $depth] {
      lassign [feed_group port_clock_trial $master $tap $centre_x $centre_y $group_pins] buffer net
      uplevel #0 $reestimate
      set trial [register_arrivals $clock $group_pins]

      # Predicted arrival: as measured now, moved by the trial's change.
      set predicted {}
      dict for {register corners} $trial {
        dict for {corner time} $corners {
          set change [expr {$time - [dict get $base $register $corner]}]
          dict set predicted $register $corner [expr {[dict get $now $register $corner] + $change}]
        }
      }
      set trial_score [score $predicted $means]
      utl::info FLW 333 [format "%s: %d port registers %.1f ps off; fed from %s, %.1f ps." \
        $leaf_name [llength $members] $current [$tap getName] $trial_score]
      if {$trial_score < $best_score} {
        set best $tap
        set best_score $trial_score
      }

      dict for {register pin} $group_pins {
        set iterm [sta::sta_to_db_pin $pin]
        $iterm disconnect
        $iterm connect $leaf
      }
      [$buffer findITerm A] disconnect
      [$buffer findITerm Y] disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }

    if {$best ne ""} {
      set name "port_clkbuf_[incr changed]"
      feed_group $name $master $best $centre_x $centre_y $group_pins
      utl::info FLW 334 [format "%s: %d port registers now fed by %s from %s, %.1f ps off expected." \
        $leaf_name [llength $members] $name [$best getName] $best_score]
    }
  }
  uplevel #0 $reestimate
  return $changed
}
