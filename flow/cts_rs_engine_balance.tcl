# ==========================================================================
# cts_rs_engine_balance.tcl -- the slices' clock set against the registers
# ==========================================================================

# A slice register should see the top registers' mean arrival, so its
# clock pin should be reached that much earlier than the slice's own
# insertion delay, which the slice's abstract session measured on its
# extracted layout. Delay buffers go ahead of the slice branches if the
# pins are early, or ahead of every load of the tree builder's trees if
# they are late, until the gap is under half a buffer's delay. The balance
# is judged at SS.
proc slice_pin_arrivals {names corner} {
  sta::worst_slack_cmd max
  set times {}
  foreach name $names {
    set vertex [lindex [[get_pins $name/core_clk] vertices] 0]
    lappend times [expr {[dict get [::clock_arrival::at_vertex $vertex rise] core_clk $corner] * 1e12}]
  }
  return $times
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc top_register_mean {corner slices} {
  set times {}
  dict for {pin corners} [lindex [::clock_arrival::measure core_clk] 1] {
    if {[lsearch -exact $slices [lindex [split $pin /] 0]] < 0} {
      lappend times [expr {[dict get $corners $corner] * 1e12}]
    }
  }
  return [mean $times]
}
proc slice_latency {corner} {
  global abstract
  set handle [open $abstract/rs_slice_${corner}_latency.rpt]
  regexp -line "^$corner\\s+\\S+\\s+\\S+\\s+(\\S+)" [read $handle] -> latency
  close $handle
  return $latency
}

set latency  [slice_latency ss]
set top_mean [top_register_mean ss $slice_buffers]
set arrival  [mean [slice_pin_arrivals $slice_buffers ss]]
set gap      [expr {$top_mean - $latency - $arrival}]
set side     [expr {$gap > 0 ? "slices" : "registers"}]
set delays   0
set step     0.0
while {$delays < 12 && abs($gap) > max(10.0, $step / 2) && ($gap > 0) == ($side eq "slices")} {
  if {$side eq "slices"} {
    set heads [list [[$block findInst slice_clock_west] findITerm A] [[$block findInst slice_clock_east] findITerm A]]
  } else {
    set heads [lmap pin $tree_loads {sta::sta_to_db_pin [get_pins $pin]}]
  }
  foreach head $heads {
    set delay [clock_buffer clock_delay_${side}_[incr ::delay_index] BUFx4_ASAP7_75t_L [$head getNet]]
    $head disconnect
    $head connect [[$delay findITerm Y] getNet]
    lassign [[$head getInst] getLocation] x y
    place_beside $delay $x [expr {$y + [ord::microns_to_dbu 1.0]}]
  }
  incr delays
  estimate_parasitics -placement
  set before   $gap
  set top_mean [top_register_mean ss $slice_buffers]
  set arrival  [mean [slice_pin_arrivals $slice_buffers ss]]
  set gap      [expr {$top_mean - $latency - $arrival}]
  set step     [expr {abs($gap - $before)}]
}
detailed_placement
estimate_parasitics -placement

set handle [open $reports/5_cts_slices.rpt w]
puts $handle [format "%-8s %-10s %10s %10s %10s %10s" corner slice "pin (ps)" "insertion" "registers" "to top"]
foreach corner {ss ff} {
  set insertion [slice_latency $corner]
  set top_mean  [top_register_mean $corner $slice_buffers]
  puts $handle [format "%-8s %-10s %10s %10s %10.1f %10.1f" $corner top "" "" $top_mean 0.0]
  foreach name $slice_buffers time [slice_pin_arrivals $slice_buffers $corner] {
    puts $handle [format "%-8s %-10s %10.1f %10.1f %10.1f %10.1f" $corner $name $time $insertion \
      [expr {$time + $insertion}] [expr {$time + $insertion - $top_mean}]]
  }
}
puts $handle ""
puts $handle "delay stages ahead of the $side: $delays"
close $handle
puts [read [open $reports/5_cts_slices.rpt]]
