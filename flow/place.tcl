# ==========================================================================
# place.tcl -- pins, placement, scan stitching and repair
# ==========================================================================

source flow/common.tcl
source flow/scan.tcl
load_design $build/3_pdn.odb
read_sdc $sdc_file

# The functional SDC holds scan_en at 0. The flow times it as a signal, so
# that its fanout gets a buffer tree and the shift paths get hold repair.
unset_case_analysis [get_ports scan_en]

set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer

set reports $build/reports
set block   [ord::get_db_block]

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

source [dict get {
  rs_slice  flow/place_pins_rs_slice.tcl
  rs_engine flow/place_pins_rs_engine.tcl
} $level]

# --------------------------------------------------------------------------
# Global placement
# --------------------------------------------------------------------------

global_placement -timing_driven -density 0.60

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

source [dict get {
  rs_slice  flow/place_scan_rs_slice.tcl
  rs_engine flow/place_scan_rs_engine.tcl
} $level]

# --------------------------------------------------------------------------
# Repair and legalization
# --------------------------------------------------------------------------

# Every switching port gets its own buffer at the pin, scan ports included.
buffer_ports

estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_db $build/4_place.odb

# --------------------------------------------------------------------------
# Timing reports
# --------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $reports/4_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_drv.rpt

# Worst setup slack of the main path groups at the slow corner.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins {*}[get_pins -of_objects [get_cells [$inst getName]]]
  }
}
set groups [list \
  input    [list -from [all_inputs]] \
  output   [list -to [all_outputs]] \
  register [list -from [all_registers -clock_pins] -to [all_registers -data_pins]] \
  macro    [list -through $macro_pins]]

set summary [open $reports/4_place_timing.rpt w]
puts $summary [format "%-10s %10s" group "slack (ps)"]
foreach {group selection} $groups {
  set path [lindex [find_timing_paths {*}$selection -path_delay max -sort_by_slack] 0]
  set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
  puts $summary [format "%-10s %10s" $group $slack]
}
puts $summary ""
puts $summary "worst setup slack [format %.1f [sta::worst_slack -max]] ps"
puts $summary "total negative slack [format %.1f [sta::total_negative_slack -max]] ps"
puts $summary "worst hold slack [format %.1f [sta::worst_slack -min]] ps"
close $summary

# --------------------------------------------------------------------------
# Cell reports
# --------------------------------------------------------------------------

# Rows are cut under the macros and their halos, so their area is the core
# less those keep-outs, against which utilization is counted.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}

foreach kind {all flop buffer tap SL L R} {
  set tally($kind) 0
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell   [$master getName]
  if {[$master isBlock]} {
    continue
  }
  if {[string match TAPCELL* $cell]} {
    incr tally(tap)
    continue
  }
  incr tally(all)
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $cell -> vt]} {
    incr tally($vt)
  }
  if {[string match SDFH* $cell]} {
    incr tally(flop)
  }
  if {[regexp {^(BUF|HB)} $cell]} {
    incr tally(buffer)
  }
}

set cells [open $reports/4_place_cells.rpt w]
puts $cells [format "%-24s %10d" "standard cells" $tally(all)]
puts $cells [format "%-24s %10d" "scan flops"     $tally(flop)]
puts $cells [format "%-24s %10d" "buffers"        $tally(buffer)]
puts $cells [format "%-24s %10d" "taps"           $tally(tap)]
puts $cells [format "%-24s %10d" "LVT cells"      $tally(L)]
puts $cells [format "%-24s %10d" "RVT cells"      $tally(R)]
puts $cells [format "%-24s %10d" "SLVT cells"     $tally(SL)]
puts $cells [format "%-24s %10.1f" "SLVT share (%)" [expr {100.0 * $tally(SL) / $tally(all)}]]
puts $cells [format "%-24s %10.1f" "cell area (um2)" $cell_area]
puts $cells [format "%-24s %10.1f" "row area (um2)" $row_area]
puts $cells [format "%-24s %10.1f" "utilization (%)" [expr {100.0 * $cell_area / $row_area}]]
close $cells

foreach report {4_place_timing 4_place_cells} {
  puts [read [open $reports/$report.rpt]]
}

# --------------------------------------------------------------------------
# Layout picture
# --------------------------------------------------------------------------

set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/4_place.png

# --------------------------------------------------------------------------
# Congestion estimate
# --------------------------------------------------------------------------

# A trial global route, not kept, shows the congestion of the placement.
global_route -allow_congestion -verbose -congestion_report_file $reports/4_place_congestion.rpt

# Port wires cross the spine-side banks of a slice on M6, the one free
# horizontal layer there: count the nets whose M6 route crosses each bank
# against the free M6 tracks over it.
if {$level eq "rs_slice"} {
  set m6 [[ord::get_db_tech] findLayer M6]
  set band [open $reports/4_place_port_band.rpt w]
  puts $band [format "%-18s %6s %7s %6s" bank nets tracks use]
  set die [$block getDieArea]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    if {![[$inst getMaster] isBlock] || 2 * [$box xMin] < [$die xMin] + [$die xMax]} {
      continue
    }
    set crossing 0
    foreach net [$block getNets] {
      foreach guide [$net getGuides] {
        set route [$guide getBox]
        if {[$guide getLayer] eq $m6 && [$route xMin] <= $middle && [$route xMax] >= $middle
            && [$route yMax] > [$box yMin] && [$route yMin] < [$box yMax]} {
          incr crossing
          break
        }
      }
    }
    set tracks [llength [free_tracks M6 east [microns [$box yMin]] [microns [$box yMax]]]]
    puts $band [format "%-18s %6d %7d %5.1f%%" [$inst getName] $crossing $tracks [expr {100.0 * $crossing / $tracks}]]
  }
  close $band
  puts [read [open $reports/4_place_port_band.rpt]]
}
