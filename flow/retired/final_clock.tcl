# ==========================================================================
# final_clock.tcl -- repeaters on the clock tree's slow routed nets
# ==========================================================================
#
# The tree stage and the ECO judge clock wires on placement estimates. On
# the top, a few gated-tree nets came out of routing far longer than
# estimated: the ingress stage-3 tree's first net (four loads spread over
# 130 um) routed to 281 um, and its loads read up to 213 ps of slew at TT
# against the 60 ps bar, where the ECO's estimate at SS had been 94.5 ps.
# This step reads the routed layout's extracted slews at TT. Each tree net
# with a load over trigger ps gets repeaters: its loads that lie more than
# near um from the driver are grouped (loads within radius um of a group's
# farthest load join it), and each group is driven by new buffers on the
# line from the driver to the group's middle. A group d um away gets
# n - 1 buffers at equal steps, n = max(2, ceil(d / segment)), so that no
# wire of the chain is longer than segment um and a near group gets one
# buffer halfway. The segment of 45 um is about the longest branch that
# met the bar in a routed probe of these repeaters (the ingress stage-2
# nets' farthest, 43.5 um, read 37.8 ps at TT); one buffer halfway to a group 139 um away left a 70 um branch on
# the stage-3 tree's first net, whose far end read 75.7 ps at TT, and the
# branch beside it on the same route 60.7 ps
# (runs/2026-12-27-top-route-retry.rst, section 4). The driver's net then
# spans at most half its old extent and no more than segment um a branch.
# A repeated group is clocked one or more buffers deeper on shorter wires;
# the hold repair that follows times the routed result. The trunk, the
# slice branches and the nets into and out of the port registers' leaf
# buffers (port_clkbuf_*, flow/cts_port_balance.tcl), which are balanced by
# design, are left alone. Only the nets that change are routed again.

# The bar is at TT, so this session holds the TT corner alone.
set ::env(CORNERS) tt
source flow/common.tcl
source flow/cts_reports.tcl
source flow/cts_repeaters.tcl
source flow/final_route.tcl

set reports $build/reports
set trigger 55.0
set near    25.0
set radius  30.0
set segment 45.0
set master  BUFx12_ASAP7_75t_L

load_design $build/7_ports.odb
final_route_begin
read_spef -corner tt $build/7_ports.spef
set ::clock_tree_built 1
read_sdc $sdc_file
set block [ord::get_db_block]

clock_slew_report $reports/7_final_clock_before.rpt core_clk 60.0 \
  "Clock network slew at TT before the repeaters: routed, extracted"

proc microns_between {a b} {
  return [microns [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]]
}

# The slow nets and their groups are found first, then edited, so that no
# decision reads a net that an earlier edit changed.
set plans {}
foreach net [lrange [clock_nets core_clk] 1 end] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^(BUF|ICG)} [[[$driver getInst] getMaster] getName]] ||
      [regexp {^(clock_root|clock_trunk|clock_tap|slice_clock)|_clkbuf$} [[$driver getInst] getName]]} {
    continue
  }
  # A net whose driver's input is over the trigger inherits its slow edge;
  # the repair of the net above it serves it.
  set input [[$driver getInst] findITerm [expr {[string match ICG* [[[$driver getInst] getMaster] getName]] ? "CLK" : "A"}]]
  if {[get_property [get_pins "[[$driver getInst] getName]/[[$input getMTerm] getName]"] slew_max] > $trigger} {
    continue
  }
  set from [lrange [$driver getAvgXY] 1 2]
  set worst 0.0
  set far {}
  set port_branch [string match port_clkbuf_* [[$driver getInst] getName]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match port_clkbuf_* [[$iterm getInst] getName]]} {
      set port_branch 1
    }
    set pin  "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set slew [get_property [get_pins $pin] slew_max]
    set worst [expr {max($worst, $slew)}]
    set at [lrange [$iterm getAvgXY] 1 2]
    set distance [microns_between $from $at]
    if {$distance > $near} {
      lappend far [list $distance $pin $at]
    }
  }
  if {$worst <= $trigger || [llength $far] == 0 || $port_branch} {
    continue
  }
  set groups {}
  foreach load [lsort -real -decreasing -index 0 $far] {
    lassign $load distance pin at
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      if {[microns_between [lindex $groups $index 0] $at] <= $radius} {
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

set summary [open $reports/7_final_clock.rpt w]
puts $summary [format "%-48s %9s %6s %-22s %s" net "slew (ps)" loads repeater "place (um)"]
set before [final_cell_places]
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
    set steps [expr {max(2, int(ceil([microns_between $from $to] / $segment)))}]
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
      puts $summary [format "%-48s %9.1f %6d %-22s (%.1f, %.1f)" $net_name $worst $loads [$inst getName] $x $y]
      set pins [list [get_pins "[$inst getName]/A"]]
      incr count
    }
  }
}
utl::info FLW 821 "$count clock repeaters on [llength $plans] nets."
if {$count == 0} {
  puts $summary "No tree net over $trigger ps: the database is passed on."
  close $summary
  final_keep $build/7_ports.odb $build/7_ports.spef 7_clock
  exit
}

final_legalize $before
set touched [final_touched_nets $before]
puts $summary [format "%-32s %10d" "nets routed again" [dict size $touched]]
close $summary
final_route_or_keep $touched clock $reports/7_final_clock.rpt \
  $build/7_ports.odb $build/7_ports.spef 7_clock "the database is passed on without the repeaters"
write_db $build/7_clock.odb
final_extract $build/7_clock.spef
clock_slew_report $reports/7_final_clock_after.rpt core_clk 60.0 \
  "Clock network slew at TT after the repeaters: routed, extracted"
puts [read [open $reports/7_final_clock.rpt]]
puts [read [open $reports/7_final_clock_after.rpt]]
