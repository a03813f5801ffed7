# ==========================================================================
# final_vt.tcl -- the ECO's last misses, mended by threshold voltage
# ==========================================================================

source flow/common.tcl
source flow/cts_reports.tcl
load_design $build/7_repair.odb

set reports $build/reports
set block   [ord::get_db_block]

foreach corner [sta::scenes] {
  read_spef -corner $corner $build/7_repair.spef
}
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]

# Vt flavours of one cell share its layout and pins, so a swap changes no
# wire and the extracted parasitics stay valid.
proc flavour {master step} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base vt]} {
    return NULL
  }
  set order {R L SL}
  set index [expr {[lsearch $order $vt] + $step}]
  if {$index < 0 || $index >= [llength $order]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_[lindex $order $index]]
}

# Worst slack of the paths through a cell's outputs, min for hold and max
# for setup.
proc worst_through {cell delay} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    foreach path [find_timing_paths -path_delay $delay -through $pin] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# Setup swaps
# Routing every net again in the ECO lengthens some wires that its repair
# estimated from placement, and a few setup paths come out short. The cells
# of each such path, endpoint excepted, move one flavour faster. A swap is
# undone where a hold path through the cell falls below hold_keep.
# The top aims higher: in flat timing the port budgets count from a mean
# clock arrival that takes in the slices' registers, which arrive 15 to
# 20 ps after the top's at SS, so a stream input's path there is about
# 8 ps shorter than the top alone reads it (m_axis_tready to the egress
# output registers: +3.1 ps flat at 3b685c9, against the +5 ps that flat
# timing asks). 16 ps leaves the 5 ps, the 8 ps and 3 ps for the routes.
set setup_target [dict get {rs_slice 10.0 rs_engine 16.0} $level]
set hold_keep    6.0

set handle [open $reports/7_final_setup_swaps.rpt w]
puts $handle [format "%-6s %-56s %-24s %-24s %10s" round cell from to "hold (ps)"]
set setup_swapped 0
for {set round 1} {$round <= 6} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
               -slack_max $setup_target]
  if {[llength $paths] == 0} {
    break
  }
  set candidates {}
  foreach path $paths {
    set points [lrange [get_property $path points] 0 end-1]
    foreach point $points {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell ne ""} {
        dict set candidates [get_full_name $cell] 1
      }
    }
  }
  set swaps {}
  foreach name [dict keys $candidates] {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set from [$inst getMaster]
    set to   [flavour [$from getName] 1]
    if {$to ne "NULL"} {
      $inst swapMaster $to
      lappend swaps $name $inst $from $to
    }
  }
  set kept 0
  foreach {name inst from to} $swaps {
    set hold [worst_through [get_cells $name] min]
    if {$hold < $hold_keep} {
      $inst swapMaster $from
      puts $handle [format "%-6d %-56s %-24s undone: hold %.1f ps" $round $name [$from getName] $hold]
    } else {
      incr kept
      puts $handle [format "%-6d %-56s %-24s %-24s %10.1f" $round $name [$from getName] [$to getName] $hold]
    }
  }
  incr setup_swapped $kept
  utl::info FLW 702 "Round $round: [llength $paths] endpoints below $setup_target ps, $kept of [expr {[llength $swaps] / 4}] swaps kept."
  if {$kept == 0} {
    break
  }
}
close $handle
utl::info FLW 703 "$setup_swapped cells moved one flavour faster for setup."
timing_summary $reports/7_final_setup_swaps_timing.rpt "After the threshold-voltage swaps for setup"

# Slew swaps
# A driver that the routing left over its slew limit moves one flavour
# faster, up to twice, under the same hold rule.
set handle [open $reports/7_final_slew_swaps.rpt w]
puts $handle [format "%-6s %-56s %-24s %-24s %10s" round driver from to "hold (ps)"]
for {set round 1} {$round <= 2} {incr round} {
  with_output_to_variable text {report_check_types -max_slew -violators}
  set drivers {}
  foreach {-> pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    set net [get_nets -quiet -of_objects [get_pins $pin]]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  if {[dict size $drivers] == 0} {
    break
  }
  foreach name [dict keys $drivers] {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    set from [$inst getMaster]
    set to   [flavour [$from getName] 1]
    if {$to eq "NULL"} {
      puts $handle [format "%-6d %-56s %-24s kept: no faster flavour" $round $name [$from getName]]
      continue
    }
    $inst swapMaster $to
    set hold [worst_through [get_cells $name] min]
    if {$hold < $hold_keep} {
      $inst swapMaster $from
      puts $handle [format "%-6d %-56s %-24s undone: hold %.1f ps" $round $name [$from getName] $hold]
    } else {
      puts $handle [format "%-6d %-56s %-24s %-24s %10.1f" $round $name [$from getName] [$to getName] $hold]
    }
  }
}
with_output_to_variable text {report_check_types -max_slew -violators}
puts $handle "\nSlew limits after the swaps:"
puts $handle [expr {[string trim $text] eq "" ? "none over" : $text}]
close $handle

# Hold swaps
# The ECO routes again after its hold repair, which can leave hold below
# the 5 ps that flat timing asks. The cells of a path under hold_target,
# its launching register first, move one flavour slower, which changes no
# wire. A cell moves only where the setup slack through it stays above
# setup_keep. The slice keeps the 2 ps aim that its signed-off layout was
# built with (no cell moved there).
set hold_target [dict get {rs_slice 2.0 rs_engine 7.0} $level]
set setup_keep  20.0

set handle [open $reports/7_final_hold_swaps.rpt w]
puts $handle [format "%-6s %-56s %-24s %-24s %10s %10s" round cell from to "hold (ps)" "setup (ps)"]
set swapped 0
for {set round 1} {$round <= 2} {incr round} {
  set cells {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $hold_target] {
    foreach point [lrange [get_property $path points] 0 end-1] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell ne "" && ![dict exists $cells [get_full_name $cell]]} {
        dict set cells [get_full_name $cell] [get_property $path slack]
      }
    }
  }
  set kept 0
  dict for {name hold} $cells {
    set inst   [sta::sta_to_db_inst [get_cells $name]]
    set master [$inst getMaster]
    set twin   [flavour [$master getName] -1]
    if {$twin eq "NULL"} {
      continue
    }
    set setup [worst_through [get_cells $name] max]
    if {$setup < $setup_keep} {
      puts $handle [format "%-6d %-56s %-24s kept: setup %.1f ps" $round $name [$master getName] $setup]
      continue
    }
    $inst swapMaster $twin
    incr kept
    puts $handle [format "%-6d %-56s %-24s %-24s %10.1f %10.1f" $round $name [$master getName] [$twin getName] $hold $setup]
  }
  incr swapped $kept
  if {$kept == 0} {
    break
  }
}
close $handle
utl::info FLW 701 "$swapped cells moved one flavour slower for hold."

timing_summary $reports/7_final_hold_swaps_timing.rpt "After the threshold-voltage swaps for hold"
write_db $build/7_vt.odb
