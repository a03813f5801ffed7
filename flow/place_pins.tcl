# ==========================================================================
# place_pins.tcl -- port order and free pin tracks
# ==========================================================================

# Signal ports by name, supplies left out.
proc signal_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend ports [$bterm getName]
    }
  }
  return $ports
}

# Bits of one bus port in index order.
proc port_bits {ports base} {
  set bits {}
  foreach port $ports {
    if {[regexp {^(\w+)\[(\d+)\]$} $port -> name index] && $name eq $base} {
      lappend bits [list $index $port]
    }
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

# Input and output bytes interleaved, from byte first up to byte last - 1.
proc byte_run {inputs outputs first last} {
  set run {}
  for {set byte $first} {$byte < $last} {incr byte} {
    lappend run {*}[lrange $inputs [expr {8 * $byte}] [expr {8 * $byte + 7}]]
    lappend run {*}[lrange $outputs [expr {8 * $byte}] [expr {8 * $byte + 7}]]
  }
  return $run
}

# Routing tracks of a layer across one die edge, between lo and hi (um),
# that keep a pin wire clear of the supply straps on that layer near the
# edge. Pins are placed after the grid for this reason.
proc free_tracks {layer_name edge lo hi} {
  set block [ord::get_db_block]
  set dbu   [ord::microns_to_dbu 1]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  set die   [$block getDieArea]

  # A strap within this depth of the edge blocks the track.
  set depth     [expr {int(10.0 * $dbu)}]
  set clearance [expr {[$layer getSpacing] + [$layer getWidth]}]

  if {$edge in {east west}} {
    set positions [$grid getGridY]
    set band [expr {$edge eq "east" ? [list [expr {[$die xMax] - $depth}] [$die xMax]] : [list [$die xMin] [expr {[$die xMin] + $depth}]]}]
  } else {
    set positions [$grid getGridX]
    set band [expr {$edge eq "north" ? [list [expr {[$die yMax] - $depth}] [$die yMax]] : [list [$die yMin] [expr {[$die yMin] + $depth}]]}]
  }
  lassign $band band_lo band_hi

  set blocked {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        if {$edge in {east west}} {
          lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] near_lo near_hi across_lo across_hi
        } else {
          lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] near_lo near_hi across_lo across_hi
        }
        if {$near_hi >= $band_lo && $near_lo <= $band_hi} {
          lappend blocked [list [expr {$across_lo - $clearance}] [expr {$across_hi + $clearance}]]
        }
      }
    }
  }

  set lo [expr {int($lo * $dbu)}]
  set hi [expr {int($hi * $dbu)}]
  set free {}
  foreach position $positions {
    if {$position < $lo || $position > $hi} {
      continue
    }
    set open 1
    foreach span $blocked {
      if {$position >= [lindex $span 0] && $position <= [lindex $span 1]} {
        set open 0
        break
      }
    }
    if {$open} {
      lappend free [expr {double($position) / $dbu}]
    }
  }
  return $free
}

# One pin on a die edge, centred on a track at position (um) along the edge.
proc edge_pin {name layer_name edge position} {
  set block [ord::get_db_block]
  set dbu   [ord::microns_to_dbu 1]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set die   [$block getDieArea]
  set width  [expr {double([$layer getWidth]) / $dbu}]
  set length 0.4

  switch $edge {
    east  { set location [list [expr {double([$die xMax]) / $dbu}] $position] }
    west  { set location [list [expr {double([$die xMin]) / $dbu}] $position] }
    north { set location [list $position [expr {double([$die yMax]) / $dbu}]] }
    south { set location [list $position [expr {double([$die yMin]) / $dbu}]] }
  }
  if {$edge in {east west}} {
    set size [list $length $width]
  } else {
    set size [list $width $length]
  }
  place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size \
    -force_to_die_boundary
}

# Ports in order along a die edge between lo and hi (um), spread evenly
# over the free tracks of the given layers. Tracks on one layer are taken
# at least two pitches apart, so neighbouring pins never share a track gap.
proc edge_run {ports layers edge lo hi} {
  set slots {}
  foreach layer_name $layers {
    set pitch [expr {[microns [[[ord::get_db_tech] findLayer $layer_name] getPitch]] * 2}]
    set last  -1e9
    foreach position [free_tracks $layer_name $edge $lo $hi] {
      if {$position - $last >= $pitch - 1e-6} {
        lappend slots [list $position $layer_name]
        set last $position
      }
    }
  }
  set slots [lsort -real -index 0 $slots]

  set count [llength $ports]
  if {[llength $slots] < $count} {
    utl::error FLW 120 "$count ports need more than the [llength $slots] free tracks on $layers."
  }
  set step [expr {$count > 1 ? double([llength $slots] - 1) / ($count - 1) : 0}]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $slots [expr {int(round($index * $step))}]] position layer_name
    edge_pin [lindex $ports $index] $layer_name $edge $position
  }
  utl::info FLW 121 "Placed $count ports on $layers along the $edge edge."
}
