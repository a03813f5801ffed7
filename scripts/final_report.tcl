# ==========================================================================
# final_report.tcl -- cells, clock tree and power of a final layout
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
# The top holds every tree pin to the slew bar at all three corners. The
# slice is judged at TT, and its SS and FF figures are listed.
set clock_slew_limit 60.0
set clock_slew_corners [dict get {rs_slice {TT} rs_engine {SS TT FF}} $level]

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

proc cell_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu) ** 2}]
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
# Hold cells
# --------------------------------------------------------------------------

# Every hold repair of the flow (cts, route, eco and final_repair) is
# repair_timing's, which names its buffers hold<N>. The kit's HB cells are
# delay cells and are counted here too wherever they are used. Delay
# buffers on the clock network belong to the tree and are counted there.
set hold_candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^hold\d+$} [$inst getName]]} {
    dict set hold_candidates [$inst getName] [list buffer $master]
  } elseif {[regexp {^HB\d} [$master getName]]} {
    dict set hold_candidates [$inst getName] [list delay $master]
  }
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
set tree_cells {}

foreach clock [get_clocks *] {
  set name [get_name $clock]
  set port [get_name [lindex [get_property $clock sources] 0]]
  set tree [clock_network_pins $port]
  set sinks {}
  set macros {}
  set cells {}
  foreach pin $tree {
    set inst [$block findInst [file dirname $pin]]
    if {[[$inst getMaster] isBlock]} {
      lappend macros $pin
    } elseif {[dict exists $registers [string map {\\ {}} $pin]]} {
      lappend sinks $pin
    }
    if {[regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
      dict set cells [$inst getName] [$inst getMaster]
    }
  }
  dict set tree_cells $name $cells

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
    } elseif {$corner in $clock_slew_corners} {
      verdict [expr {$over == 0}] clock-slew/$name/$corner \
        [format "worst %.1f ps at %s, %d of %d pins over %.0f ps" \
          $worst $worst_pin $over [llength $tree] $clock_slew_limit]
    } else {
      note clock-slew/$name/$corner \
        [format "worst %.1f ps at %s, %d of %d pins over %.0f ps, judged at %s only" \
          $worst $worst_pin $over [llength $tree] $clock_slew_limit [join $clock_slew_corners {, }]]
    }
    foreach item [lrange [lsort -real -decreasing -index 1 $slews] 0 9] {
      lappend worst_table [format "      %-10s %-6s %10.1f   %s" $name $corner [lindex $item 1] [lindex $item 0]]
    }
  }
}

lappend lines "" {*}$latency_table "" {*}$slew_table "" {*}$worst_table

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------

# Sign-off's power run (virus window, TT) writes one row per leaf instance
# into instances.tsv, in watts. The level total that it states also counts
# each SRAM at its estimate (macro_mw) and each hardened block at the total
# of the block's own run, and neither is in the rows, so both are added
# here and the sum must give the stated total.
set run   [expr {[info exists ::env(SPEF_DIR)] ? [file dirname $::env(SPEF_DIR)] : "[file dirname $build]/signoff/$level"}]
set table $run/power/instances.tsv
set power {}

proc run_figure {report key} {
  if {![file readable $report]} {
    error "$report is missing"
  }
  set value [exec jq -r .figures.$key $report]
  if {![string is double -strict $value]} {
    error "$report states no $key"
  }
  return $value
}

# Rows: exactly six fields, a total equal to the sum of its parts, and one
# row for each instance of the database. The timer adds the parts in single
# precision, so the total may differ from their sum by about 1e-7.
if {![file readable $table]} {
  verdict 0 power/table "$table is missing"
} else {
  set handle [open $table]
  set text [read $handle]
  close $handle
  set rows [split [string trimright $text \n] \n]
  set bad {}
  if {[string index $text end] ne "\n"} {
    lappend bad "line [llength $rows] has no end"
  }
  if {[lindex $rows 0] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    lappend bad "line 1 is not the header"
  }
  set number 1
  foreach row [lrange $rows 1 end] {
    incr number
    set fields [split $row \t]
    lassign $fields name cell internal switching leakage total
    if {[llength $fields] != 6 || [dict exists $power $name]
        || ![string is double -strict $internal] || ![string is double -strict $switching]
        || ![string is double -strict $leakage] || ![string is double -strict $total]
        || abs($internal + $switching + $leakage - $total) > 1e-6 * abs($total) + 1e-18} {
      lappend bad "line $number"
      continue
    }
    dict set power $name [list $internal $switching $leakage $total]
  }
  set missing 0
  foreach inst [$block getInsts] {
    if {![dict exists $power [string map {\\ {}} [$inst getName]]]} {
      incr missing
    }
  }
  set extra [expr {[dict size $power] + $missing - [llength [$block getInsts]]}]
  set unparsed [expr {[llength $bad] ? [join [lrange $bad 0 2] {, }] : "none"}]
  if {[llength $bad] > 3} {
    append unparsed " and [expr {[llength $bad] - 3}] more"
  }
  verdict [expr {[llength $bad] == 0 && $missing == 0 && $extra == 0}] power/table \
    [format "%d rows, %d of %d instances without a row, %d rows of no instance, unparsed %s" \
      [dict size $power] $missing [llength [$block getInsts]] $extra $unparsed]
  if {[llength $bad] || $missing || $extra} {
    set power {}
  }
}

