# ==========================================================================
# cts_balance.tcl -- register arrivals evened out by delay stages
# ==========================================================================

# The tree builder balances its trees on its own delay model, and the
# trunk, the repeaters and the splits change them after it. Here the
# registers are brought into a window below the latest one on the timer's
# arrivals: from the root down, each subtree or register group below a net
# takes as many delay stages at its input as bring its earliest register
# towards the window without taking its latest past it, so that one chain
# high in the tree serves many registers.

# A placed cell, and a clock buffer on its own new net.
proc place_beside {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
proc clock_buffer {name master input} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net    [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  return $buffer
}

# Register clock pins with their arrival at the corner, in ps.
proc balance_arrival {iterm corner} {
  set pin    [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set vertex [lindex [$pin vertices] 0]
  set times  [::clock_arrival::at_vertex $vertex rise]
  return [expr {[dict get $times core_clk $corner] * 1e12}]
}

proc balance_is_register {iterm} {
  return [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]
}

proc balance_is_clock_cell {iterm} {
  return [regexp {^(BUF|INV|CKINV|ICG)} [[[$iterm getInst] getMaster] getName]]
}

# Items below a net: each clock cell on it with its subtree, and the
# registers on it as one group, as {iterms low high children} with the
# lowest and highest register arrival below the item.
proc balance_items {net corner skip} {
  set items  {}
  set direct {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[balance_is_register $iterm]} {
      lappend direct [list $iterm [balance_arrival $iterm $corner]]
      continue
    }
    if {![balance_is_clock_cell $iterm] || [regexp $skip [$inst getName]]} {
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        set children [balance_items [$pin getNet] $corner $skip]
        if {[llength $children] > 0} {
          set lows  [lmap child $children {lindex $child 1}]
          set highs [lmap child $children {lindex $child 2}]
          lappend items [list [list $iterm] [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs] $children]
        }
      }
    }
  }
  if {[llength $direct] > 0} {
    set times [lmap entry $direct {lindex $entry 1}]
    lappend items [list [lmap entry $direct {lindex $entry 0}] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] {}]
  }
  return $items
}

# From the top down, each item takes as many whole stages as bring its
# earliest register towards the window's low edge without taking its
# latest past the high edge. Plans go to ::balance_plan as {iterms stages}.
proc balance_assign {items shift low_edge high_edge stage_delay} {
  foreach item $items {
    lassign $item iterms low high children
    set need [expr {$low_edge - ($low + $shift)}]
    set room [expr {$high_edge - ($high + $shift)}]
    set stages 0
    if {$need > 0 && $room > 0} {
      set stages [expr {min(int(($need + $stage_delay / 2.0) / $stage_delay),
                            int($room / (1.5 * $stage_delay)))}]
    }
    if {$stages > 0} {
      lappend ::balance_plan [list $iterms $stages]
    }
    if {[llength $children] > 0} {
      balance_assign $children [expr {$shift + $stages * $stage_delay}] $low_edge $high_edge $stage_delay
    }
  }
}

# Register arrivals at the corner, sorted, and the window's high edge.
proc balance_window {net corner skip late_share} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set items [balance_items $net $corner $skip]
  set times {}
  balance_times $items times
  set times [lsort -real $times]
  set high_edge [lindex $times [expr {int((1.0 - $late_share) * ([llength $times] - 1))}]]
  return [list $items $times $high_edge]
}

# A chain of stages between the iterms' net and the iterms, beside the
# first iterm's cell. The last stage is of group_master where it drives a
# register group or a buffer of BUFx12 or more, which a small stage would
# drive with a slow edge.
proc balance_insert {iterms stages master group_master} {
  set block [ord::get_db_block]
  set first [lindex $iterms 0]
  set input [$first getNet]
  set load  [[[$first getInst] getMaster] getName]
  set strong [expr {[llength $iterms] > 1 || [regexp {^BUFx(12|16|24)} $load]}]
  lassign [[$first getInst] getLocation] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set name   "clock_balance_[incr ::balance_index]"
    set cell   [expr {$strong && $stage == $stages - 1 ? $group_master : $master}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x [expr {$y + [ord::microns_to_dbu 0.27] * ($stage + 1)}]
    $buffer setPlacementStatus PLACED
    set input $output
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $input
  }
}

