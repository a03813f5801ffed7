# ==========================================================================
# flat_timing.tcl -- rs_engine timed flat with its four slices
# ==========================================================================

# sta -exit scripts/flat_timing.tcl with MODE set to func or shift

set mode    [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set engine  [expr {[info exists ::env(ENGINE_OUT)] ? $::env(ENGINE_OUT) : "build/signoff/rs_engine"}]
set slice   [expr {[info exists ::env(SLICE_OUT)] ? $::env(SLICE_OUT) : "build/signoff/rs_slice"}]
set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "build/sta"}]
set sdc     [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/rs_engine_$mode.sdc"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]
set slices  {u_slice0 u_slice1 u_slice2 u_slice3}
set corners {SS FF}

# --------------------------------------------------------------------------
# Bars
# --------------------------------------------------------------------------

set slack_margin  5.0
set arrival_limit 25.0

# --------------------------------------------------------------------------
# Summary
# --------------------------------------------------------------------------

# The summary says FAIL until the last line is written, so that a run that
# stops on an error leaves no earlier verdict behind.
file mkdir $reports
set summary $reports/flat_timing_$mode.rpt
set handle [open $summary w]
puts $handle "flat_timing rs_engine $mode"
puts $handle "FLAT TIMING FAIL (did not finish)"
close $handle
set failures 0
set lines {}

proc verdict {ok name detail} {
  global failures lines
  set line [format "%-5s %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
  lappend lines $line
  puts $line
}

proc note {name detail} {
  global lines
  set line [format "%-5s %-20s %s" "" $name $detail]
  lappend lines $line
  puts $line
}

proc finish {} {
  global failures lines summary mode
  set last [expr {$failures ? "FLAT TIMING FAIL ($failures failed)" : "FLAT TIMING PASS"}]
  puts $last
  set handle [open $summary w]
  puts $handle "flat_timing rs_engine $mode"
  puts $handle [join $lines \n]
  puts $handle $last
  close $handle
  exit [expr {$failures ? 1 : 0}]
}

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

set netlists [list $slice/layout/final.v $engine/layout/final.v]
set missing {}
foreach file [concat $netlists $sdc] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
foreach corner $corners {
  foreach folder [list $engine $slice] {
    if {![file readable $folder/parasitics/$corner.spef]} {
      lappend missing $folder/parasitics/$corner.spef
    }
  }
}
verdict [expr {[llength $missing] == 0}] inputs \
  [expr {[llength $missing] ? "missing: $missing" : "netlists, SDC and SPEF of both levels at $corners"}]
if {[llength $missing]} {
  finish
}

sta::set_thread_count $threads

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

source scripts/timer_libraries.tcl

# The fast views group the XOR and half-adder arcs apart from the slow ones,
# some carry timing groups on outputs, both SRAM views serve each corner, and
# the clock crossings are bounded between clocks with no common period.
suppress_msg 1111 1212 1140 1010

define_corners {*}$corners
foreach corner $corners {
  read_cells $corner $reports
  read_liberty -corner $corner $kit_lib/fakeram7_64x256.lib
  read_liberty -corner $corner $kit_lib/fakeram7_128x64.lib
}

# --------------------------------------------------------------------------
# Netlists
# --------------------------------------------------------------------------

foreach file $netlists {
  read_verilog $file
}
if {[catch {link_design -no_black_boxes rs_engine} message]} {
  verdict 0 link $message
  finish
}

set copies {}
foreach name $slices {
  set inst [get_cells -quiet $name]
  if {[llength $inst] == 1 && [get_property $inst ref_name] eq "rs_slice"
      && [get_property $inst is_hierarchical]} {
    lappend copies $name
  }
}
verdict [expr {[llength $copies] == 4}] link \
  "rs_engine with [llength $copies] of 4 rs_slice copies from the slice netlist"

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

# The slice's SPEF is read once for each copy, into the parasitics that the
# top's SPEF created for the corner. A second read with -corner would
# replace those, so the later reads name them instead.
proc read_parasitics {file args} {
  set handle [open $file]
  set divider /
  while {[gets $handle line] >= 0 && ![string match *D_NET* $line]} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $handle
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}

foreach corner $corners {
  read_parasitics $engine/parasitics/$corner.spef -corner $corner
  foreach name $copies {
    read_parasitics $slice/parasitics/$corner.spef -name $corner -path $name
  }
}

source scripts/parasitic_annotation.tcl
check_annotation $corners $reports/flat_timing_$mode

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at every register that the
# timer sees, which here includes the slices' own registers.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  verdict 0 constraints "$sdc: $message"
  finish
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# --------------------------------------------------------------------------
# Slack
# --------------------------------------------------------------------------

set table [list [format "%-8s %14s %14s %14s %14s" corner "setup WNS (ps)" "setup TNS (ps)" \
  "hold WNS (ps)" "hold TNS (ps)"]]
foreach corner $corners {
  set values {}
  foreach side {max min} {
    set worst [sta::worst_slack_scene $corner $side]
    set total [sta::total_negative_slack_scene_cmd $corner $side]
    lappend values [expr {$worst * 1e12}] [expr {$total * 1e12}]
  }
  lappend table [format "%-8s %14.1f %14.1f %14.1f %14.1f" $corner {*}$values]
  foreach {side worst} [list setup [lindex $values 0] hold [lindex $values 2]] {
    if {abs($worst) > 1e6} {
      verdict 0 $side/$corner "no constrained path"
    } else {
      verdict [expr {$worst >= $slack_margin}] $side/$corner \
        [format "worst slack %.1f ps, at least %.0f ps" $worst $slack_margin]
    }
  }
}

# Paths that cross a slice boundary, into the slices and out of them
set inputs  {}
set outputs {}
foreach name $copies {
  foreach pin [get_pins -quiet $name/*] {
    if {[get_property $pin direction] eq "input" && ![string match */core_clk [get_full_name $pin]]} {
      lappend inputs $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    }
  }
}
lappend table "" [format "%-8s %-14s %14s %14s" corner boundary "setup (ps)" "hold (ps)"]
foreach corner $corners {
  foreach {label pins} [list "into slices" $inputs "out of slices" $outputs] {
    set values {}
    foreach side {max min} {
      set ends [find_timing_paths -path_delay $side -scenes $corner -through $pins]
      lappend values [expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "none"}]
    }
    lappend table [format "%-8s %-14s %14s %14s" $corner $label {*}$values]
  }
}

