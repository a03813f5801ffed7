# ==========================================================================
# eco.tcl -- timing and slew repair on the routed database
# ==========================================================================

source flow/common.tcl
source flow/cts_reports.tcl
load_design $build/6_route.odb

set reports $build/reports
set block   [ord::get_db_block]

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
    lassign [::clock_arrival::measure core_clk] name arrivals means
    set named {}
    dict for {pin corners} $arrivals {
      dict set named [get_full_name $pin] $corners
    }
    set handle [open $build/7_eco_ports_before.txt w]
    puts $handle [list $name $named $means]
    close $handle
  }
}

# ECO_REPAIR 1 repairs on global-route parasitics and routes every signal
# net again from a fresh global route (the slice). 2 repairs on the
# extracted parasitics, keeps every wire that the repair leaves alone and
# routes only the nets that it changes; 3 repairs as 2 and routes every
# signal net again along the kept guides (the top). 0 passes the routed
# database on as it is.
set mode $::env(ECO_REPAIR)
if {$mode ni {0 1 2 3}} {
  utl::error FLW 512 "ECO_REPAIR is $mode: 0, 1, 2 or 3 expected."
}

# Extraction drops the router's patches from the wires in memory. Where the
# wires are kept, it runs in a session of its own: on the slice, routing
# again after an extraction in the same session left 400,000 violations.
if {[info exists ::env(ECO_EXTRACT_ONLY)]} {
  timing_before
  exit
}
if {$mode == 1} {
  timing_before
} else {
  set ::env(ECO_EXTRACT_ONLY) 1
  exec openroad -exit -no_splash -threads $::env(THREADS) flow/eco.tcl >@ stdout 2>@ stderr
  unset ::env(ECO_EXTRACT_ONLY)
}

if {$mode == 0} {
  write_db $build/7_eco.odb
  utl::info FLW 511 "ECO repair is off for $level: the routed database is kept."
  exit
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
  # changes is estimated from placement. The layer adjustments must be
  # those of the level's route (route.tcl): with others, a trial on the
  # slice left 1,071 untouched nets broken (checkConnectivity break).
  set_global_routing_layer_adjustment M2-$top_signal_layer 0.25
  if {$level eq "rs_engine"} {
    foreach {layer adjustment} {M2 0.6 M3 0.45 M4 0.15 M5 0.15 M6 0.15 M7 0.15} {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_sdc $sdc_file
  unset_case_analysis [get_ports scan_en]
  global_route -start_incremental
  set hold_buffers 2

  # The top's tree leaves a few port registers further from the mean
  # arrival than sign-off allows. Each group of them gets a leaf buffer of
  # its own, judged from their extracted arrivals. The trials run on
  # placement parasitics, before the extraction is read, and the nets that
  # they change keep those.
  set spef $build/7_eco_before.spef
  if {$level eq "rs_engine"} {
    source flow/cts_port_balance.tcl
    set ::port_balance_nets {}
    set handle [open $build/7_eco_ports_before.txt]
    set extracted [read $handle]
    close $handle
    if {[balance_port_registers core_clk $extracted 35.0 BUFx8_ASAP7_75t_L 4] > 0} {
      set spef $build/7_eco_balanced.spef
      # The estimate is written once for every corner, with the same wires.
      estimate_parasitics -placement -spef_file $build/7_eco_estimated.spef
      spef_with_estimates $build/7_eco_before.spef $build/7_eco_estimated_[lindex [sta::scenes] 0].spef $spef \
        [lsort -unique $::port_balance_nets]
    }
  }
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }

  # Clock nets that routing left over 64 ps at SS, about 58 ps at TT, get a
  # second driver as in the tree stage. Their nets keep estimates.
  if {$level eq "rs_engine"} {
    source flow/cts_repeaters.tcl
    source flow/cts_clock_slew.tcl
    set split_nets {}
    for {set round 0} {$round < 2} {incr round} {
      set nets [split_slow_clock_nets core_clk 64.0 [expr {500 + 100 * $round}]]
      if {[llength $nets] == 0} {
        break
      }
      lappend split_nets {*}$nets
      set spef $build/7_eco_balanced.spef
      estimate_parasitics -placement -spef_file $build/7_eco_estimated.spef
      spef_with_estimates $build/7_eco_before.spef $build/7_eco_estimated_[lindex [sta::scenes] 0].spef $spef \
        [lsort -unique [concat $::port_balance_nets $split_nets]]
      foreach corner [sta::scenes] {
        read_spef -corner $corner $spef
      }
    }
    clock_slew_report $reports/7_eco_slew.rpt core_clk 64.0 \
      "Clock network slew at SS after the splits: extracted, changed nets estimated"
  }
  timing_summary $reports/7_eco_kept.rpt "Routed, extracted parasitics read back"
  if {$level eq "rs_engine"} {
    port_register_report $reports/7_eco_ports_balanced.rpt core_clk [expr {0.05 * 937}]
  }
}

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 10
repair_timing -setup -repair_tns 100 -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin 8 -max_buffer_percent $hold_buffers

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

if {$mode == 1} {
  # Incremental global routing was not used here: on the slice it left
  # stale guides on a buffered port net, and the detailed router stopped
  # on it (checkConnectivity break).
  global_route -congestion_report_file $reports/7_eco_congestion.rpt
  global_connect
  detailed_route -output_drc $reports/7_eco_drc.rpt -verbose 1
} else {
  # Mode 2: every touched net loses its wires, so that it gets fresh guides
  # and is routed again. On the top, the router then stopped in its third
  # pass on a pin of an untouched net that it found without access
  # (DRT-1231), after 40 minutes. Mode 3 therefore routes every signal net
  # again along the guides that the incremental global route gives.
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $reports/7_eco_congestion.rpt
  if {$mode == 3} {
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_connect
  detailed_route -output_drc $reports/7_eco_drc.rpt -droute_end_iter 20 -verbose 1
}

write_db $build/7_eco.odb

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

extracted_timing $build/7_eco_after.spef
timing_summary $reports/7_eco_after.rpt "Routed, extracted, after the ECO"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_eco_after_drv.rpt
port_register_report $reports/7_eco_ports_after.rpt core_clk [expr {0.05 * 937}]

set violations 0
if {[file exists $reports/7_eco_drc.rpt]} {
  set violations [regexp -all -line {^\s*violation type:} [read [open $reports/7_eco_drc.rpt]]]
}
set summary [open $reports/7_eco_summary.rpt w]
puts $summary [format "%-24s %10d" "cells added" $added]
puts $summary [format "%-24s %10d" "nets touched" [dict size $touched]]
puts $summary [format "%-24s %10d" "DRC violations" $violations]
close $summary

foreach report {7_eco_before 7_eco_repaired 7_eco_after 7_eco_ports_after 7_eco_summary} {
  puts [read [open $reports/$report.rpt]]
}
