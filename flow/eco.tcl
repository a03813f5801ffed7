# ==========================================================================
# eco.tcl -- timing and slew repair on the routed database
# ==========================================================================

source flow/common.tcl
source flow/cts_reports.tcl
source flow/final_route.tcl
source flow/cts_repeaters.tcl
source flow/eco_clock.tcl

set reports $build/reports

# ECO_REPAIR 1 repairs on global-route parasitics and routes every signal
# net again from a fresh global route (the slice). 2 repairs on the
# extracted parasitics, keeps every wire that the repair leaves alone and
# routes only the nets that it changes (the top). 0 passes the routed
# database on as it is.
set mode $::env(ECO_REPAIR)
if {$mode ni {0 1 2}} {
  utl::error FLW 512 "ECO_REPAIR is $mode: 0, 1 or 2 expected."
}

# --------------------------------------------------------------------------
# Sessions
# --------------------------------------------------------------------------

# Extraction drops the router's patches from the wires in memory, so where
# the wires are kept it runs in a session of its own: on the slice, routing
# again after an extraction in the same session left 400,000 violations.
# Mode 2's repair and route then run as a step (final_step,
# flow/final_route.tcl), which starts a new session with the nets taken off
# where the route stops at pins without access, and a last session reports
# on the step's database.
set session [expr {[info exists ::env(ECO_SESSION)] ? $::env(ECO_SESSION) : "main"}]
if {$session eq "main" && $mode != 1} {
  foreach step [expr {$mode == 2 ? {extract repair report} : {extract}}] {
    set ::env(ECO_SESSION) $step
    if {$step eq "repair"} {
      file delete [final_access_file]
      final_step flow/eco.tcl eco
    } else {
      exec openroad -exit -no_splash -threads $::env(THREADS) flow/eco.tcl >@ stdout 2>@ stderr
    }
  }
  unset ::env(ECO_SESSION)
  if {$mode == 0} {
    file copy -force $build/6_route.odb $build/7_eco.odb
    utl::info FLW 511 "ECO repair is off for $level: the routed database is kept."
  }
  exit
}

load_design [expr {$session eq "report" ? "$build/7_eco.odb" : "$build/6_route.odb"}]
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Extracted parasitics
# --------------------------------------------------------------------------

proc extracted_timing {spef} {
  global kit sdc_file
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $spef
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $sdc_file
  unset_case_analysis [get_ports scan_en]
}

define_process_corner -ext_model_index 0 X
proc timing_before {} {
  global build reports level
  extracted_timing $build/7_eco_before.spef
  timing_summary $reports/7_eco_before.rpt "Routed, extracted, before the ECO"
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_eco_before_drv.rpt
  if {$level eq "rs_engine"} {
    port_register_report $reports/7_eco_ports_before.rpt core_clk [expr {0.05 * 937}]
  }
}

# Timing after the ECO, on its extraction, and the summary.
proc eco_reports {mode} {
  global build reports
  extracted_timing $build/7_eco_after.spef
  timing_summary $reports/7_eco_after.rpt "Routed, extracted, after the ECO"
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_eco_after_drv.rpt
  port_register_report $reports/7_eco_ports_after.rpt core_clk [expr {0.05 * 937}]
  set clock_reports {}
  if {$mode == 2} {
    clock_slew_report $reports/7_eco_clock_after.rpt core_clk 60.0 \
      "Clock network slew after the ECO: routed, extracted, worst of the loaded corners"
    set clock_reports {7_eco_clock 7_eco_clock_after}
  }

  set drc_report [expr {$mode == 1 ? "$reports/7_eco_drc.rpt" : "$reports/7_final_eco_drc.rpt"}]
  set violations 0
  if {[file exists $drc_report]} {
    set violations [regexp -all -line {^\s*violation type:} [read [open $drc_report]]]
  }
  set summary [open $reports/7_eco_summary.rpt a]
  puts $summary [format "%-24s %10d" "DRC violations" $violations]
  close $summary

  foreach report [list 7_eco_before 7_eco_repaired 7_eco_after 7_eco_ports_after {*}$clock_reports 7_eco_summary] {
    puts [read [open $reports/$report.rpt]]
  }
}

if {$session eq "extract"} {
  timing_before
  exit
}
if {$session eq "report"} {
  eco_reports $mode
  exit
}
if {$mode == 1} {
  timing_before
}

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

