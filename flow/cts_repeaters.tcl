# ==========================================================================
# cts_repeaters.tcl -- repeaters on long clock wires
# ==========================================================================

# The tree builder can leave one buffer driving sinks over 100 um apart,
# which gives 150 to 200 ps of slew at the far end and clocks those sinks
# late. Sinks of such a net that lie far from its driver are grouped by
# place, each group gets a buffer at its centre, and that buffer is fed
# from the driver through repeaters no further apart than the reach.

proc clock_net_driver_point {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [$driver getAvgXY]
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    return {}
  }
  set box [$port getBBox]
  return [list 1 [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock nets from the port down, through buffers, inverters and clock gates.
proc clock_nets {port} {
  set block [ord::get_db_block]
  set found {}
  set nets  [list [[$block findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[lsearch -exact $found $net] >= 0} {
      continue
    }
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

proc repeat_clock_wires {port master max_slew reach group_size} {
  set block [ord::get_db_block]
  set dbu   [ord::microns_to_dbu 1]
  set reach_dbu [expr {$reach * $dbu}]
  set group_dbu [expr {$group_size * $dbu}]
  set added 0

  # The port's own net is left as built, since the tree is balanced on it.
  foreach net [lrange [clock_nets $port] 1 end] {
    set point [clock_net_driver_point $net]
    if {$point eq ""} {
      continue
    }
    lassign $point valid driver_x driver_y

    # Loads over the slew limit decide; every load far from the driver moves.
    set worst 0.0
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
      set worst [expr {max($worst, $slew)}]
      lassign [$iterm getAvgXY] valid x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach_dbu} {
        lappend far [list $iterm $x $y]
      }
    }
    if {$worst <= $max_slew || [llength $far] == 0} {
      continue
    }

    # Groups: the load furthest from the driver and every far load near it.
    while {[llength $far] > 0} {
      set seed [lindex $far 0]
      set seed_gap -1
      foreach load $far {
        set gap [expr {abs([lindex $load 1] - $driver_x) + abs([lindex $load 2] - $driver_y)}]
        if {$gap > $seed_gap} {
          set seed_gap $gap
          set seed $load
        }
      }
      set group {}
      set rest  {}
      foreach load $far {
        if {abs([lindex $load 1] - [lindex $seed 1]) + abs([lindex $load 2] - [lindex $seed 2]) <= $group_dbu} {
          lappend group $load
        } else {
          lappend rest $load
        }
      }
      set far $rest

      set centre_x 0.0
      set centre_y 0.0
      foreach load $group {
        set centre_x [expr {$centre_x + [lindex $load 1]}]
        set centre_y [expr {$centre_y + [lindex $load 2]}]
      }
      set centre_x [expr {$centre_x / [llength $group]}]
      set centre_y [expr {$centre_y / [llength $group]}]

      # Repeaters on the straight line from the driver, the last at the centre.
      # Behind a buffer that the tree put in to drive this wire, the chain
      # starts at that buffer's input and takes its place, so the group is
      # not clocked a stage later.
      set length [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
      set stages [expr {max(1, int(ceil($length / $reach_dbu)))}]
      set input  $net
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set upper [[[$driver getInst] findITerm A] getNet]
        if {[llength [$upper getBTerms]] == 0} {
          set input $upper
        }
      }
      for {set stage 1} {$stage <= $stages} {incr stage} {
        set name "clkbuf_repeater_[incr ::clock_repeater_count]"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        set output [odb::dbNet_create $block "${name}_net"]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $input
        [$buffer findITerm Y] connect $output
        set fraction [expr {double($stage) / $stages}]
        $buffer setLocation [expr {round($driver_x + ($centre_x - $driver_x) * $fraction)}] \
          [expr {round($driver_y + ($centre_y - $driver_y) * $fraction)}]
        $buffer setPlacementStatus PLACED
        set input $output
        incr added
      }
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $input
      }
      utl::info FLW 321 [format "%s: %d loads %.0f um away, %d repeaters (%.1f ps before)." \
        [$net getName] [llength $group] [expr {$length / $dbu}] $stages $worst]
    }
  }
  return $added
}
