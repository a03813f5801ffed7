# ==========================================================================
# cts_tree.tcl -- clock tree, banks and level distribution
# ==========================================================================

# --------------------------------------------------------------------------
# Banks off the tree
# --------------------------------------------------------------------------

# The tree builder puts the banks on a macro tree of their own, clocked well
# ahead of the flops. Their clock pins are taken off the net here and hung
# on the register tree once it is built.
set banks  {}
set slices {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[string match fakeram* [$master getName]]} {
    set pin [$inst findITerm clk]
    lappend banks [list $inst [[$pin getNet] getName]]
  } else {
    set pin [$inst findITerm core_clk]
    lappend slices [list $inst [$pin getNet]]
  }
  $pin disconnect
}

# --------------------------------------------------------------------------
# Clock gates of register arrays
# --------------------------------------------------------------------------

# The entries of a register array are placed bit by bit, so the gates of
# all entries drive sinks with one bounding box, and the tree builder moves
# every gate and the root of its tree to that box's centre. On the top, the
# 40 gates of the read-ahead buffer and their roots stood at 93% density in
# an 8 um window, and the detailed router spent its last passes there on
# one worker. The gates of each array of eight or more get places on a grid
# over the middle half of their registers' area, taken up after the tree.
set gate_places {}
if {$level eq "rs_engine"} {
  set arrays {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      dict lappend arrays [regsub -all {\\?\[[0-9]+\\?\]} [$inst getName] {[]}] $inst
    }
  }
  dict for {array gates} $arrays {
    set count [llength $gates]
    if {$count < 8} {
      continue
    }
    set x_min inf
    set y_min inf
    set x_max -inf
    set y_max -inf
    foreach gate $gates {
      foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lassign [[$iterm getInst] getLocation] x y
          set x_min [expr {min($x_min, $x)}]
          set y_min [expr {min($y_min, $y)}]
          set x_max [expr {max($x_max, $x)}]
          set y_max [expr {max($y_max, $y)}]
        }
      }
    }
    set columns [expr {int(ceil(sqrt($count)))}]
    set rows    [expr {int(ceil(double($count) / $columns))}]
    set by_name {}
    foreach gate $gates {
      dict set by_name [$gate getName] $gate
    }
    set index 0
    foreach name [lsort -dictionary [dict keys $by_name]] {
      set column [expr {$index % $columns}]
      set row    [expr {$index / $columns}]
      set x [expr {round($x_min + ($x_max - $x_min) * (0.25 + 0.5 * ($column + 0.5) / $columns))}]
      set y [expr {round($y_min + ($y_max - $y_min) * (0.25 + 0.5 * ($row + 0.5) / $rows))}]
      dict set gate_places $name [list $x $y]
      incr index
    }
    utl::info FLW 311 [format "%d clock gates of %s to spread over %.1f x %.1f um." $count $array \
      [microns [expr {($x_max - $x_min) / 2}]] [microns [expr {($y_max - $y_min) / 2}]]]
  }
}

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

clock_tree_synthesis \
  -root_buf                     BUFx12_ASAP7_75t_L \
  -buf_list                     $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size         16 \
  -sink_clustering_max_diameter 30 \
  -repair_clock_nets

# Each gate moves to its place, and the inner buffers of its tree move with
# it by the same distance. The leaf buffers stay by their registers.
dict for {name place} $gate_places {
  set gate [$block findInst $name]
  lassign [$gate getLocation] gate_x gate_y
  lassign $place x y
  set dx [expr {$x - $gate_x}]
  set dy [expr {$y - $gate_y}]
  $gate setLocation $x $y
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      set inner  1
      foreach load [$output getITerms] {
        if {[$load isInputSignal] && ![string match BUF* [[[$load getInst] getMaster] getName]]} {
          set inner 0
        }
      }
      if {$inner} {
        lassign [$inst getLocation] buffer_x buffer_y
        $inst setLocation [expr {$buffer_x + $dx}] [expr {$buffer_y + $dy}]
        lappend nets $output
      }
    }
  }
}
if {[dict size $gate_places] > 0} {
  detailed_placement
}

# --------------------------------------------------------------------------
# Banks on the register tree
# --------------------------------------------------------------------------

# Leaf buffers that drive flops and trace back to the bank's own clock net
# through buffers only, so that gated branches are left out.
proc leaf_buffers {root} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set buffer [$driver getInst]
    set trace  [[$buffer findITerm A] getNet]
    while {$trace ne "NULL" && [$trace getName] ne $root} {
      set upper [$trace getFirstOutput]
      if {$upper eq "NULL" || ![string match BUF* [[[$upper getInst] getMaster] getName]]} {
        set trace NULL
        break
      }
      set trace [[[$upper getInst] findITerm A] getNet]
    }
    if {$trace ne "NULL"} {
      dict set leaves [$net getName] $buffer
    }
  }
  return [dict values $leaves]
}

# Each bank gets a buffer of its own beside its clock pin, a sibling of the
# nearest leaf buffer, so that it is clocked with the flops around it.
set bank_buffers {}
foreach entry $banks {
  lassign $entry inst root
  set pin    [$inst findITerm clk]
  set box    [$pin getBBox]
  set pin_x  [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y  [expr {([$box yMin] + [$box yMax]) / 2}]

  set nearest  ""
  set distance inf
  foreach buffer [leaf_buffers $root] {
    lassign [$buffer getLocation] x y
    set gap [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$gap < $distance} {
      set distance $gap
      set nearest  $buffer
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 301 "No leaf buffer of $root found for [$inst getName]."
  }

  set name   "[$inst getName]_clkbuf"
  set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
  set net    [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # Outside the bank and its halo, on the pin's side.
  set macro_box [$inst getBBox]
  set side [expr {2 * $pin_x < [$macro_box xMin] + [$macro_box xMax] ? -1 : 1}]
  set edge [expr {$side < 0 ? [$macro_box xMin] : [$macro_box xMax]}]
  $buffer setLocation [expr {$edge + $side * [ord::microns_to_dbu 3.0]}] $pin_y
  $buffer setPlacementStatus PLACED
  lappend bank_buffers [list [$inst getName] [$nearest getName] [microns $distance]]
}

# --------------------------------------------------------------------------
# Level's own distribution
# --------------------------------------------------------------------------

# The top's trunk, slice branches and placement rules are kept in files of
# the level's own, named in the Makefile among the top's tree-stage inputs,
# so that a change to them leaves the slice's stamps as they are.
if {[file exists flow/cts_${level}.tcl]} {
  source flow/cts_${level}.tcl
}

detailed_placement
