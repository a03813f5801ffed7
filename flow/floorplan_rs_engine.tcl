# ==========================================================================
# floorplan_rs_engine.tcl -- top outline, slices and matrix banks
# ==========================================================================

set block [ord::get_db_block]

set slices {}
set banks  {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    rs_slice        { lappend slices $inst }
    fakeram7_128x64 { lappend banks $inst }
  }
}

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# The slices fill the corners, so the height is two slices and the channel
# between them, and the width follows from the 3:2 outline. What is left
# between the slice columns is the spine.
set channel    10.8
set macro_halo 2.0
set edge       1.08
set aspect     1.5
set row_pair   0.54
set site_width 0.054

set slice_master [[lindex $slices 0] getMaster]
set slice_width  [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]

set core_height [expr {ceil((2 * $slice_height + $channel) / $row_pair) * $row_pair}]
set die_height  [expr {$core_height + 2 * $edge}]
set die_width   [expr {ceil($aspect * $die_height / $site_width) * $site_width}]
set core_width  [expr {$die_width - 2 * $edge}]

initialize_floorplan \
  -site      $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $edge $edge [expr {$edge + $core_width}] [expr {$edge + $core_height}]]
source $kit/openRoad/make_tracks.tcl

set core       [$block getCoreArea]
set core_west  [microns [$core xMin]]
set core_east  [microns [$core xMax]]
set core_south [microns [$core yMin]]
set core_north [microns [$core yMax]]
set spine_west [expr {$core_west + $slice_width}]
set spine_east [expr {$core_east - $slice_width}]

utl::info FLW 111 [format "Die %.2f x %.2f um, spine %.2f um wide." \
  $die_width $die_height [expr {$spine_east - $spine_west}]]

# --------------------------------------------------------------------------
# Slices
# --------------------------------------------------------------------------

# Slice s takes bytes 16 s to 16 s + 15, so the byte order of the south
# pins runs through the corners: 0 south-west, 1 north-west, 2 north-east,
# 3 south-east. The east slices are mirrored to face the spine.
# Slice pins are on M6, whose tracks repeat every 0.064 um.
set m6_pitch 0.064

foreach slice $slices {
  regexp {u_slice(\d)} [$slice getName] -> index
  set east  [expr {$index >= 2}]
  set north [expr {$index == 1 || $index == 2}]

  if {$east} {
    set x      [expr {$core_east - $slice_width}]
    set orient MY
  } else {
    set x      $core_west
    set orient R0
  }
  if {$north} {
    set y [expr {floor(($core_north - $slice_height) / $m6_pitch) * $m6_pitch}]
  } else {
    set y [expr {ceil($core_south / $m6_pitch) * $m6_pitch}]
  }
  place_macro -macro_name [$slice getName] -location [list $x $y] -orientation $orient
}

# --------------------------------------------------------------------------
# Matrix banks
# --------------------------------------------------------------------------

# Two columns of four banks face the solver in the middle of the spine,
# pins inward, so the pivot register in the centre reaches every bank's
# broadcast register within 60 um. Banks 0 to 3 form the west column.
set solver_width 24.0
set bank_gap     4.32
set m4_pitch     0.048

set bank_master [[lindex $banks 0] getMaster]
set bank_width  [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set spine_centre [expr {($spine_west + $spine_east) / 2}]
set stack_south  [expr {($core_south + $core_north) / 2 - (4 * $bank_height + 3 * $bank_gap) / 2}]

foreach bank $banks {
  regexp {u_bank(\d)} [$bank getName] -> index
  set column [expr {$index / 4}]
  set level  [expr {$index % 4}]

  if {$column == 0} {
    set x      [expr {$spine_centre - $solver_width / 2 - $bank_width}]
    set orient MY
  } else {
    set x      [expr {$spine_centre + $solver_width / 2}]
    set orient R0
  }
  set y [expr {round(($stack_south + $level * ($bank_height + $bank_gap)) / $m4_pitch) * $m4_pitch}]
  place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orient
}

# --------------------------------------------------------------------------
# Channel arms
# --------------------------------------------------------------------------

# The channel between the north and south slices holds rows only in the
# spine. The placer had filled both arms with 5,185 cells that belong to
# the spine's logic, and their wires overflowed the 10.7 um channel in
# global routing.
set channel_south 0
set channel_north inf
foreach slice $slices {
  set box [$slice getBBox]
  if {[$box yMin] > [$core yMin] + [ord::microns_to_dbu 1.0]} {
    set channel_north [expr {min($channel_north, [$box yMin])}]
  } else {
    set channel_south [expr {max($channel_south, [$box yMax])}]
  }
}
set spine_origin [ord::microns_to_dbu $spine_west]
set spine_sites  [expr {round(($spine_east - $spine_west) / $site_width)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $channel_south || [$box yMax] > $channel_north} {
    continue
  }
  set name   [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set y      [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site $spine_origin $y $orient HORIZONTAL $spine_sites [$row_site getWidth]
}
