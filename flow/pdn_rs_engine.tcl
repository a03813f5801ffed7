# ==========================================================================
# pdn_rs_engine.tcl -- top grid from rails to bumps
# ==========================================================================

# --------------------------------------------------------------------------
# Standard-cell grid and upper mesh
# --------------------------------------------------------------------------

# M8 and M9 carry no signals, so their straps take the widest metal that the
# rule deck allows (2 um, with 1 um spacing beside a wide edge) to spread
# each bump's current.

define_pdn_grid -name core -voltage_domains CORE

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.2   -pitch 6.4  -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 1.2   -pitch 6.4  -offset 2.0

# Default via arrays between M6 and M7, and between M8 and M9, stand closer
# than the rule deck allows, so their cuts get an explicit pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# --------------------------------------------------------------------------
# Slices and matrix banks
# --------------------------------------------------------------------------

# A slice brings its supply up as M6 straps, met by the M7 straps above.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells rs_slice \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram7_128x64 \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# --------------------------------------------------------------------------
# Bumps
# --------------------------------------------------------------------------

# Bumps stand on a 50 um grid centred on the die, as many as fit with the
# whole pad inside the die, VDD and VSS alternating like a chessboard. Each
# feeds the M9 straps of its net under its 16 um pad. Points at the pad's
# centre row and edges are the supply sources for drop analysis.
set block      [ord::get_db_block]
set bump_pitch 50.0
set pad_size   16.0

set die     [$block getDieArea]
set columns [expr {int(([microns [$die dx]] - $pad_size) / $bump_pitch) + 1}]
set rows    [expr {int(([microns [$die dy]] - $pad_size) / $bump_pitch) + 1}]
set centre_x [expr {[microns [$die dx]] / 2}]
set centre_y [expr {[microns [$die dy]] / 2}]
set m9 [[ord::get_db_tech] findLayer M9]

set straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        dict lappend straps $net_name [list [microns [$box xMin]] [microns [$box xMax]] \
          [microns [$box yMin]] [microns [$box yMax]]]
      }
    }
  }
}

# The strap pieces under each pad are also the top's supply pins.
proc dbu {value} {
  return [expr {round($value * [ord::microns_to_dbu 1])}]
}
set bump_pins {}
foreach net_name {VDD VSS} {
  set net   [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  $bpin setPlacementStatus FIRM
  dict set bump_pins $net_name $bpin
}

set sources {VDD {} VSS {}}
set bumps {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x   [expr {$centre_x + $bump_pitch * ($column - ($columns - 1) / 2.0)}]
    set y   [expr {$centre_y + $bump_pitch * ($row - ($rows - 1) / 2.0)}]
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    lappend bumps [list $net $x $y]
    foreach strap [dict get $straps $net] {
      lassign $strap x_lo x_hi y_lo y_hi
      set strap_x [expr {($x_lo + $x_hi) / 2}]
      if {abs($strap_x - $x) > $pad_size / 2} {
        continue
      }
      foreach offset [list [expr {-$pad_size / 2}] 0 [expr {$pad_size / 2}]] {
        set point_y [expr {$y + $offset}]
        if {$point_y >= $y_lo && $point_y <= $y_hi} {
          dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x $point_y]
        }
      }
      set pad_lo [expr {max($y_lo, $y - $pad_size / 2)}]
      set pad_hi [expr {min($y_hi, $y + $pad_size / 2)}]
      odb::dbBox_create [dict get $bump_pins $net] $m9 [dbu $x_lo] [dbu $pad_lo] [dbu $x_hi] [dbu $pad_hi]
    }
  }
}

set handle [open $build/bumps.toml w]
puts $handle "# bumps.toml -- bump feed points of the rs_engine grid"
puts $handle "\[power\]"
foreach net_name {VDD VSS} {
  if {[llength [dict get $sources $net_name]] == 0} {
    utl::error FLW 140 "No M9 strap of $net_name lies under a bump."
  }
  puts $handle "sources.$net_name = \["
  puts $handle "  [join [dict get $sources $net_name] ",\n  "]"
  puts $handle "\]"
}
close $handle

set handle [open $build/reports/3_pdn_bumps.rpt w]
puts $handle [format "%-4s %10s %10s" net "x (um)" "y (um)"]
foreach bump $bumps {
  puts $handle [format "%-4s %10.3f %10.3f" {*}$bump]
}
close $handle
utl::info FLW 141 "[llength $bumps] bumps, [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS feed points."
