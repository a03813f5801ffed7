# ==========================================================================
# cts_rs_engine.tcl -- the top's clock buffers kept apart over the solver
# ==========================================================================

# The roots and upper buffers of the solver banks' gated trees and the
# register tree's delay buffers stood 30 to a 12 um square beside bank 7,
# the worst point of IR drop on both rails. Those buffers, where they lie
# between the solver's bank columns, keep a micron free on each side.
# Padding every clock buffer in that area, leaves included, left global
# routing with overflow in the read-ahead buffer's register arrays.
set x_min inf
set y_min inf
set x_max -inf
set y_max -inf
foreach entry $banks {
  set box [[lindex $entry 0] getBBox]
  set x_min [expr {min($x_min, [$box xMin])}]
  set y_min [expr {min($y_min, [$box yMin])}]
  set x_max [expr {max($x_max, [$box xMax])}]
  set y_max [expr {max($y_max, [$box yMax])}]
}

set clock_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {![string match BUF* [[$inst getMaster] getName]] ||
      $x < $x_min || $x > $x_max || $y < $y_min || $y > $y_max} {
    continue
  }
  if {[regexp {^(delaybuf|clkload)} $name] ||
      ([regexp {^clkbuf_[0-9]} $name] && [string match *u_solver* $name] && ![string match *leaf* $name])} {
    lappend clock_cells $name
  }
}
if {[llength $clock_cells] > 0} {
  set_placement_padding -instances [get_cells $clock_cells] -left 18 -right 18
}
utl::info FLW 314 [format "%d clock buffers padded over the solver, %.1f to %.1f um by %.1f to %.1f um." \
  [llength $clock_cells] [microns $x_min] [microns $x_max] [microns $y_min] [microns $y_max]]
