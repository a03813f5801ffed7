# ==========================================================================
# cts_levels.tcl -- a level more in clock trees whose leaf nets span wide
# ==========================================================================

# The tree builder's H-tree stops dividing a gated tree once a region holds
# fewer than 16 leaf clusters. The ingress stages' gates each clock 512
# registers in two columns that run the height of the die, so each of
# their last H-tree buffers drove eight leaf buffers over 80 to 100 um of
# one column. Splitting those nets later put the long wire on the net
# above, which routed at 90 to 109 ps at a tree pin (trial P). Here each
# last H-tree net of such a tree is cut in two along its longer side, and
# each half gets a buffer of the same master at its centre, driven by the
# H-tree buffer. Every last net of the tree gets the level, so its leaves
# keep one depth; the balance after the tree sets the tree's delay against
# the others.

# load_box, load_halves and middle: the loads' box, halves and centre
# (flow/cts_clock_slew.tcl); clock_buffer: flow/cts_balance.tcl.
source flow/cts_clock_slew.tcl

# Input loads of a net.
proc level_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The last H-tree nets below a tree root: nets driven by a buffer whose
# loads, two or more, are all leaf buffers of the tree builder.
proc level_last_nets {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads [level_loads $net]
    set leaves 0
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      if {[string match clkbuf_leaf_* [$inst getName]]} {
        incr leaves
      } else {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
    if {$leaves >= 2 && $leaves == [llength $loads] && [$net getFirstOutput] ne "NULL" &&
        [string match BUF* [[[[$net getFirstOutput] getInst] getMaster] getName]]} {
      lappend found $net
    }
  }
  return $found
}

# Cuts one last net in two along its longer side, at the median.
proc level_split_net {net} {
  set driver [[$net getFirstOutput] getInst]
  set loads  [level_loads $net]
  lassign [load_halves $loads] axis low high
  foreach members [list $low $high] {
    set name   "clock_level_[incr ::clock_level_count]"
    while {[[ord::get_db_block] findInst $name] ne "NULL"} {
      set name "clock_level_[incr ::clock_level_count]"
    }
    set buffer [clock_buffer $name [[$driver getMaster] getName] $net]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $output
    }
    lassign [middle $members] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

# Trees below the clock gates whose widest last net spans over the limit
# (um) get the level. Returns the names of the trees' roots.
proc level_wide_trees {limit} {
  set block [ord::get_db_block]
  set limit_dbu [expr {$limit * [ord::microns_to_dbu 1]}]
  set changed {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set root [[$inst findITerm GCLK] getNet]
    if {$root eq "NULL"} {
      continue
    }
    set last [level_last_nets $root]
    set widest 0
    foreach net $last {
      lassign [load_box [level_loads $net]] x_min y_min x_max y_max
      set widest [expr {max($widest, $x_max - $x_min, $y_max - $y_min)}]
    }
    if {$widest <= $limit_dbu} {
      continue
    }
    foreach net $last {
      level_split_net $net
    }
    utl::info FLW 361 [format "%s: %d last nets up to %.0f um wide, a level more." \
      [$root getName] [llength $last] [expr {$widest / double([ord::microns_to_dbu 1])}]]
    lappend changed [$root getName]
  }
  return $changed
}

# Root nets of gated trees, driven by a buffer on a clock gate, whose
# slowest load exceeds the limit (ps) get the level too. Splits and
# repeaters below hang their buffers on the root net. Returns the names
# of the nets that changed.
proc level_slow_roots {port limit} {
  set changed {}
  foreach net [lrange [clock_nets $port] 1 end] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set feed [[[$driver getInst] findITerm A] getNet]
    if {$feed eq "NULL" || [$feed getFirstOutput] eq "NULL" ||
        ![string match ICG* [[[[$feed getFirstOutput] getInst] getMaster] getName]]} {
      continue
    }
    set slews [clock_load_slews $net]
    if {[dict size $slews] < 2} {
      continue
    }
    set worst [tcl::mathfunc::max {*}[dict values $slews]]
    if {$worst > $limit} {
      utl::info FLW 362 [format "%s: %.1f ps at its slowest load, a level more." [$net getName] $worst]
      level_split_net $net
      lappend changed [$net getName]
    }
  }
  return $changed
}