# --------------------------------------------------------------------------
# Clock arrival by level
# --------------------------------------------------------------------------

# Arrival of the core clock's rising edge at a register in one corner,
# midway between its early and late values, so that the derates cancel.
proc rise_arrival {pin corner} {
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ core_clk \^ \(clock prop\)} [$path tag] -> scene] && $scene eq $corner} {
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

set groups {}
foreach pin [sta::all_registers -clock_pins] {
  set group rs_engine
  regexp {^(u_slice\d)/} [get_full_name $pin] -> group
  dict lappend groups $group $pin
}
lappend table "" [format "%-8s %-10s %9s %9s %9s %11s" \
  corner registers count "mean (ps)" "skew (ps)" "to top (ps)"]
set means {}
foreach corner $corners {
  set top_mean ""
  foreach group [concat rs_engine $slices] {
    dict set means $corner $group ""
    set times {}
    if {[dict exists $groups $group]} {
      foreach pin [dict get $groups $group] {
        set time [rise_arrival $pin $corner]
        if {$time ne ""} {
          lappend times $time
        }
      }
    }
    if {[llength $times] == 0} {
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set means $corner $group $mean
    if {$group eq "rs_engine"} {
      set top_mean $mean
    }
    lappend table [format "%-8s %-10s %9d %9.1f %9.1f %11s" $corner $group [llength $times] $mean \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] \
      [expr {$top_mean eq "" ? "" : [format %.1f [expr {$mean - $top_mean}]]}]]
  }
}

# Shift mode prints the offsets without judging them. Its 10 ns test clock
# runs through the same tree against port budgets of 5 ns, so an offset can
# cost only hold, which the slack check judges.
foreach corner $corners {
  set top_mean [dict get $means $corner rs_engine]
  foreach name $slices {
    set mean [dict get $means $corner $name]
    if {$top_mean eq "" || $mean eq ""} {
      verdict 0 arrival/$name/$corner \
        "no core_clk arrival at the [expr {$top_mean eq "" ? "top's" : "slice's"}] registers"
      continue
    }
    set offset [expr {$mean - $top_mean}]
    set detail [format "mean %.1f ps, %+.1f ps from the top's %.1f ps" $mean $offset $top_mean]
    if {$mode eq "func"} {
      verdict [expr {abs($offset) <= $arrival_limit}] arrival/$name/$corner \
        [format "%s, at most %.0f ps apart" $detail $arrival_limit]
    } else {
      note arrival/$name/$corner "$detail, not judged in shift"
    }
  }
}

puts [join $table \n]

foreach corner $corners {
  foreach side {max min} {
    report_checks -path_delay $side -scenes $corner -group_path_count 5 -sort_by_slack \
      -fields {slew cap fanout} -digits 1 > $reports/flat_timing_${mode}_${corner}_$side.rpt
  }
}

lappend lines {*}$table
finish
