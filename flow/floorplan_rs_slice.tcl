# ==========================================================================
# floorplan_rs_slice.tcl -- slice outline and accumulator banks
# ==========================================================================

set block [ord::get_db_block]

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# The GF arrays are XOR-dense, so the slice is sized for 48% standard-cell
# utilization of the core less the banks and their halos.
set utilization 0.48
set aspect      1.2
set macro_halo  2.0
set edge        1.08
set row_pair    0.54
set site_width  0.054

set cell_area 0.0
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend banks $inst
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}

# The 50 ps SRAM hold time takes a buffer on every bank input at the fast
# corner, and those buffers count in the area from the start.
set hold_inputs 0
foreach bank $banks {
  foreach iterm [$bank getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
      incr hold_inputs
    }
  }
}
set hold_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set cell_area   [expr {$cell_area + $hold_inputs * [master_area $hold_buffer]}]

# Banks sit in the core corners, so each has a halo on two sides only.
set bank_master [[lindex $banks 0] getMaster]
set bank_width  [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set keepout     [expr {[llength $banks] * ($bank_width + $macro_halo) * ($bank_height + $macro_halo)}]
set core_area   [expr {$cell_area / $utilization + $keepout}]
set core_height [expr {ceil(sqrt($core_area / $aspect) / $row_pair) * $row_pair}]
set core_width  [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
set die_width   [expr {$core_width + 2 * $edge}]
set die_height  [expr {$core_height + 2 * $edge}]

initialize_floorplan \
  -site      $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $edge $edge [expr {$edge + $core_width}] [expr {$edge + $core_height}]]
source $kit/openRoad/make_tracks.tcl

utl::info FLW 110 [format "Cells %.1f um2 with %d hold buffers, core %.2f x %.2f um, die %.2f x %.2f um." \
  $cell_area $hold_inputs $core_width $core_height $die_width $die_height]

# --------------------------------------------------------------------------
# Accumulator banks
# --------------------------------------------------------------------------

# Banks 0 and 1 hold pair A, banks 2 and 3 pair B. Even banks carry rows 0
# and 1 in the south half, odd banks rows 2 and 3 in the north half. In each
# half the two pairs face each other across that half's multiply-accumulate
# array: pair A on the west with its pins turned east (MY), pair B on the
# spine side with its pins facing west.
set core       [$block getCoreArea]
set core_west  [microns [$core xMin]]
set core_east  [microns [$core xMax]]
set core_south [microns [$core yMin]]
set core_north [microns [$core yMax]]

# Bank pins are on M4, whose tracks repeat every 0.048 um from the die edge.
set m4_pitch 0.048

foreach bank $banks {
  regexp {u_bank(\d)} [$bank getName] -> index
  set pair [expr {$index / 2}]
  set half [expr {$index % 2}]

  if {$pair == 0} {
    set x      $core_west
    set orient MY
  } else {
    set x      [expr {$core_east - $bank_width}]
    set orient R0
  }
  if {$half == 0} {
    set y [expr {ceil($core_south / $m4_pitch) * $m4_pitch}]
  } else {
    set y [expr {floor(($core_north - $bank_height) / $m4_pitch) * $m4_pitch}]
  }
  place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orient
}
