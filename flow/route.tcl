# ==========================================================================
# route.tcl -- global and detailed routing
# ==========================================================================

source flow/common.tcl
source flow/cts_reports.tcl
load_design $build/5_cts.odb

estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]

set reports $build/reports

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------

set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
set_global_routing_layer_adjustment M2-$top_signal_layer 0.25

# The top's first detailed route took 30 minutes a pass with most of its
# violations on M2 and M3 in the spine. Its global route leaves those two
# layers more room for pin access and moves wires up to M4-M7, which had
# 15 to 23% usage.
if {$level eq "rs_engine"} {
  foreach {layer adjustment} {M2 0.6 M3 0.45 M4 0.15 M5 0.15 M6 0.15 M7 0.15} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# An overflow stops the stage here, with the congestion map kept for the
# viewer and the layer table in the log.
set congestion $reports/6_route_congestion.rpt
if {[catch {global_route -congestion_report_file $congestion -verbose} message]} {
  write_db $build/6_route_failed.odb
  utl::error FLW 401 "Global routing overflowed (see $congestion and the layer table above): $message"
}

estimate_parasitics -global_routing
timing_summary $reports/6_route_grt_timing.rpt "After global route, before repair"

# --------------------------------------------------------------------------
# Repair on global-route parasitics
# --------------------------------------------------------------------------

# Extracted wires into the bank pins came out 35 ps slower than their
# global-route estimate on the first routed slice, so setup is repaired
# here with that margin whatever the slack.
#
# Hold keeps the tree stage's margin of 5 ps at the top. A margin of 10 or
# 15 ps here, to spare the ECO its hold repair, took 778 or 1,412 hold cells
# against 164 at 5 ps, and still read 2.2 ps at FF once the repaired nets
# were routed globally again (trials T6 and T3 on 1.0's placement). The
# top's slew and load limits are repaired here, before routing: on trial
# P's route the ECO found 113 slew violations.
set hold_margin [dict get {rs_slice 10 rs_engine 5} $level]
global_route -start_incremental
if {$level eq "rs_engine"} {
  repair_design -slew_margin 10 -cap_margin 10
}
repair_timing -setup -repair_tns 100 -setup_margin 35
repair_hold -hold_margin $hold_margin -max_buffer_percent 40
detailed_placement
global_route -end_incremental -congestion_report_file $congestion
global_connect
estimate_parasitics -global_routing
timing_summary $reports/6_route_grt_repaired.rpt "After global route and repair"

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/6_route_grt_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/6_route_grt_hold.rpt

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------

# The top's router writes its violations after every pass, to find where
# a slow pass works. The reports also go into the database as marker
# categories, so the slice leaves them out and its routed database stays
# as signed off.
set drc_report $reports/6_route_drc.rpt
set report_step [dict get {rs_slice 0 rs_engine 1} $level]
# The top's second route from the spread clock gates stood at 9 violations
# from its fifth pass on, at three minutes a pass; the router's stock limit
# of 64 passes would take three more hours. The top stops after 20, and the
# violations left are listed in the summary below.
set end_iter [dict get {rs_slice 64 rs_engine 20} $level]
detailed_route -output_drc $drc_report -drc_report_iter_step $report_step \
  -droute_end_iter $end_iter -verbose 1

write_db $build/6_route.odb

# The router's last violation list, one marker a violation.
set violations 0
if {[file exists $drc_report]} {
  set violations [regexp -all -line {^\s*violation type:} [read [open $drc_report]]]
}
set summary [open $reports/6_route_summary.rpt w]
puts $summary [format "%-24s %10d" "DRC violations" $violations]
puts $summary [format "%-24s %10d" "threads" $::env(THREADS)]
close $summary
puts [read [open $reports/6_route_summary.rpt]]