# Watts of one instance: internal, switching, leakage and total.
proc instance_power {name} {
  global power
  return [dict get $power [string map {\\ {}} $name]]
}

# SRAM estimates from the level's sign-off configuration and its includes.
set estimates {}
set configurations [list signoff/$level.toml]
while {[llength $configurations]} {
  set configurations [lassign $configurations configuration]
  if {![file readable $configuration]} {
    verdict 0 power/estimates "$configuration is missing"
    continue
  }
  set handle [open $configuration]
  set text [read $handle]
  close $handle
  foreach {match file} [regexp -all -inline -line {^\s*include\s*=\s*"([^"]+)"} $text] {
    lappend configurations $file
  }
  foreach {match macro value} [regexp -all -inline -line {^\s*macro_mw\.(\S+)\s*=\s*([0-9.]+)\s*$} $text] {
    dict set estimates $macro $value
  }
}

set total_mw ""
if {[dict size $power]} {
  set cells_mw      0.0
  set block_rows_mw 0.0
  set sram_mw       0.0
  set blocks_mw     0.0
  set srams         {}
  set blocks        {}
  set failed        0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set watts [lindex [instance_power [$inst getName]] 3]
    if {![$master isBlock]} {
      set cells_mw [expr {$cells_mw + 1e3 * $watts}]
      continue
    }
    set block_rows_mw [expr {$block_rows_mw + 1e3 * $watts}]
    set name [$master getName]
    if {[dict exists $estimates $name]} {
      set sram_mw [expr {$sram_mw + [dict get $estimates $name]}]
      dict incr srams $name
      continue
    }
    if {![dict exists $blocks $name]} {
      if {[catch {run_figure [file dirname $run]/$name/report.json power_mw} block_mw]} {
        verdict 0 power/$name "no estimate and no run of its own: $block_mw"
        set failed 1
        dict set blocks $name [list 0 0.0]
      } else {
        dict set blocks $name [list 0 $block_mw]
      }
    }
    lassign [dict get $blocks $name] count block_mw
    dict set blocks $name [list [incr count] $block_mw]
    set blocks_mw [expr {$blocks_mw + $block_mw}]
  }
  set sum_mw [expr {$cells_mw + $block_rows_mw + $sram_mw + $blocks_mw}]
  if {[catch {run_figure $run/report.json power_mw} stated_mw]} {
    verdict 0 power/total $stated_mw
  } elseif {!$failed} {
    set terms {}
    dict for {name count} $srams {
      lappend terms [format "%d x %s at %s mW" $count $name [dict get $estimates $name]]
    }
    dict for {name entry} $blocks {
      lassign $entry count block_mw
      lappend terms [format "%d x %s at %.2f mW" $count $name $block_mw]
    }
    verdict [expr {abs($sum_mw - $stated_mw) <= 0.005}] power/total \
      [format "%.2f mW stated by sign-off, %.2f mW summed (rows %.2f mW%s)" \
        $stated_mw $sum_mw [expr {$cells_mw + $block_rows_mw}] \
        [expr {[llength $terms] ? ", [join $terms {, }]" : ""}]]
    set total_mw $stated_mw
  }
}

# --------------------------------------------------------------------------
# Hold and clock-tree cells
# --------------------------------------------------------------------------

