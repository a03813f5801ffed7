# ==========================================================================
# abstract.tcl -- LEF and timing views of the final layout
# ==========================================================================

# A timing view is written in a session that holds its corner alone. With
# several corners loaded, every view would get the slow clock to output.
if {![info exists ::env(CORNERS)]} {
  foreach corner {ss tt ff} {
    set ::env(CORNERS) $corner
    exec openroad -exit -no_splash -threads $::env(THREADS) flow/abstract.tcl >@ stdout 2>@ stderr
  }
} else {
  source flow/common.tcl
  load_design $build/7_final.odb
  set views  $build/abstract
  set corner $corners
  file mkdir $views
  read_spef -corner $corner $build/7_final.spef

  # The views are timed from ideal input edges, because the driver at the
  # top is counted there. The SDC's set_driving_cell is skipped for this.
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
  set ::clock_tree_built 1
  read_sdc $sdc_file
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell

  set view $views/${level}_$corner.lib
  write_timing_model -library_name ${level}_$corner -cell_name $level $view.part

  set handle [open $view w]
  puts $handle "/* ${level}_$corner.lib -- timing view of $level at the $corner corner */"
  puts $handle "/* From the routed layout with extracted parasitics and the built tree. */"
  puts $handle "/* Estimate: the SRAMs have a typical view only. */"
  puts -nonewline $handle [read [open $view.part]]
  close $handle
  file delete $view.part

  # Register clock arrivals, from which the top's tree sets the slices'
  # branch delay.
  lassign [::clock_arrival::measure core_clk] clock pins means
  set times {}
  dict for {pin by_corner} $pins {
    lappend times [expr {[dict get $by_corner $corner] * 1e12}]
  }
  set handle [open $views/${level}_${corner}_latency.rpt w]
  puts $handle [format "%-8s %8s %8s %8s %8s" corner pins min mean max]
  puts $handle [format "%-8s %8d %8.1f %8.1f %8.1f" $corner [llength $times] \
    [tcl::mathfunc::min {*}$times] [expr {[dict get $means $corner] * 1e12}] \
    [tcl::mathfunc::max {*}$times]]
  close $handle

  if {$corner eq "ss"} {
    set lef $views/$level.lef
    write_abstract_lef -bloat_occupied_layers $lef.part
    set handle [open $lef w]
    puts $handle "# $level.lef -- abstract of $level"
    puts $handle "# Obstructions cover every layer in use."
    puts -nonewline $handle [read [open $lef.part]]
    close $handle
    file delete $lef.part
  }
}
