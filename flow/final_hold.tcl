# ==========================================================================
# final_hold.tcl -- hold misses after the ECO, mended by threshold voltage
# ==========================================================================

source flow/common.tcl
source flow/cts_reports.tcl
load_design $build/7_eco.odb

set reports $build/reports
set block   [ord::get_db_block]
set db      [ord::get_db]

foreach corner [sta::scenes] {
  read_spef -corner $corner $build/7_eco_after.spef
}
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports scan_en]

# The ECO routes again after its hold repair, which can leave a few ps of
# hold miss. A register that launches such a path moves to the RVT flavour
# of its cell, which has the same layout and pins, so no wire changes. It
# moves only where its own setup slack stays above setup_keep.
set hold_target 2.0
set setup_keep  20.0

set handle [open $reports/7_final_hold_swaps.rpt w]
puts $handle [format "%-48s %-24s %-24s %10s %10s" register from to "hold (ps)" "setup (ps)"]

# Launching registers first, since a swap makes the found paths stale.
set launchers {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max $hold_target] {
  set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
  if {$cell ne "" && ![dict exists $launchers [get_full_name $cell]]} {
    dict set launchers [get_full_name $cell] [get_property $path slack]
  }
}

set swapped 0
dict for {name hold} $launchers {
  set cell   [get_cells $name]
  set inst   [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base vt]} {
    puts $handle [format "%-48s %-24s kept: no faster flavour to leave" $name $master]
    continue
  }
  set twin [$db findMaster ${base}_ASAP7_75t_R]
  if {$twin eq "NULL"} {
    continue
  }
  set setup_path [lindex [find_timing_paths -from $cell -path_delay max] 0]
  set setup [expr {$setup_path eq "" ? 1e9 : [get_property $setup_path slack]}]
  if {$setup < $setup_keep} {
    puts $handle [format "%-48s %-24s kept: setup %.1f ps" $name $master $setup]
    continue
  }
  $inst swapMaster $twin
  incr swapped
  puts $handle [format "%-48s %-24s %-24s %10.1f %10.1f" $name $master [$twin getName] $hold $setup]
}
close $handle
utl::info FLW 701 "$swapped registers moved to RVT for hold."

timing_summary $reports/7_final_hold_swaps_timing.rpt "After the threshold-voltage swaps for hold"
write_db $build/7_hold.odb
