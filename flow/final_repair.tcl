# ==========================================================================
# final_repair.tcl -- hold and slew repair on the extracted, routed layout
# ==========================================================================

source flow/common.tcl
source flow/cts_reports.tcl
source flow/final_route.tcl

set reports $build/reports

# The ECO repairs on extracted parasitics, with the nets that it changes
# estimated from placement, and routes those nets. Where its routed result
# leaves hold under hold_floor or a slew violator, late gated branches'
# buffers move to the fastest flavour here, and the repair reads the
# extracted parasitics of the routed layout, adds hold buffers and routes
# only the nets that it changes, so that the clock's wires and arrivals
# stay as extracted. It aims hold_margin ps high, for the routes of its own
# buffers. The top's floor is the 5 ps that flat timing asks, since a route
# there takes about an hour; the Vt swaps of final_vt.tcl, which change no
# wire, take hold from there to the final aim of 7 ps.
set hold_floor  [dict get {rs_slice 2.0 rs_engine 5.0} $level]
set hold_margin 10.0

proc slew_violators {} {
  with_output_to_variable text {report_check_types -max_slew -violators}
  return [regexp -all -line {\(VIOLATED\)} $text]
}

proc worst_hold {} {
  set worst 1e9
  foreach corner [sta::scenes] {
    set worst [expr {min($worst, [sta::worst_slack_scene $corner min] * 1e12)}]
  }
  return $worst
}

# The repair runs in two sessions. The first times the routed layout,
# decides whether anything needs repair and moves the late branches'
# buffers; the second, on the database that the first writes, adds the
# buffers and routes them. A swap made in the session that then repairs
# leaves its parasitics inconsistent (EST-0104).
proc read_timing {odb} {
  global build sdc_file
  load_design $odb
  # Unchanged nets keep their extracted parasitics; nets that the repair
  # changes are estimated from placement, as in the ECO.
  estimate_parasitics -placement
  foreach corner [sta::scenes] {
    read_spef -corner $corner $build/7_eco_after.spef
  }
  set ::clock_tree_built 1
  read_sdc $sdc_file
  unset_case_analysis [get_ports scan_en]
}

# Second session: hold and slew repair on the first one's database, and
# the routing of the nets that it changes.
if {[info exists ::env(FINAL_REPAIR_ROUTE)]} {
  read_timing $build/7_repair_late.odb
  set block   [ord::get_db_block]
  set summary [open $reports/7_final_repair.rpt a]
  set slew_before [slew_violators]

  # The incremental global route starts before the first edit; the extracted
  # parasitics are read again after it.
  final_route_begin
  foreach corner [sta::scenes] {
    read_spef -corner $corner $build/7_eco_after.spef
  }
  set before [final_cell_places]
  if {$slew_before > 0} {
    repair_design -slew_margin 0 -cap_margin 0
  }
  repair_hold -hold_margin $hold_margin -max_buffer_percent 2
  set added [expr {[llength [$block getInsts]] - [dict size $before]}]
  set touched [final_touched_nets $before]
  timing_summary $reports/7_final_repair_estimated.rpt "After the final repair, new nets estimated from placement"
  puts $summary [format "%-32s %10d" "cells added" $added]
  puts $summary [format "%-32s %10d" "nets routed again" [dict size $touched]]

  # A failed or unclean route passes the database on with the late branches'
  # swaps only, which changed no wire.
  final_legalize $before
  close $summary
  final_route_or_keep $touched repair $reports/7_final_repair.rpt \
    $build/7_repair_late.odb $build/7_eco_after.spef 7_repair \
    "the database is passed on with the late branches' swaps only"
  write_db $build/7_repair.odb
  set summary [open $reports/7_final_repair.rpt a]

  final_extract $build/7_repair.spef
  timing_summary $reports/7_final_repair_after.rpt "Routed, extracted, after the final repair"
  puts $summary [format "%-32s %10.1f" "worst hold after (ps)" [worst_hold]]
  puts $summary [format "%-32s %10d" "slew violators after" [slew_violators]]
  close $summary
  puts [read [open $reports/7_final_repair.rpt]]
  exit
}

# First session
read_timing $build/7_eco.odb
set block [ord::get_db_block]
timing_summary $reports/7_final_repair_before.rpt "Routed, extracted, before the final repair"
set hold_before [worst_hold]
set slew_before [slew_violators]
set summary [open $reports/7_final_repair.rpt w]
puts $summary [format "%-32s %10.1f" "worst hold before (ps)" $hold_before]
puts $summary [format "%-32s %10d" "slew violators before" $slew_before]
if {$hold_before >= $hold_floor && $slew_before == 0} {
  puts $summary "Nothing to repair: the database is passed on."
  close $summary
  final_keep $build/7_eco.odb $build/7_eco_after.spef 7_repair
  utl::info FLW 811 "Hold at $hold_before ps and no slew violator: the database is passed on."
  exit
}

# Late gated branches
# A clock split of the ECO can lengthen the input wire of a gated tree's
# branch, so that its registers arrive long after the clock's mean (in the
# ingress stage-3 tree, up to 72 ps after it at FF). Each buffer of a gated
# tree whose registers' mean arrival at FF lies more than late_limit ps
# after the clock's mean moves to the fastest flavour, which changes no
# wire; the hold and slew repair that follows sees the new arrivals.
set late_limit 40.0

# Registers' clock pins below an output pin, by buffers, and the buffers.
proc clock_cone {output} {
  set buffers   {}
  set registers {}
  set todo [list $output]
  while {[llength $todo] > 0} {
    set net  [[lindex $todo 0] getNet]
    set todo [lrange $todo 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend todo [$inst findITerm Y]
      } elseif {[[$load getMTerm] getName] eq "CLK"} {
        lappend registers "[$inst getName]/CLK"
      }
    }
  }
  return [list $buffers $registers]
}

lassign [::clock_arrival::measure core_clk] clock_name arrivals means
set clock_mean [expr {[dict get $means ff] * 1e12}]
set register_ff {}
dict for {pin corners} $arrivals {
  if {[dict exists $corners ff]} {
    dict set register_ff [string map {\\ {}} [get_full_name $pin]] [expr {[dict get $corners ff] * 1e12}]
  }
}
set late_buffers {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  foreach inst [lindex [clock_cone [$gate findITerm GCLK]] 0] {
    set times {}
    foreach register [lindex [clock_cone [$inst findITerm Y]] 1] {
      set name [string map {\\ {}} $register]
      if {[dict exists $register_ff $name]} {
        lappend times [dict get $register_ff $name]
      }
    }
    if {[llength $times] == 0} {
      continue
    }
    set late [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $clock_mean}]
    if {$late > $late_limit && [regexp {^(.*)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base]} {
      lappend late_buffers $inst $late [llength $times]
    }
  }
}
foreach {inst late count} $late_buffers {
  set from [[$inst getMaster] getName]
  regexp {^(.*)_ASAP7_75t_(R|L)$} $from -> base
  $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  puts $summary [format "late branch %-40s %6.1f ps, %3d registers, %s to SLVT" [$inst getName] $late $count $from]
}
utl::info FLW 813 "[expr {[llength $late_buffers] / 3}] clock buffers of late gated branches moved to SLVT."
if {[llength $late_buffers] > 0} {
  timing_summary $reports/7_final_repair_late.rpt "After the late gated branches' buffers moved to SLVT"
}
write_db $build/7_repair_late.odb
close $summary

set ::env(FINAL_REPAIR_ROUTE) 1
final_step flow/final_repair.tcl repair
