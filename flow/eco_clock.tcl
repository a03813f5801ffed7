# ==========================================================================
# eco_clock.tcl -- repeaters on the clock tree's slow routed nets (ECO)
# ==========================================================================
#
# The tree stage judges clock wires on placement estimates. On the routed
# top of bcfb481 a few tree nets came out far slower than estimated at SS:
# the ingress stage-2 tree's net clknet_1_0_0 (three loads over 48 x 54 um,
# routed to 130 um) 77.6 ps against 44.1 estimated, and the read-ahead
# buffer's leaf net of entry 6 (nine loads, 91 um routed, 26 um of it on
# M3) 77.0 ps against 41.9, while other nets of the same shape matched
# their estimate (runs/2026-12-29-top-clock-eco.rst). So the ECO, which
# reads the routed layout's extracted parasitics, gives each tree net with
# a load over the trigger repeaters, and routes them with its own edits in
# one route. The rule is that of release 1.0's final-stage clock step
# (e23fc40, runs/2026-12-27-top-final-flow.rst): the net's loads more
# than near um from its driver are grouped (loads within radius um of a
# group's farthest load join it), and each group is driven by new buffers
# on the line from the driver to the group's middle, n - 1 of them for
# n = max(2, ceil(d / segment)), so that no wire of the chain is longer
# than segment um and a near group gets one buffer halfway. A repeated
# group is clocked one or more buffers deeper on shorter wires; the ECO's
# hold repair, which follows, times the result. The trunk, the slice
# branches and the bank branches are left alone, and a net whose driver's
# input is over the trigger is left to the repair of the net above it.
#
# clock_nets: flow/cts_repeaters.tcl.

namespace eval eco_clock {
  variable near    25.0
  variable radius  30.0
  variable segment 45.0
  variable master  BUFx12_ASAP7_75t_L
}

proc eco_clock::distance {a b} {
  return [microns [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]]
}

# The slow nets and their groups, {net worst from groups}, found before
# any edit, so that no decision reads a net that an earlier edit changed.
# Slews are the worst of the loaded corners.
proc eco_clock::plans {port trigger} {
  variable near
  variable radius
  set plans {}
  foreach net [lrange [clock_nets $port] 1 end] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|ICG)} [[[$driver getInst] getMaster] getName]] ||
        [regexp {^(clock_root|clock_trunk|clock_tap|slice_clock)|_clkbuf$} [[$driver getInst] getName]]} {
      continue
    }
    set inst  [$driver getInst]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {[get_property [get_pins "[$inst getName]/[[$input getMTerm] getName]"] slew_max] > $trigger} {
      continue
    }
    set from [lrange [$driver getAvgXY] 1 2]
    set worst 0.0
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin  "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set slew [get_property [get_pins $pin] slew_max]
      set worst [expr {max($worst, $slew)}]
      set at [lrange [$iterm getAvgXY] 1 2]
      set gap [distance $from $at]
      if {$gap > $near} {
        lappend far [list $gap $pin $at]
      }
    }
    if {$worst <= $trigger || [llength $far] == 0} {
      continue
    }
    set groups {}
    foreach load [lsort -real -decreasing -index 0 $far] {
      lassign $load gap pin at
      set joined 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        if {[distance [lindex $groups $index 0] $at] <= $radius} {
          lset groups $index 1 [concat [lindex $groups $index 1] [list [list $pin $at]]]
          set joined 1
          break
        }
      }
      if {!$joined} {
        lappend groups [list $at [list [list $pin $at]]]
      }
    }
    lappend plans [list [$net getName] $worst $from $groups]
  }
  return $plans
}

# Inserts the repeaters of the plans and writes one line a repeater to the
# report. Returns the number of repeaters.
proc eco_clock::repeat {plans report} {
  variable segment
  variable master
  set handle [open $report w]
  puts $handle [format "%-56s %9s %6s %-22s %s" net "slew (ps)" loads repeater "place (um)"]
  set count 0
  foreach plan $plans {
    lassign $plan net_name worst from groups
    foreach group $groups {
      set pins {}
      set sum_x 0.0
      set sum_y 0.0
      foreach member [lindex $group 1] {
        lassign $member pin at
        lappend pins [get_pins $pin]
        set sum_x [expr {$sum_x + [lindex $at 0]}]
        set sum_y [expr {$sum_y + [lindex $at 1]}]
      }
      set to [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
      set steps [expr {max(2, int(ceil([distance $from $to] / $segment)))}]
      # The chain is built from the group back to the driver: each new
      # buffer drives the one inserted before it.
      for {set step [expr {$steps - 1}]} {$step >= 1} {incr step -1} {
        set x [microns [expr {[lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $step / double($steps)}]]
        set y [microns [expr {[lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $step / double($steps)}]]
        set name clock_repeater_$count
        set loads [llength $pins]
        insert_buffer -buffer_cell $master -load_pins $pins -location [list $x $y] \
          -buffer_name $name -net_name ${name}_net
        # insert_buffer may add a number to the name: the new buffer is the
        # driver of the first load's net.
        set inst [[[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput] getInst]
        puts $handle [format "%-56s %9.1f %6d %-22s (%.1f, %.1f)" $net_name $worst $loads [$inst getName] $x $y]
        set pins [list [get_pins "[$inst getName]/A"]]
        incr count
      }
    }
  }
  puts $handle [format "%d repeaters on %d nets" $count [llength $plans]]
  close $handle
  return $count
}
