# ==========================================================================
# abstract.tcl -- slice LEF and timing views from placement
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
  load_design $build/4_place.odb
  file mkdir $abstract
  set corner $corners

  # The views are timed from ideal input edges, because the driver at the
  # top is counted there. The SDC's set_driving_cell is skipped for this.
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
  read_sdc $sdc_file
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell

  estimate_parasitics -placement
  set view $abstract/rs_slice_$corner.lib
  write_timing_model -library_name rs_slice_$corner -cell_name rs_slice $view.part

  set handle [open $view w]
  puts $handle "/* rs_slice_$corner.lib -- timing view of rs_slice at the $corner corner */"
  puts $handle "/* Estimate from placement: ideal clocks and placement parasitics. */"
  puts -nonewline $handle [read [open $view.part]]
  close $handle
  file delete $view.part

  if {$corner eq "ss"} {
    set lef $abstract/rs_slice.lef
    write_abstract_lef -bloat_occupied_layers $lef.part
    set handle [open $lef w]
    puts $handle "# rs_slice.lef -- abstract of rs_slice"
    puts $handle "# Estimate from placement: obstructions cover every layer in use."
    puts -nonewline $handle [read [open $lef.part]]
    close $handle
    file delete $lef.part
  }
}