# A delay stage of this balance whose subtree now reaches past the
# window's high edge by more than the tolerance is taken out again: its
# loads move to its input net. One stage a chain a pass, from the top
# down. Returns the number of stages taken out.
proc balance_trim {items high_edge tolerance} {
  set block [ord::get_db_block]
  set trimmed 0
  foreach item $items {
    lassign $item iterms low high children
    set inst [[lindex $iterms 0] getInst]
    if {[llength $children] > 0 && [string match clock_balance_* [$inst getName]] &&
        $high > $high_edge + $tolerance} {
      set input  [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
          $load disconnect
          $load connect $input
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr trimmed
      continue
    }
    if {[llength $children] > 0} {
      incr trimmed [balance_trim $children $high_edge $tolerance]
    }
  }
  return $trimmed
}

# Passes of plan and insertion from the net down, timed between passes.
# The window's high edge is the given share of registers' arrival from the
# top in the first pass, and stays there, so that a stage that comes out
# slower than planned does not move the window. Returns the number of
# stages inserted.
proc balance_clock_tree {net corner width late_share stage_delay master group_master skip passes} {
  set inserted 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    lassign [balance_window $net $corner $skip $late_share] items times edge
    if {$pass == 0} {
      set high_edge $edge
    } else {
      set trimmed [balance_trim $items $high_edge [expr {$stage_delay / 3.0}]]
      if {$trimmed > 0} {
        utl::info FLW 357 "Balance pass $pass: $trimmed delay stages past the window's edge taken out."
        incr inserted -$trimmed
        lassign [balance_window $net $corner $skip $late_share] items times edge
      }
    }
    set low_edge [expr {$high_edge - $width}]
    set ::balance_plan {}
    balance_assign $items 0.0 $low_edge $high_edge $stage_delay
    set stages 0
    foreach plan $::balance_plan {
      incr stages [lindex $plan 1]
    }
    utl::info FLW 351 [format "Balance pass %d: registers %.1f to %.1f ps at %s, window %.1f to %.1f ps, %d stages at %d points." \
      $pass [lindex $times 0] [lindex $times end] $corner $low_edge $high_edge $stages [llength $::balance_plan]]
    if {$stages == 0} {
      break
    }
    foreach plan $::balance_plan {
      balance_insert {*}$plan $master $group_master
    }
    incr inserted $stages
  }
  return $inserted
}

# Register arrivals below the items, with their offsets.
proc balance_times {items name} {
  upvar $name times
  foreach item $items {
    lassign $item iterms low high children
    if {[llength $children] > 0} {
      balance_times $children times
    } else {
      lappend times $low $high
    }
  }
}

# A bank's move can leave the buffers that drove its old net without load.
# They are removed, and so is each driver above that the removal empties.
proc remove_unloaded_buffers {net} {
  set block [ord::get_db_block]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if {$loads > 0 || $driver eq "NULL"} {
      return
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return
    }
    set upper [[$inst findITerm A] getNet]
    utl::info FLW 359 "[$inst getName] left without load by a bank move, removed."
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upper
  }
}

# Each bank's clock buffer takes its input from the ungated clock net whose
# driver lies within reach of it and whose arrival comes nearest below the
# aim less two stages, so that the bank is clocked the given offset from
# the registers' mean; delay stages make up the rest. Nets below a clock
# gate and the slice branches are left out. Returns the banks moved.
proc hang_banks {buffers mean offset reach stage_delay master skip} {
  set block  [ord::get_db_block]
  set aim    [expr {$mean + $offset}]
  set moved  0
  set left   {}
  set nets   {}
  set todo   [list [[$block findBTerm core_clk] getNet]]
  while {[llength $todo] > 0} {
    set net  [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && ![regexp $skip [[$driver getInst] getName]] &&
        ![regexp {_clkbuf$} [[$driver getInst] getName]]} {
      lappend nets $net
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] &&
          [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend todo [[$inst findITerm Y] getNet]
      }
    }
  }
  sta::worst_slack_cmd max
  foreach name $buffers {
    set buffer [$block findInst $name]
    set input  [$buffer findITerm A]
    lassign [$buffer getLocation] x y
    set best ""
    set best_time -inf
    foreach net $nets {
      set driver [[$net getFirstOutput] getInst]
      lassign [$driver getLocation] driver_x driver_y
      if {abs($x - $driver_x) + abs($y - $driver_y) > [ord::microns_to_dbu $reach]} {
        continue
      }
      set pin    [get_pins "[$driver getName]/Y"]
      set times  [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {![dict exists $times core_clk ss]} {
        continue
      }
      set time [expr {[dict get $times core_clk ss] * 1e12}]
      if {$time <= $aim - 2 * $stage_delay && $time > $best_time} {
        set best $net
        set best_time $time
      }
    }
    if {$best eq "" || $best eq [$input getNet]} {
      continue
    }
    lappend left [[$input getNet] getName]
    $input disconnect
    $input connect $best
    incr moved
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    foreach load [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal]} {
        set bank $load
      }
    }
    set arrival [balance_arrival $bank ss]
    set stages [expr {int(($aim - $arrival + $stage_delay / 2.0) / $stage_delay)}]
    if {$stages > 0} {
      balance_insert [list $input] $stages $master $master
    }
    utl::info FLW 358 [format "%s from %s, bank at %.1f ps against %.1f ps, %d delay stages." \
      $name [$best getName] $arrival $aim $stages]
  }

  # The nets are destroyed only now, since the search above walks them.
  foreach name [lsort -unique $left] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      remove_unloaded_buffers $net
    }
  }
  if {[llength $left] > 0} {
    estimate_parasitics -placement
  }
  return $moved
}
