# ==========================================================================
# cts_clock_slew.tcl -- clock nets split where their slew is high
# ==========================================================================

# A clock net whose slew at any load exceeds the limit gets a second
# driver: the loads are cut in two along their longer spread, a copy
# of the driver takes the half farther from it, and each driver stands at
# the middle of its half. Both halves keep the same depth in the tree, so
# their arrival moves by a few ps only. The trunk and the slice branches
# are left alone.

# Loads of a net with their slew in ps, {iterm slew}.
proc clock_load_slews {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    dict set found $iterm [get_property $pin slew_max]
  }
  return $found
}

# Places of the loads' cells, {xs ys} in dbu.
proc load_places {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list $xs $ys]
}

# Bounding box of the loads' cells, {x_min y_min x_max y_max} in dbu.
proc load_box {iterms} {
  lassign [load_places $iterms] xs ys
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
               [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# The loads cut in two along their longer spread, at the median:
# {axis low high}, axis 0 for x and 1 for y.
proc load_halves {iterms} {
  lassign [load_box $iterms] x_min y_min x_max y_max
  set axis [expr {$x_max - $x_min >= $y_max - $y_min ? 0 : 1}]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half  [expr {[llength $keyed] / 2}]
  return [list $axis [lmap item [lrange $keyed 0 [expr {$half - 1}]] {lindex $item 1}] \
               [lmap item [lrange $keyed $half end] {lindex $item 1}]]
}

proc middle {iterms} {
  lassign [load_places $iterms] xs ys
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

proc split_clock_net {net index} {
  set block  [ord::get_db_block]
  set driver [[$net getFirstOutput] getInst]
  set loads  [dict keys [clock_load_slews $net]]

  lassign [load_halves $loads] axis low high

  # The copy takes the half farther from the driver.
  set here [lindex [$driver getLocation] $axis]
  lassign [middle $low] low_x low_y
  lassign [middle $high] high_x high_y
  set low_at  [expr {$axis == 0 ? $low_x : $low_y}]
  set high_at [expr {$axis == 0 ? $high_x : $high_y}]
  if {abs($here - $low_at) > abs($here - $high_at)} {
    set moved $low
    set kept  $high
  } else {
    set moved $high
    set kept  $low
  }

  set name  "clock_split_$index"
  set copy  [odb::dbInst_create $block [$driver getMaster] $name]
  set feed  [[$driver findITerm A] getNet]
  set split [odb::dbNet_create $block "${name}_net"]
  $split setSigType CLOCK
  [$copy findITerm A] connect $feed
  [$copy findITerm Y] connect $split
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $split
  }
  lassign [middle $moved] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  lassign [middle $kept] x y
  $driver setLocation $x $y

  utl::info FLW 341 [format "%s: %d of %d loads to %s." [$net getName] [llength $moved] \
    [llength $loads] $name]
  return [list [$feed getName] [$net getName] [$split getName]]
}

# Splits every clock net of the port's tree with a load over the limit, and
# returns the names of the nets that changed.
proc split_slow_clock_nets {port limit first_index} {
  set changed {}
  set index   $first_index
  foreach net [lrange [clock_nets $port] 1 end] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] ||
        [regexp {^(clock_root|clock_trunk|clock_tap|slice_clock)|_clkbuf$} [[$driver getInst] getName]]} {
      continue
    }
    set slews [clock_load_slews $net]
    if {[dict size $slews] < 2} {
      continue
    }
    set worst [tcl::mathfunc::max {*}[dict values $slews]]
    if {$worst > $limit} {
      utl::info FLW 342 [format "%s: %.1f ps at its slowest load." [$net getName] $worst]
      lappend changed {*}[split_clock_net $net $index]
      incr index
    }
  }
  return [lsort -unique $changed]
}

# Drivers of slow clock nets move up the given sizes, in order, while the
# net's slowest load exceeds the limit. A larger buffer adds no stage and
# no wire. Returns the number of resized drivers.
proc size_slow_clock_drivers {port limit sizes} {
  set resized 0
  foreach net [lrange [clock_nets $port] 1 end] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set size [lsearch -exact $sizes [[$inst getMaster] getName]]
    if {$size < 0 || $size == [llength $sizes] - 1} {
      continue
    }
    set slews [clock_load_slews $net]
    if {[dict size $slews] == 0 || [tcl::mathfunc::max {*}[dict values $slews]] <= $limit} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $sizes end]]
    incr resized
  }
  return $resized
}