# Every cell is recorded with its master and place, to count the changes
# and to hold unchanged cells in legalization.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Each signal net is recorded with the pins that it joins, since a pin
# swap or a removed buffer changes a net's pins without moving a cell.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
if {$mode == 1} {
  # The repair does not read the extracted parasitics: with only a SPEF it
  # falls back to wire-load models (EST-0027), and saw +10 ps where the
  # extraction read -10 ps. It works on global-route parasitics of the
  # routed placement instead, with a setup margin for their error.
  # Signal wires are taken off first, since the global router skips nets
  # that are routed already and the repair then finds trees that miss pins
  # (RSZ-0074). Every signal net is routed again after the repair.
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_global_routing_layer_adjustment M2-$top_signal_layer 0.25
  global_route
  estimate_parasitics -global_routing
  timing_summary $reports/7_eco_grt.rpt "Routed placement, global-route parasitics"
  set hold_buffers 10
} else {
  # Unchanged nets keep their extracted parasitics; a net that the repair
  # changes is estimated from placement. The incremental global route takes
  # the layer adjustments of the level's route (final_route_begin): with
  # others, a trial on the slice left 1,071 untouched nets broken
  # (checkConnectivity break).
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_sdc $sdc_file
  unset_case_analysis [get_ports scan_en]
  final_route_begin
  foreach corner [sta::scenes] {
    read_spef -corner $corner $build/7_eco_before.spef
  }
  set hold_buffers 2
  timing_summary $reports/7_eco_kept.rpt "Routed, extracted parasitics read back"

  # Clock nets with a load over the trigger get repeaters
  # (flow/eco_clock.tcl), which the repair below times and the route
  # below routes with its own edits.
  set clock_trigger 55.0
  clock_slew_report $reports/7_eco_clock_before.rpt core_clk 60.0 \
    "Clock network slew before the ECO: routed, extracted, worst of the loaded corners"
  set clock_plans [eco_clock::plans core_clk $clock_trigger]

  # The route stage repairs with margins for the change to extracted
  # parasitics. Where the routed layout holds setup at 5 ps at every corner
  # (the flat timing's bar), hold at the final stage's aim (final_repair.tcl)
  # and every slew and load limit, there is nothing for the ECO to repair,
  # and the routed database passes on as it is, unrouted again.
  set worst_setup inf
  set worst_hold  inf
  foreach corner [sta::scenes] {
    set worst_setup [expr {min($worst_setup, [sta::worst_slack_scene $corner max] * 1e12)}]
    set worst_hold  [expr {min($worst_hold, [sta::worst_slack_scene $corner min] * 1e12)}]
  }
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  set violators [regexp -all -line {\(VIOLATED\)} $text]
  set hold_floor [dict get {rs_slice 2.0 rs_engine 7.0} $level]
  if {$worst_setup >= 5.0 && $worst_hold >= $hold_floor && $violators == 0 && [llength $clock_plans] == 0} {
    file copy -force $build/6_route.odb $build/7_eco.odb
    timing_summary $reports/7_eco_repaired.rpt "Nothing repaired: the routed layout, extracted"
    set summary [open $reports/7_eco_summary.rpt w]
    puts $summary [format "%-24s %10d" "cells added" 0]
    puts $summary [format "%-24s %10d" "nets touched" 0]
    close $summary
    set handle [open $reports/7_eco_clock.rpt w]
    puts $handle "No tree net over $clock_trigger ps: no repeaters."
    close $handle
    utl::info FLW 513 [format "Routed setup %.1f ps, hold %.1f ps, %d slew or load violations, no clock net over %.0f ps: nothing to repair, the routed database is kept." \
      $worst_setup $worst_hold $violators $clock_trigger]
    exit
  }
}

# Hold aims 8 ps over the limit on the slice. The top's routed ECO came out
# at +6.7 ps at FF from an aim of 8 (runs/2026-12-28-top-eco-one-route.rst),
# under the final stage's aim of 7 ps (final_vt.tcl), so the top aims at 12.
set eco_hold_margin [dict get {rs_slice 8 rs_engine 12} $level]
if {$mode == 2} {
  set repeaters [eco_clock::repeat $clock_plans $reports/7_eco_clock.rpt]
  utl::info FLW 514 "$repeaters clock repeaters on [llength $clock_plans] nets."
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 10
repair_timing -setup -repair_tns 100 -setup_margin $::env(ECO_SETUP_MARGIN)
repair_hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffers

# Only new, resized and moved cells move in legalization.
set fixed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The nets of new, resized and moved cells, and nets whose pins changed.
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins_before $name]
                            || [dict get $pins_before $name] ne [net_pins $net])} {
    dict set touched $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq
      [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $before]}]
puts "ECO: $added cells added, [dict size $touched] nets touched"

timing_summary $reports/7_eco_repaired.rpt "After the repair, before routing"
set summary [open $reports/7_eco_summary.rpt w]
puts $summary [format "%-24s %10d" "cells added" $added]
puts $summary [format "%-24s %10d" "nets touched" [dict size $touched]]
close $summary

if {$mode == 1} {
  # Incremental global routing was not used here: on the slice it left
  # stale guides on a buffered port net, and the detailed router stopped
  # on it (checkConnectivity break).
  global_route -congestion_report_file $reports/7_eco_congestion.rpt
  global_connect
  detailed_route -output_drc $reports/7_eco_drc.rpt -verbose 1
  write_db $build/7_eco.odb
} else {
  # Every touched net loses its wires and gets fresh guides from the
  # incremental global route. Every other signal net loses its wires too
  # and is routed again on the guides that the route stage left in the
  # database, in one attempt. Routes that kept the untouched nets' wires
  # stopped at pins without access (DRT-1231) on nets that the ECO did not
  # touch, each attempt at a new pin: three of three attempts at e2f1cd5
  # (the third 38 minutes in), two of three on trial P and one of two at
  # bcfb481 (runs/2026-12-29-top-clock-eco.rst).
  final_route_or_keep $touched eco $reports/7_eco_summary.rpt $build/6_route.odb \
    $build/7_eco_before.spef 7_eco "the routed database is passed on unrepaired" 1 1
  write_db $build/7_eco.odb
  exit
}

eco_reports $mode
