# ==========================================================================
# final_report.tcl -- Vt share, utilization and clock tree of a final layout
# ==========================================================================

# openroad -exit scripts/final_report.tcl with LEVEL, BUILD and MODE set

set level   $::env(LEVEL)
set build   $::env(BUILD)
set mode    [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set stage   [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "7_final"}]
set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "$build/reports"}]
set kit     $::env(FLOW_HOME)/platforms/asap7
set sdc     constraints/${level}_$mode.sdc
set corners {SS TT FF}

if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# The summary says FAIL until the last line is written, so that a run that
# stops on an error leaves no earlier verdict behind.
file mkdir $reports
set summary $reports/final_report_${stage}_$mode.rpt
set handle [open $summary w]
puts $handle "final_report $level $stage $mode"
puts $handle "FINAL REPORT FAIL (did not finish)"
close $handle
set failures 0
set lines {}

proc verdict {ok name detail} {
  global failures lines
  set line [format "%-5s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
  lappend lines $line
  puts $line
}

proc note {name detail} {
  global lines
  set line [format "%-5s %-18s %s" "" $name $detail]
  lappend lines $line
  puts $line
}

proc finish {} {
  global failures lines summary level stage mode
  set last [expr {$failures ? "FINAL REPORT FAIL ($failures failed)" : "FINAL REPORT PASS"}]
  puts $last
  set handle [open $summary w]
  puts $handle "final_report $level $stage $mode"
  puts $handle [join $lines \n]
  puts $handle $last
  close $handle
  exit [expr {$failures ? 1 : 0}]
}

# --------------------------------------------------------------------------
# Bars
# --------------------------------------------------------------------------

# SLVT_LIMIT can tighten the bar, never loosen it.
set slvt_limit 25.0
if {[info exists ::env(SLVT_LIMIT)]} {
  set slvt_limit [expr {min($slvt_limit, double($::env(SLVT_LIMIT)))}]
}
set clock_slew_limit 60.0
set clock_slew_corner TT

# --------------------------------------------------------------------------
# Database
# --------------------------------------------------------------------------

if {[catch {read_db $build/$stage.odb} message]} {
  verdict 0 database "$build/$stage.odb cannot be read: $message"
  finish
}
set block [ord::get_db_block]
source flow/cts_reports.tcl

# Taps, fill and decap have no signal pin and count as no cell.
proc is_logic {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

# --------------------------------------------------------------------------
# Threshold voltage share
# --------------------------------------------------------------------------

set counts {R 0 L 0 SL 0}
set areas  {R 0.0 L 0.0 SL 0.0}
set logic_area 0.0
set other {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![is_logic $master]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
  set logic_area [expr {$logic_area + $area}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
    dict set areas $flavour [expr {[dict get $areas $flavour] + $area}]
  } else {
    lappend other [$master getName]
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  verdict 0 slvt "no standard cell found"
  finish
}
set slvt_share [expr {100.0 * [dict get $counts SL] / $total}]
verdict [expr {$slvt_share <= $slvt_limit && [llength $other] == 0}] slvt \
  [format "%d of %d cells (%.1f%%, at most %.0f%%), %.1f%% of the cell area%s" \
    [dict get $counts SL] $total $slvt_share $slvt_limit \
    [expr {100.0 * [dict get $areas SL] / $logic_area}] \
    [expr {[llength $other] ? ", [llength $other] cells of no known flavour" : ""}]]
lappend lines [format "      %-18s %8s %8s %10s" flavour cells "share" "area (um2)"]
foreach flavour {R L SL} {
  lappend lines [format "      %-18s %8d %7.1f%% %10.1f" ${flavour}VT [dict get $counts $flavour] \
    [expr {100.0 * [dict get $counts $flavour] / $total}] [dict get $areas $flavour]]
}

# --------------------------------------------------------------------------
# Utilization
# --------------------------------------------------------------------------

# Rows stop at the macros' halos, so their area is the core less macros and halos.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double([$block getDbUnitsPerMicron]) ** 2}]
}
if {$row_area > 0} {
  verdict 1 utilization [format "%.1f%% (%.1f um2 of cells in %.1f um2 of rows)" \
    [expr {100.0 * $logic_area / $row_area}] $logic_area $row_area]
} else {
  verdict 0 utilization "the database has no rows"
}

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

source scripts/timer_libraries.tcl
suppress_message STA 1111
suppress_message STA 1212
suppress_message STA 1140

define_corners {*}$corners
foreach corner $corners {
  read_cells $corner $reports
  read_liberty -corner $corner $kit_lib/fakeram7_64x256.lib
  if {$level eq "rs_engine"} {
    read_liberty -corner $corner $kit_lib/fakeram7_128x64.lib
    read_liberty -corner $corner [file dirname $build]/rs_slice/abstract/rs_slice_[string tolower $corner].lib
  }
}

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

# SPEF_DIR names sign-off's parasitics (CORNER.spef), else the routed
# database is extracted here. ASAP7 has one set of rules for every corner.
if {[info exists ::env(SPEF_DIR)]} {
  set source "$::env(SPEF_DIR)/CORNER.spef"
  foreach corner $corners {
    dict set spef $corner $::env(SPEF_DIR)/$corner.spef
  }
} else {
  set extracted $reports/${level}_$stage.spef
  set source "extracted into $extracted"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $extracted
  foreach corner $corners {
    dict set spef $corner $extracted
  }
}

dict for {corner file} $spef {
  if {![file readable $file]} {
    verdict 0 parasitics/$corner "$file is missing"
    finish
  }
  read_spef -corner $corner $file
}

source scripts/parasitic_annotation.tcl
check_annotation $corners $reports/final_report_$stage
lappend lines "      parasitics         $source"

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  verdict 0 constraints "$sdc: $message"
  finish
}
set_propagated_clock [all_clocks]
sta::find_timing

# --------------------------------------------------------------------------
# Clock arrival
# --------------------------------------------------------------------------

# Arrival of the clock's rising edge at a pin in one corner, midway between
# its early and late values, so that the derates cancel.
proc rise_arrival {pin clock corner} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> scene name]
          && $scene eq $corner && $name eq $clock} {
        lappend times [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  if {[llength $times] == 0} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# Worst slew of either edge at a pin in one corner, in ps.
proc pin_slew {pin corner} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set worst ""
  foreach edge {rise fall} {
    set value [$vertex slew_scenes_string $edge [sta::find_scenes $corner] max 0 3]
    if {[string is double -strict $value] && ($worst eq "" || $value > $worst)} {
      set worst $value
    }
  }
  return $worst
}

# The timer names pins without the escapes that the database keeps.
set registers {}
foreach pin [sta::all_registers -clock_pins] {
  dict set registers [get_full_name $pin] 1
}

# Input pins on each clock's network as the timer finds it, against which
# the walk from the clock port is held. A tree cell that the walk does not
# pass through would otherwise hide every pin after it from the slew check.
set network {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  foreach clock [get_property $pin clocks] {
    dict set network [get_name $clock] [get_full_name $pin] 1
  }
}

set latency_table [list [format "      %-10s %-6s %-10s %6s %9s %9s %9s %9s" \
  clock corner sinks count "min (ps)" "mean (ps)" "max (ps)" "skew (ps)"]]
set slew_table [list [format "      %-10s %-6s %6s %10s   %s" clock corner pins "worst (ps)" "worst pin"]]
set worst_table [list [format "      %-10s %-6s %10s   %s" clock corner "slew (ps)" "pin"]]

foreach clock [get_clocks *] {
  set name [get_name $clock]
  set port [get_name [lindex [get_property $clock sources] 0]]
  set tree [clock_network_pins $port]
  set sinks {}
  set macros {}
  foreach pin $tree {
    if {[[[$block findInst [file dirname $pin]] getMaster] isBlock]} {
      lappend macros $pin
    } elseif {[dict exists $registers [string map {\\ {}} $pin]]} {
      lappend sinks $pin
    }
  }

  set walked {}
  foreach pin $tree {
    dict set walked [string map {\\ {}} $pin] 1
  }
  set timed [expr {[dict exists $network $name] ? [dict keys [dict get $network $name]] : {}}]
  set missing {}
  foreach pin $timed {
    if {![dict exists $walked $pin]} {
      lappend missing $pin
    }
  }
  set outside [expr {[dict size $walked] - [llength $timed] + [llength $missing]}]
  set roots {}
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend roots "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  verdict [expr {[llength $tree] > 0 && [llength $missing] == 0 && $outside == 0}] clock-tree/$name \
    [format "%d pins from %s, %d of the timer's %d clock pins missing%s, %d not on its network" \
      [llength $tree] $port [llength $missing] [llength $timed] \
      [expr {[llength $missing] ? " ([lrange $missing 0 2])" : ""}] $outside]
  note clock-tree/$name \
    [format "root wire to %s, %d buffer, inverter and gate inputs, %d register and %d macro clock pins" \
      [join $roots {, }] [expr {[llength $tree] - [llength $sinks] - [llength $macros]}] \
      [llength $sinks] [llength $macros]]

  foreach corner $corners {
    foreach {kind pins} [list registers $sinks macros $macros] {
      if {[llength $pins] == 0} {
        continue
      }
      set times {}
      foreach pin $pins {
        set time [rise_arrival $pin $name $corner]
        if {$time ne ""} {
          lappend times $time
        }
      }
      if {[llength $times] != [llength $pins]} {
        verdict 0 latency/$name/$corner \
          "[expr {[llength $pins] - [llength $times]}] of [llength $pins] $kind have no arrival"
        continue
      }
      set low  [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      lappend latency_table [format "      %-10s %-6s %-10s %6d %9.1f %9.1f %9.1f %9.1f" \
        $name $corner $kind [llength $times] $low $mean $high [expr {$high - $low}]]
    }
    if {[llength $sinks] == 0} {
      verdict 0 latency/$name/$corner "no register on the clock"
    }

    set worst 0.0
    set worst_pin ""
    set over 0
    set unread 0
    set slews {}
    foreach pin $tree {
      set slew [pin_slew $pin $corner]
      if {$slew eq ""} {
        incr unread
        continue
      }
      lappend slews [list $pin $slew]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $pin
      }
      if {$slew > $clock_slew_limit} {
        incr over
      }
    }
    lappend slew_table [format "      %-10s %-6s %6d %10.1f   %s" \
      $name $corner [llength $tree] $worst $worst_pin]
    if {$unread} {
      verdict 0 clock-slew/$name/$corner "$unread of [llength $tree] clock pins without a slew"
    } elseif {$corner eq $clock_slew_corner} {
      verdict [expr {$over == 0}] clock-slew/$name/$corner \
        [format "worst %.1f ps at %s, %d of %d pins over %.0f ps" \
          $worst $worst_pin $over [llength $tree] $clock_slew_limit]
    } else {
      note clock-slew/$name/$corner \
        [format "worst %.1f ps at %s, %d of %d pins over %.0f ps, judged at %s only" \
          $worst $worst_pin $over [llength $tree] $clock_slew_limit $clock_slew_corner]
    }
    foreach item [lrange [lsort -real -decreasing -index 1 $slews] 0 9] {
      lappend worst_table [format "      %-10s %-6s %10.1f   %s" $name $corner [lindex $item 1] [lindex $item 0]]
    }
  }
}

lappend lines "" {*}$latency_table "" {*}$slew_table "" {*}$worst_table
finish
