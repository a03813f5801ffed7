# ==========================================================================
# cts.tcl -- clock tree, timing repair and legalization
# ==========================================================================

source flow/common.tcl
source flow/cts_reports.tcl
# The top goes on in new sessions: after the tree is built, and again after
# the repeaters and splits, because the timer of the session that made
# them read the ingress trees' middle nets at 45 ps, where a new session on
# the same database reads 88 ps. The names that the later steps need, and
# the clock buffers padded over the solver (cts_rs_engine.tcl), are passed
# on in a file beside the database.
proc cts_next_session {odb phase} {
  global build banks bank_buffers slice_buffers tree_loads clock_cells
  write_db $build/$odb
  set handle [open $build/5_cts_names.tcl w]
  puts $handle [list set bank_names [lmap entry $banks {list [[lindex $entry 0] getName] [lindex $entry 1]}]]
  foreach name {bank_buffers slice_buffers tree_loads clock_cells} {
    puts $handle [list set $name [set $name]]
  }
  close $handle
  set ::env(CTS_PHASE) $phase
  exec openroad -exit -no_splash -threads $::env(THREADS) flow/cts.tcl >@ stdout 2>@ stderr
  exit
}

set phase [expr {[info exists ::env(CTS_PHASE)] ? $::env(CTS_PHASE) : "tree"}]
load_design $build/[dict get {tree 4_place.odb wires 5_cts_tree.odb finish 5_cts_wires.odb} $phase]
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]

set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer

set reports $build/reports
set block   [ord::get_db_block]
set db      [ord::get_db]

if {$phase eq "tree"} {
  source flow/cts_tree.tcl
  if {$level eq "rs_engine"} {
    cts_next_session 5_cts_tree.odb wires
  }
} else {
  source $build/5_cts_names.tcl
  set banks [lmap entry $bank_names {list [$block findInst [lindex $entry 0]] [lindex $entry 1]}]
  if {[llength $clock_cells] > 0} {
    set_placement_padding -instances [get_cells $clock_cells] -left 18 -right 18
  }
}

# --------------------------------------------------------------------------
# Propagated clocks and port budgets
# --------------------------------------------------------------------------

