# ==========================================================================
# cts_rs_engine.tcl -- the top's clock root, trunk and slice branches
# ==========================================================================

# A root buffer beside the clock port drives a trunk down the spine to a
# tap at the middle of the four slice clock pins. The tap drives an H of
# equal branches: one buffer for each side of the spine, level with the
# tap, and one beside each slice pin. The tree builder's trees hang on the
# root and the tap. The delay between the registers and the slices is set
# after the tree is timed (cts_rs_engine_balance.tcl).
source flow/cts_balance.tcl

# The ingress stages' trees get a level more before anything is timed
# (flow/cts_levels.tcl).
source flow/cts_levels.tcl
level_wide_trees 60.0

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set port_net [lindex $slices 0 1]
lassign [centre [[lindex [$port_net getBTerms] 0] getBBox]] port_x port_y
set core [$block getCoreArea]
set pin_xs {}
set pin_ys {}
foreach entry $slices {
  lassign [centre [[[lindex $entry 0] findITerm core_clk] getBBox]] x y
  lappend pin_xs $x
  lappend pin_ys $y
}
set tap_x  [expr {round([tcl::mathop::+ {*}$pin_xs] / double([llength $pin_xs]))}]
set tap_y  [expr {round([tcl::mathop::+ {*}$pin_ys] / double([llength $pin_ys]))}]
set root_y [expr {$port_y > ([$core yMin] + [$core yMax]) / 2 ?
                  [$core yMax] - [ord::microns_to_dbu 4.0] : [$core yMin] + [ord::microns_to_dbu 4.0]}]

# --------------------------------------------------------------------------
# Root and trunk
# --------------------------------------------------------------------------

# The tree builder leaves two loads on the port's net: the root of the
# register tree, which it places at the middle of the spine, next to the
# tap, and the head of the delay chain of its clock-gate tree, beside the
# port. Their arrivals are balanced against each other over the port's
# wire. Each now hangs on the root or the tap, whichever is nearer, and
# delay buffers ahead of the earlier one restore the tree builder's offset
# between them.
proc load_arrivals {pins} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin $pins {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    dict set found $pin [expr {[dict get [::clock_arrival::at_vertex $vertex rise] core_clk ss] * 1e12}]
  }
  return $found
}
proc offsets {arrivals} {
  set low [tcl::mathfunc::min {*}[dict values $arrivals]]
  return [dict map {pin time} $arrivals {expr {$time - $low}}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set tree_loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend tree_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
set built [offsets [load_arrivals $tree_loads]]

set root_net [odb::dbNet_create $block clock_root_net]
$root_net setSigType CLOCK
set root [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] clock_root]
set trunk [clock_buffer clock_trunk BUFx12_ASAP7_75t_L $root_net]
set tap   [clock_buffer clock_tap   BUFx12_ASAP7_75t_L [[$trunk findITerm Y] getNet]]
place_beside $root  $port_x $root_y
place_beside $trunk [expr {($port_x + $tap_x) / 2}] [expr {($root_y + $tap_y) / 2}]
place_beside $tap   $tap_x $tap_y
set tap_net [[$tap findITerm Y] getNet]

foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  set to_root [expr {abs($x - $port_x) + abs($y - $root_y)}]
  set to_tap  [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
  $iterm disconnect
  $iterm connect [expr {$to_root < $to_tap ? $root_net : $tap_net}]
}
[$root findITerm A] connect $port_net
[$root findITerm Y] connect $root_net

# One BUFx4 at a time ahead of the load furthest ahead of its offset.
set inserted 0
while {$inserted < 8} {
  estimate_parasitics -placement
  set now   [offsets [load_arrivals $tree_loads]]
  set moved [dict map {pin offset} $now {expr {$offset - [dict get $built $pin]}}]
  set latest [tcl::mathfunc::max {*}[dict values $moved]]
  set worst ""
  set ahead 0.0
  dict for {pin shift} $moved {
    if {$latest - $shift > $ahead} {
      set ahead [expr {$latest - $shift}]
      set worst $pin
    }
  }
  if {$ahead < 10.0} {
    break
  }
  set load  [sta::sta_to_db_pin [get_pins $worst]]
  set delay [clock_buffer clock_trunk_delay$inserted BUFx4_ASAP7_75t_L [$load getNet]]
  $load disconnect
  $load connect [[$delay findITerm Y] getNet]
  lassign [[$load getInst] getLocation] x y
  place_beside $delay $x [expr {$y + [ord::microns_to_dbu 1.0]}]
  incr inserted
  utl::info FLW 315 [format "%s: %.1f ps ahead of the tree builder's offset, delay buffer %d." $worst $ahead $inserted]
}
foreach pin $tree_loads {
  utl::info FLW 316 [format "%-32s offset %6.1f ps as built, %6.1f ps on the trunk" $pin \
    [dict get $built $pin] [dict get [offsets [load_arrivals $tree_loads]] $pin]]
}

# --------------------------------------------------------------------------
# Slice branches
# --------------------------------------------------------------------------

# Each side's buffer drives two slice branches of about 61 um. As a BUFx12
# it left their inputs at 61.0 and 60.7 ps at SS on extraction (limit 60),
# so it is a BUFx24.
set slice_buffers {}
set sides {}
foreach entry $slices {
  set inst [lindex $entry 0]
  lassign [centre [[$inst findITerm core_clk] getBBox]] pin_x pin_y
  set side [expr {$pin_x < $tap_x ? "west" : "east"}]
  if {![dict exists $sides $side]} {
    set buffer [clock_buffer slice_clock_$side BUFx24_ASAP7_75t_L $tap_net]
    set offset [expr {($side eq "west" ? 1 : -1) * [ord::microns_to_dbu 5.0]}]
    place_beside $buffer [expr {$pin_x + $offset}] $tap_y
    dict set sides $side $buffer
  }
  set feed   [[[dict get $sides $side] findITerm Y] getNet]
  set buffer [clock_buffer "[$inst getName]_clkbuf" BUFx12_ASAP7_75t_L $feed]
  [$inst findITerm core_clk] connect [[$buffer findITerm Y] getNet]

  # Outside the slice, on the side of its clock pin.
  set slice_box [$inst getBBox]
  set outward [expr {2 * $pin_x < [$slice_box xMin] + [$slice_box xMax] ? -1 : 1}]
  set edge [expr {$outward < 0 ? [$slice_box xMin] : [$slice_box xMax]}]
  place_beside $buffer [expr {$edge + $outward * [ord::microns_to_dbu 3.0]}] $pin_y
  lappend slice_buffers [$inst getName]
}
utl::info FLW 313 [format "Clock tap at (%.1f, %.1f) um, %d slice branches." \
  [microns $tap_x] [microns $tap_y] [llength $slice_buffers]]

# --------------------------------------------------------------------------
# Clock buffers apart over the solver
# --------------------------------------------------------------------------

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
