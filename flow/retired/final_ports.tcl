# ==========================================================================
# final_ports.tcl -- early port registers delayed on their leaf
# ==========================================================================

source flow/common.tcl
source flow/cts_reports.tcl
source flow/cts_port_balance.tcl
source flow/final_route.tcl
load_design $build/7_eco.odb

set reports $build/reports
set block   [ord::get_db_block]

foreach corner [sta::scenes] {
  read_spef -corner $corner $build/7_eco_after.spef
}
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]

# The ECO chooses the port registers' feeds on placement parasitics and
# then routes, so a group can land outside sign-off's 5% of the period
# (46.85 ps). Here the arrivals are extracted from the routed layout. A
# group of port registers on one leaf that arrives more than act ps before
# the mean gets one or two buffers of its own behind the leaf, at its
# centre. The chain is the one whose predicted arrival lies nearest the
# mean, and only the leaf and the new nets are routed again. A late group
# is reported and kept.
set act        40.0
set aim        35.0
set settle     25.0
set hold_floor 8.0

# Offsets from the mean, in ps, of every port register, with its clock pin.
proc port_offsets {clock} {
  lassign [::clock_arrival::measure $clock] name arrivals means
  set registers [port_registers]
  set offsets {}
  dict for {pin corners} $arrivals {
    set register [string map {\\ {}} [get_full_name [$pin instance]]]
    if {![dict exists $registers $register]} {
      continue
    }
    set ::port_pins($register) $pin
    dict for {corner time} $corners {
      dict set offsets $register $corner [expr {($time - [dict get $means $corner]) * 1e12}]
    }
  }
  return $offsets
}

proc largest_offset {corners} {
  set worst 0.0
  dict for {corner offset} $corners {
    set worst [expr {max($worst, abs($offset))}]
  }
  return $worst
}

# Worst slack, in ps, of the paths that end at or start from a register.
proc register_slack {pin delay} {
  set worst 1e9
  set cell [$pin instance]
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    foreach path [find_timing_paths -path_delay $delay -to $input] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    foreach path [find_timing_paths -path_delay $delay -through $output] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return [expr {$worst * 1e12}]
}

# Early groups
set offsets   [port_offsets core_clk]
set groups    {}
set direction {}
dict for {register corners} $offsets {
  set early 1
  dict for {corner offset} $corners {
    if {$offset > 0} {
      set early 0
    }
  }
  if {[largest_offset $corners] > $act} {
    set net [[sta::sta_to_db_pin $::port_pins($register)] getNet]
    dict lappend groups [$net getName] $register
    if {![dict exists $direction [$net getName]] || !$early} {
      dict set direction [$net getName] $early
    }
    dict set slacks $register [list [register_slack $::port_pins($register) min] \
                                    [register_slack $::port_pins($register) max]]
  }
}

set handle [open $reports/7_final_ports.rpt w]
puts $handle [format "%-36s %4s %-40s %14s %14s" leaf regs buffers "ss before/after" "ff before/after"]
if {[dict size $groups] == 0} {
  close $handle
  final_keep $build/7_eco.odb $build/7_eco_after.spef 7_ports
  utl::info FLW 801 "No port register group beyond $act ps: the ECO's database is kept."
  exit
}

# Trials and buffers
final_route_begin
set before [final_cell_places]

set touched {}
set added 0
dict for {leaf_name members} $groups {
  if {![dict get $direction $leaf_name]} {
    puts $handle [format "%-36s %4d kept: late" $leaf_name [llength $members]]
    continue
  }
  set leaf [$block findNet $leaf_name]
  set pins {}
  set centre_x 0.0
  set centre_y 0.0
  foreach register $members {
    set pin $::port_pins($register)
    dict set pins $register $pin
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] valid x y
    set centre_x [expr {$centre_x + $x / [llength $members]}]
    set centre_y [expr {$centre_y + $y / [llength $members]}]
  }

  # The change that each chain of one or two buffers makes on placement
  # parasitics, added to the extracted offsets. Chains of two are tried
  # where no single buffer comes within settle ps of the mean.
  estimate_parasitics -placement
  set base [register_arrivals core_clk $pins]
  set best ""
  set best_score 1e9
  foreach chain [delay_chains] {
    if {[llength $chain] == 2 && $best_score <= $settle} {
      break
    }
    set made [feed_chain port_final_trial $chain $leaf $centre_x $centre_y $pins]
    estimate_parasitics -placement
    set trial [register_arrivals core_clk $pins]
    set predicted {}
    set score 0.0
    dict for {register corners} $trial {
      dict for {corner time} $corners {
        set offset [expr {[dict get $offsets $register $corner] + ($time - [dict get $base $register $corner]) * 1e12}]
        dict set predicted $register $corner $offset
        set score [expr {max($score, abs($offset))}]
      }
    }
    utl::info FLW 803 [format "%s: %s predicts %.1f ps from the mean." $leaf_name [join $chain " + "] $score]
    if {$score < $best_score} {
      set best [list $chain $predicted]
      set best_score $score
    }
    remove_chain $made $leaf $pins
  }
  lassign $best chain predicted
  if {$best_score > $aim} {
    puts $handle [format "%-36s %4d kept: %s, the best chain, predicts %.1f ps" $leaf_name [llength $members] [join $chain " + "] $best_score]
    continue
  }

  # The registers' clock moves later by the predicted change, which the
  # paths through them, timed on the extracted parasitics, must take with
  # hold_floor ps to spare.
  set safe 1
  dict for {register pin} $pins {
    set shift 0.0
    dict for {corner offset} [dict get $predicted $register] {
      set shift [expr {max($shift, $offset - [dict get $offsets $register $corner])}]
    }
    lassign [dict get $slacks $register] hold setup
    if {$hold - $shift < $hold_floor || $setup - $shift < $hold_floor} {
      puts $handle [format "%-36s %4d kept: %s has %.1f ps hold and %.1f ps setup for a %.1f ps shift" \
        $leaf_name [llength $members] $register $hold $setup $shift]
      set safe 0
      break
    }
  }
  if {!$safe} {
    continue
  }

  dict set touched $leaf_name $leaf
  foreach {buffer net} [feed_chain port_final_[incr added] $chain $leaf $centre_x $centre_y $pins] {
    dict set touched [$net getName] $net
  }
  set register [lindex $members 0]
  puts $handle [format "%-36s %4d %-40s %6.1f %6.1f   %6.1f %6.1f" $leaf_name [llength $members] [join $chain " + "] \
    [dict get $offsets $register ss] [dict get $predicted $register ss] \
    [dict get $offsets $register ff] [dict get $predicted $register ff]]
}
close $handle

if {$added == 0} {
  final_keep $build/7_eco.odb $build/7_eco_after.spef 7_ports
  utl::info FLW 801 "No port register group could be moved nearer the mean: the ECO's database is kept."
  exit
}

# Only the new buffers move; the leaves and the new nets are routed again.
# A failed or unclean route keeps the ECO's database, whose port skew then
# stands in the sign-off run.
final_legalize $before
final_route_or_keep $touched ports $reports/7_final_ports.rpt \
  $build/7_eco.odb $build/7_eco_after.spef 7_ports "the ECO's database is kept"
write_db $build/7_ports.odb

# Extracted arrivals after the buffers
final_extract $build/7_ports.spef
port_register_report $reports/7_final_ports_after.rpt core_clk [expr {0.05 * 937}]
timing_summary $reports/7_final_ports_timing.rpt "Routed, extracted, after the port registers' buffers"
puts [read [open $reports/7_final_ports.rpt]]
puts [read [open $reports/7_final_ports_after.rpt]]