# Sums of count, area and power over a list of instance names. Power is
# given only where the table was read and sign-off states a total.
proc cell_sums {names} {
  global block power total_mw
  set area 0.0
  set watts {0.0 0.0 0.0 0.0}
  foreach name $names {
    set area [expr {$area + [cell_area [[$block findInst $name] getMaster]]}]
    if {$total_mw ne ""} {
      set watts [lmap sum $watts part [instance_power $name] {expr {$sum + $part}}]
    }
  }
  if {$total_mw eq ""} {
    return [list [llength $names] $area "--" "--"]
  }
  set milliwatts [expr {1e3 * [lindex $watts 3]}]
  return [list [llength $names] $area [format %.3f $milliwatts] [format %.2f [expr {100.0 * $milliwatts / $total_mw}]]]
}

set on_tree {}
dict for {clock cells} $tree_cells {
  foreach name [dict keys $cells] {
    dict set on_tree $name $clock
  }
}
set hold_groups {}
set hold_on_tree 0
dict for {name entry} $hold_candidates {
  if {[dict exists $on_tree $name]} {
    incr hold_on_tree
    continue
  }
  lassign $entry kind master
  dict lappend hold_groups [list $kind [$master getName]] $name
}

set hold_table [list [format "      %-10s %-24s %8s %11s %11s %9s" "hold cell" master cells "area (um2)" "power (mW)" "share (%)"]]
set hold_names {}
foreach group [lsort -index 1 [dict keys $hold_groups]] {
  lassign $group kind master
  set names [dict get $hold_groups $group]
  lappend hold_names {*}$names
  lassign [cell_sums $names] count area milliwatts share
  lappend hold_table [format "      %-10s %-24s %8d %11.1f %11s %9s" \
    [expr {$kind eq "buffer" ? "hold<N>" : "delay"}] $master $count $area $milliwatts $share]
}
lassign [cell_sums $hold_names] count area milliwatts share
lappend hold_table [format "      %-10s %-24s %8d %11.1f %11s %9s" total "" $count $area $milliwatts $share]
note hold-cells [format "%d cells (hold<N> buffers and HB delay cells), %.1f um2, %.1f%% of the cell area%s" \
  $count $area [expr {100.0 * $area / $logic_area}] \
  [expr {$hold_on_tree ? ", and $hold_on_tree on the clock network, counted there" : ""}]]

set tree_table [list [format "      %-10s %8s %9s %6s %8s %11s %11s %9s" \
  clock buffers inverters gates cells "area (um2)" "power (mW)" "share (%)"]]
set tree_names {}
dict for {clock cells} $tree_cells {
  set kinds {BUF 0 INV 0 ICG 0}
  dict for {name master} $cells {
    regexp {^(BUF|INV|ICG)} [string map {CKINV INV} [$master getName]] -> kind
    dict incr kinds $kind
  }
  lappend tree_names {*}[dict keys $cells]
  lassign [cell_sums [dict keys $cells]] count area milliwatts share
  lappend tree_table [format "      %-10s %8d %9d %6d %8d %11.1f %11s %9s" \
    $clock {*}[dict values $kinds] $count $area $milliwatts $share]
  note clock-cells/$clock [format "%d buffers, %d inverters and %d clock gates, %.1f um2, %s mW (%s%% of the level)" \
    {*}[dict values $kinds] $area $milliwatts $share]
}
lassign [cell_sums [lsort -unique $tree_names]] count area milliwatts share
lappend tree_table [format "      %-10s %8s %9s %6s %8d %11.1f %11s %9s" total "" "" "" $count $area $milliwatts $share]

if {$total_mw ne ""} {
  set power_table [list [format "      %-40s %11s %9s" "power, TT, virus window" "mW" "share (%)"]]
  foreach {item value} [list "standard cells (rows)" $cells_mw "macro and block rows" $block_rows_mw \
                             "SRAM estimates" $sram_mw "hardened blocks, own runs" $blocks_mw \
                             "level total" $total_mw "clock network (tree cells)" $milliwatts] {
    lappend power_table [format "      %-40s %11.3f %9.2f" $item $value [expr {100.0 * $value / $total_mw}]]
  }
  if {![catch {run_figure $run/report.json clock_power_mw} group_mw]} {
    lappend power_table [format "      %-40s %11.3f %9.2f" "sign-off's clock group (clock_power_mw)" \
      $group_mw [expr {100.0 * $group_mw / $total_mw}]]
  }
  note clock-power [format "%s mW in %d tree cells, %s%% of the level's %.2f mW, %.1f%% of its standard cells' %.2f mW" \
    $milliwatts $count $share $total_mw [expr {100.0 * $milliwatts / $cells_mw}] $cells_mw]
  lappend lines "" {*}$power_table
}
lappend lines "" {*}$hold_table "" {*}$tree_table
finish
