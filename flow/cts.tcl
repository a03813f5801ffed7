# ==========================================================================
# cts.tcl -- clock tree, timing repair and legalization
# ==========================================================================

source flow/common.tcl
source flow/cts_reports.tcl
load_design $build/4_place.odb
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]

set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer

set reports $build/reports
set block   [ord::get_db_block]
set db      [ord::get_db]

# --------------------------------------------------------------------------
# Banks off the tree
# --------------------------------------------------------------------------

# The tree builder puts the banks on a macro tree of their own, clocked well
# ahead of the flops. Their clock pins are taken off the net here and hung
# on the register tree once it is built.
set banks  {}
set slices {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[string match fakeram* [$master getName]]} {
    set pin [$inst findITerm clk]
    lappend banks [list $inst [[$pin getNet] getName]]
  } else {
    set pin [$inst findITerm core_clk]
    lappend slices [list $inst [$pin getNet]]
  }
  $pin disconnect
}

# --------------------------------------------------------------------------
# Clock gates of register arrays
# --------------------------------------------------------------------------

# The entries of a register array are placed bit by bit, so the gates of
# all entries drive sinks with one bounding box, and the tree builder moves
# every gate and the root of its tree to that box's centre. On the top, the
# 40 gates of the read-ahead buffer and their roots stood at 93% density in
# an 8 um window, and the detailed router spent its last passes there on
# one worker. The gates of each array of eight or more get places on a grid
# over the middle half of their registers' area, taken up after the tree.
set gate_places {}
if {$level eq "rs_engine"} {
  set arrays {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      dict lappend arrays [regsub -all {\\?\[[0-9]+\\?\]} [$inst getName] {[]}] $inst
    }
  }
  dict for {array gates} $arrays {
    set count [llength $gates]
    if {$count < 8} {
      continue
    }
    set x_min inf
    set y_min inf
    set x_max -inf
    set y_max -inf
    foreach gate $gates {
      foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [[$iterm getInst] getLocation] x y
          set x_min [expr {min($x_min, $x)}]
          set y_min [expr {min($y_min, $y)}]
          set x_max [expr {max($x_max, $x)}]
          set y_max [expr {max($y_max, $y)}]
        }
      }
    }
    set columns [expr {int(ceil(sqrt($count)))}]
    set rows    [expr {int(ceil(double($count) / $columns))}]
    set by_name {}
    foreach gate $gates {
      dict set by_name [$gate getName] $gate
    }
    set index 0
    foreach name [lsort -dictionary [dict keys $by_name]] {
      set column [expr {$index % $columns}]
      set row    [expr {$index / $columns}]
      set x [expr {round($x_min + ($x_max - $x_min) * (0.25 + 0.5 * ($column + 0.5) / $columns))}]
      set y [expr {round($y_min + ($y_max - $y_min) * (0.25 + 0.5 * ($row + 0.5) / $rows))}]
      dict set gate_places $name [list $x $y]
      incr index
    }
    utl::info FLW 311 [format "%d clock gates of %s to spread over %.1f x %.1f um." $count $array \
      [microns [expr {($x_max - $x_min) / 2}]] [microns [expr {($y_max - $y_min) / 2}]]]
  }
}

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

clock_tree_synthesis \
  -root_buf                     BUFx12_ASAP7_75t_L \
  -buf_list                     $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size         16 \
  -sink_clustering_max_diameter 30 \
  -repair_clock_nets

# Each gate moves to its place, and the inner buffers of its tree move with
# it by the same distance. The leaf buffers stay by their registers.
dict for {name place} $gate_places {
  set gate [$block findInst $name]
  lassign [$gate getLocation] gate_x gate_y
  lassign $place x y
  set dx [expr {$x - $gate_x}]
  set dy [expr {$y - $gate_y}]
  $gate setLocation $x $y
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      set inner  1
      foreach load [$output getITerms] {
        if {[$load isInputSignal] && ![string match BUF* [[[$load getInst] getMaster] getName]]} {
          set inner 0
        }
      }
      if {$inner} {
        lassign [$inst getLocation] buffer_x buffer_y
        $inst setLocation [expr {$buffer_x + $dx}] [expr {$buffer_y + $dy}]
        lappend nets $output
      }
    }
  }
}
if {[dict size $gate_places] > 0} {
  detailed_placement
}

# --------------------------------------------------------------------------
# Banks on the register tree
# --------------------------------------------------------------------------

