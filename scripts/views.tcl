# ==========================================================================
# views.tcl -- hand-off views of a level's final layout
# ==========================================================================

# tclsh scripts/views.tcl LEVEL BUILD VIEWS

lassign $argv level build views
file mkdir $views

# The abstract stage writes the LEF and the timing views, a corner a
# session; the rest comes from the final stage and the constraints.
set copies [list \
  $build/abstract/$level.lef     $views/$level.lef \
  $build/abstract/${level}_ss.lib $views/${level}_ss.lib \
  $build/abstract/${level}_tt.lib $views/${level}_tt.lib \
  $build/abstract/${level}_ff.lib $views/${level}_ff.lib \
  $build/7_final.gds             $views/$level.gds \
  $build/7_final.v               $views/$level.v \
  $build/7_final.spef            $views/$level.spef \
  constraints/${level}_func.sdc  $views/${level}_func.sdc \
  constraints/${level}_shift.sdc $views/${level}_shift.sdc]

foreach {from to} $copies {
  if {![file exists $from]} {
    puts stderr "views: $from is missing"
    exit 1
  }
  file copy -force $from $to.part
  file rename -force $to.part $to
}
puts "Views of $level written to $views."