# The SDC measures the tree for its port budgets once the flag is set, and
# can be read that way once a session, since the budgets refer to a clock
# pin. Parasitics are estimated again after it, since it sets the output
# loads. The top's last session reads it after the balance below.
proc read_port_budgets {} {
  global sdc_file
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_sdc $sdc_file
  unset_case_analysis [get_ports scan_en]
  estimate_parasitics -placement
}
if {$phase eq "tree"} {
  read_port_budgets
  timing_summary $reports/5_cts_timing_tree.rpt "After the tree, before repair"
} else {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# --------------------------------------------------------------------------
# Long clock wires
# --------------------------------------------------------------------------

# Up to three rounds, since a net's new repeaters can lengthen its parent's
# wire. A repeater adds a stage, so it is kept for wires over 75 um, and
# shorter slow nets are sized up and split below, which keeps their depth.
if {$level eq "rs_engine" && $phase eq "wires"} {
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

# Nets within the repeaters' reach whose slew still exceeds 45 ps at SS
# are sized up and get a second driver, which can move the slow wire up to
# the parent net, so up to six rounds. On the routed top of release 1.0 the extracted slew
# at SS of a clock pin 40 to 60 um from its driver averaged 56 ps, against
# 53 ps estimated from placement, and a few nets in the ingress came out
# 20 to 60 ps slower, while every tree pin must stay within 60 ps at SS
# after routing.
#
# A split makes its parent net longer, and the session that made it does
# not read the parent's new slew (see the sessions above), so each round
# runs in a session of its own, up to six, until one finds no slow net.
# Only the first round splits: splits in later rounds went on up the
# ingress trees, whose nets span the spine, and made their registers
# 100 ps later than the rest. Later rounds size drivers up, and give a
# gated tree's root net a level more where the first round's splits and
# the repeaters below left it slow (flow/cts_levels.tcl). A split there
# hangs its copy on the clock gate, which then read 134 ps at SS.
#
# A clock gate of one register group drives the root buffer of its tree,
# which the tree builder puts at the group's middle: from ICGx1, the
# weakest gate, 21 um of wire read 73 ps there at SS (u_solver.u_bank5's
# high gate). Such a gate is sized up like a buffer.
if {$level eq "rs_engine"} {
  source flow/cts_repeaters.tcl
  source flow/cts_clock_slew.tcl
  set round [expr {[info exists ::env(CTS_ROUND)] ? $::env(CTS_ROUND) : 0}]
  set resized [size_slow_clock_drivers core_clk 45.0 {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx24_ASAP7_75t_L}]
  incr resized [size_slow_clock_drivers core_clk 45.0 {ICGx1_ASAP7_75t_R ICGx3_ASAP7_75t_R}]
  estimate_parasitics -placement
  if {$round == 0} {
    set split [split_slow_clock_nets core_clk 45.0 0]
  } else {
    source flow/cts_balance.tcl
    source flow/cts_levels.tcl
    set split [level_slow_roots core_clk 45.0]
  }
  utl::info FLW 343 [format "Slow clock nets, round %d: %d drivers sized up, %d nets split." \
    $round $resized [llength $split]]
  if {$phase eq "wires" || (($resized > 0 || [llength $split] > 0) && $round < 5)} {
    detailed_placement
    set ::env(CTS_ROUND) [incr round]
    cts_next_session 5_cts_wires.odb finish
  }
  if {$resized > 0 || [llength $split] > 0} {
    detailed_placement
    estimate_parasitics -placement
  }
  clock_slew_report $reports/5_cts_slew_split.rpt core_clk 45.0 \
    "Clock network slew after the splits, worst of the loaded corners"
}

# --------------------------------------------------------------------------
# Register arrivals
# --------------------------------------------------------------------------

# The registers' arrivals at SS are brought into a 36 ps window below the
# latest one by delay stages on the early subtrees (flow/cts_balance.tcl).
#
# The stream inputs' capture registers take no offset. Counted 33 or 12 ps
# late in the balance, so that they came ahead of the window for the
# inputs' hold, they set the earliest arrival, 444.8 ps against a latest of
# 504.7 ps at SS (spread 59.9 ps), and the stage took 2,094 or 2,087 hold
# cells; with none, 49.8 ps and 1,784 cells, since they also launch into
# the next ingress stage (trials T3, T5 and T6 on 1.0's placement,
# runs/2026-12-28-top-tree-levels.rst).
if {$level eq "rs_engine"} {
  source flow/cts_balance.tcl
  set root_net [[[$block findInst clock_root] findITerm Y] getNet]
  set skip {^(slice_clock_\w+|u_slice\d_clkbuf)$}
  balance_clock_tree $root_net ss 36.0 0.0 18.0 BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_L $skip 5

  # The banks' write inputs hold 50 ps, and their clocks came 14 to 33 ps
  # after the registers' mean, which cost 1,400 hold buffers. Each bank's
  # clock buffer moves to an ungated net within 30 um that clocks the bank
  # about 30 ps ahead of the mean; the write paths keep their setup.
  set mean [expr {[dict get [lindex [::clock_arrival::measure core_clk] 2] ss] * 1e12}]
  hang_banks [lmap item $bank_buffers {string cat [lindex $item 0] _clkbuf}] $mean -30.0 30.0 18.0 \
    BUFx4_ASAP7_75t_R $skip
  detailed_placement
  read_port_budgets
  timing_summary $reports/5_cts_timing_tree.rpt "After the tree, before repair"
  clock_slew_report $reports/5_cts_slew_balanced.rpt core_clk 45.0 \
    "Clock network slew after the balance, worst of the loaded corners"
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
# each, so the buffer budget is raised above the default. The setup margin
# covers the 25 to 30 ps that setup loses at global route. On the routed
# top of release 1.0, register arrivals moved by -11 to +9 ps (5th to 95th
# percentile) from placement estimates to extraction, and neighbouring
# registers move together, so the top's balanced tree keeps a hold margin
# of 5 ps. The slice keeps the 15 ps with which it was signed off.
set hold_margin [dict get {rs_slice 15 rs_engine 5} $level]

# The chain order above gives new scan wires, and 67 to 84 of the top's
# scan inputs and port buffers were over the slew limit after this stage
# (trials P and T1); the top repairs them here.
if {$level eq "rs_engine"} {
  repair_design -slew_margin 10 -cap_margin 10
}
repair_timing -setup -repair_tns 100 -setup_margin 20
repair_hold -hold_margin $hold_margin -max_buffer_percent 40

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
# budgets, without the banks and slices. Banks are listed against the
# registers' mean.
set summary [open $reports/5_cts_latency.rpt w]
puts $summary [format "%-8s %8s %8s %8s %8s" corner "min" "mean" "max" "spread"]
set arrivals [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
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