# Leaf buffers that drive flops and trace back to the bank's own clock net
# through buffers only, so that gated branches are left out.
proc leaf_buffers {root} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set buffer [$driver getInst]
    set trace  [[$buffer findITerm A] getNet]
    while {$trace ne "NULL" && [$trace getName] ne $root} {
      set upper [$trace getFirstOutput]
      if {$upper eq "NULL" || ![string match BUF* [[[$upper getInst] getMaster] getName]]} {
        set trace NULL
        break
      }
      set trace [[[$upper getInst] findITerm A] getNet]
    }
    if {$trace ne "NULL"} {
      dict set leaves [$net getName] $buffer
    }
  }
  return [dict values $leaves]
}

# Each bank gets a buffer of its own beside its clock pin, a sibling of the
# nearest leaf buffer, so that it is clocked with the flops around it.
set bank_buffers {}
foreach entry $banks {
  lassign $entry inst root
  set pin    [$inst findITerm clk]
  set box    [$pin getBBox]
  set pin_x  [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y  [expr {([$box yMin] + [$box yMax]) / 2}]

  set nearest  ""
  set distance inf
  foreach buffer [leaf_buffers $root] {
    lassign [$buffer getLocation] x y
    set gap [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$gap < $distance} {
      set distance $gap
      set nearest  $buffer
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 301 "No leaf buffer of $root found for [$inst getName]."
  }

  set name   "[$inst getName]_clkbuf"
  set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
  set net    [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # Outside the bank and its halo, on the pin's side.
  set macro_box [$inst getBBox]
  set side [expr {2 * $pin_x < [$macro_box xMin] + [$macro_box xMax] ? -1 : 1}]
  set edge [expr {$side < 0 ? [$macro_box xMin] : [$macro_box xMax]}]
  $buffer setLocation [expr {$edge + $side * [ord::microns_to_dbu 3.0]}] $pin_y
  $buffer setPlacementStatus PLACED
  lappend bank_buffers [list [$inst getName] [$nearest getName] [microns $distance]]
}

# --------------------------------------------------------------------------
# Level's own distribution
# --------------------------------------------------------------------------

# The top's trunk, slice branches and placement rules are kept in files of
# the level's own, named in the Makefile among the top's tree-stage inputs,
# so that a change to them leaves the slice's stamps as they are.
if {[file exists flow/cts_${level}.tcl]} {
  source flow/cts_${level}.tcl
}

detailed_placement

# --------------------------------------------------------------------------
# Propagated clocks and port budgets
# --------------------------------------------------------------------------

# The SDC measures the tree for its port budgets once the flag is set.
# Parasitics are estimated again after it, since it sets the output loads.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
timing_summary $reports/5_cts_timing_tree.rpt "After the tree, before repair"

# --------------------------------------------------------------------------
# Long clock wires
# --------------------------------------------------------------------------

# Up to three rounds, since a net's new repeaters can lengthen its parent's
# wire. Slew at SS is held to 50 ps here, below the 60 ps at TT that the
# registers' clock pins must meet after routing.
if {$level eq "rs_engine"} {
  source flow/cts_repeaters.tcl
  for {set round 0} {$round < 3} {incr round} {
    if {[repeat_clock_wires core_clk BUFx12_ASAP7_75t_L 50.0 75.0 25.0] == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
  clock_slew_report $reports/5_cts_slew_repeated.rpt core_clk 60.0 \
    "Clock network slew after the repeaters, worst of the loaded corners"
}

# --------------------------------------------------------------------------
# Slow clock nets
# --------------------------------------------------------------------------

# Nets within the repeaters' reach whose slew still exceeds 60 ps at SS
# get a second driver, which can move the slow wire up to the parent net,
# so up to four rounds. The bar after routing is 60 ps at TT.
if {$level eq "rs_engine"} {
  source flow/cts_clock_slew.tcl
  for {set round 0} {$round < 4} {incr round} {
    if {[llength [split_slow_clock_nets core_clk 60.0 [expr {100 * $round}]]] == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
  clock_slew_report $reports/5_cts_slew_split.rpt core_clk 60.0 \
    "Clock network slew after the splits, worst of the loaded corners"
}

# --------------------------------------------------------------------------
# Level's own balance
# --------------------------------------------------------------------------

if {[file exists flow/cts_${level}_balance.tcl]} {
  source flow/cts_${level}_balance.tcl
}

# --------------------------------------------------------------------------
# Chains by clock arrival
# --------------------------------------------------------------------------

if {$level eq "rs_engine"} {
  source flow/scan.tcl
  source flow/cts_scan.tcl
  scan_restitch
  estimate_parasitics -placement
  timing_summary $reports/5_cts_timing_chains.rpt "After the tree and the chain order, before repair"
}

# --------------------------------------------------------------------------
# Constants
# --------------------------------------------------------------------------

# Synthesis leaves one tie cell of each kind, whose net then runs across
# the die through buffers and broke the slew limit at the far end. Each
# load gets a tie cell of its own beside it.
if {$level eq "rs_engine"} {
  repair_tie_fanout -separation 1.0 */TIELOx1_ASAP7_75t_L/L
  repair_tie_fanout -separation 1.0 */TIEHIx1_ASAP7_75t_L/H
  estimate_parasitics -placement
}

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------

# Both corners are loaded for hold. The bank inputs need about 50 ps of hold
# each, so the buffer budget is raised above the default. The margins cover
# the 25 to 30 ps that setup and the 10 ps that hold lose at global route.
repair_timing -setup -repair_tns 100 -setup_margin 20
repair_timing -hold -hold_margin 15 -max_buffer_percent 40

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
write_db $build/5_cts.odb

# --------------------------------------------------------------------------
# Timing reports
# --------------------------------------------------------------------------

timing_summary $reports/5_cts_timing.rpt "After the tree and repair"

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/5_cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/5_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_drv.rpt

# --------------------------------------------------------------------------
# Clock reports
# --------------------------------------------------------------------------

set clock_report $reports/5_cts_clock.rpt
report_clock_skew -setup -digits 1 > $clock_report
report_clock_skew -hold -digits 1 >> $clock_report
report_clock_latency -digits 1 >> $clock_report

# Register arrivals come from the same measurement that sets the port
# budgets. Banks are listed against the registers' mean.
set summary [open $reports/5_cts_latency.rpt w]
puts $summary [format "%-8s %8s %8s %8s %8s" corner "min" "mean" "max" "spread"]
set arrivals [dict get [::clock_arrival::latencies] core_clk]
set means {}
foreach corner [sta::scenes] {
  set times {}
  dict for {pin corners} $arrivals {
    lappend times [expr {[dict get $corners $corner] * 1e12}]
  }
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set means $corner $mean
  puts $summary [format "%-8s %8.1f %8.1f %8.1f %8.1f" $corner $low $mean $high [expr {$high - $low}]]
}
puts $summary ""
puts $summary [format "%-18s %-8s %8s %8s" bank corner "arrival" "to mean"]
foreach entry $banks {
  set name [[lindex $entry 0] getName]
  set vertex [lindex [[get_pins $name/clk] vertices] 0]
  dict for {corner time} [dict get [::clock_arrival::at_vertex $vertex rise] core_clk] {
    set time [expr {$time * 1e12}]
    puts $summary [format "%-18s %-8s %8.1f %8.1f" $name $corner $time [expr {$time - [dict get $means $corner]}]]
  }
}
close $summary

clock_slew_report $reports/5_cts_slew.rpt core_clk 60.0 \
  "Clock network slew, worst of the loaded corners ([join [sta::scenes] {, }])"
port_register_report $reports/5_cts_ports.rpt core_clk [expr {0.05 * 937}]

# --------------------------------------------------------------------------
# Cell reports
# --------------------------------------------------------------------------

foreach kind {clock hold all} {
  set tally($kind) 0
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr tally(all)
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[regexp {^(clkbuf|clock_)|_clkbuf$} [$inst getName]]} {
    incr tally(clock)
  }
  if {[string match hold* [$inst getName]]} {
    incr tally(hold)
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}

set cells [open $reports/5_cts_cells.rpt w]
puts $cells [format "%-24s %10d"   "standard cells"  $tally(all)]
puts $cells [format "%-24s %10d"   "clock buffers"   $tally(clock)]
puts $cells [format "%-24s %10d"   "hold buffers"    $tally(hold)]
puts $cells [format "%-24s %10.1f" "cell area (um2)" $cell_area]
puts $cells [format "%-24s %10.1f" "utilization (%)" [expr {100.0 * $cell_area / $row_area}]]
puts $cells ""
puts $cells [format "%-18s %-22s %10s" bank "sibling of" "gap (um)"]
foreach item $bank_buffers {
  puts $cells [format "%-18s %-22s %10.1f" {*}$item]
}
close $cells

foreach report {5_cts_latency 5_cts_slew 5_cts_ports 5_cts_cells} {
  puts [read [open $reports/$report.rpt]]
}
