# ==========================================================================
# scan.tcl -- scan flop swap and chain stitching by location
# ==========================================================================

# --------------------------------------------------------------------------
# Flop swap
# --------------------------------------------------------------------------

# Every DFFHQNxN becomes the SDFHxN of the same threshold voltage, with SE on
# scan_en and SI left open until the chains are stitched after placement.
proc scan_swap {} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  set foreign {}

  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|DHL|DLL)} $cell]} {
      continue
    }
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $cell -> drive vt]} {
      lappend foreign "[$inst getName] ($cell)"
      continue
    }

    set name      [$inst getName]
    set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] ${name}_scan]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
  }

  if {[llength $foreign] > 0} {
    utl::error FLW 101 "Flops without a scan twin: [lrange $foreign 0 9]"
  }
  utl::info FLW 102 "Swapped $swapped flops to scan flops."
}

# --------------------------------------------------------------------------
# Location order
# --------------------------------------------------------------------------

# Serpentine through vertical stripes, west to east.
proc scan_order {instances stripe} {
  set stripe [expr {int($stripe * [ord::microns_to_dbu 1])}]
  set keyed {}
  foreach inst $instances {
    lassign [$inst getLocation] x y
    set column [expr {$x / $stripe}]
    if {$column % 2} {
      set y [expr {-$y}]
    }
    lappend keyed [list $column $y $inst]
  }
  set result {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend result [lindex $item 2]
  }
  return $result
}

proc scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Water-filling of the flop count over chains that already carry a fixed
# number of flops, so that every chain ends at about the same length.
proc scan_shares {fixed total} {
  set sum   0
  set count 0
  foreach value [lsort -integer $fixed] {
    if {$count > 0 && $value >= ($sum + $total) / double($count)} {
      break
    }
    incr sum $value
    incr count
  }
  set level [expr {($sum + $total) / double($count)}]

  set shares {}
  foreach value $fixed {
    lappend shares [expr {$value < $level ? int($level - $value) : 0}]
  }
  set given [tcl::mathop::+ {*}$shares]
  set index 0
  while {$given < $total} {
    if {[lindex $fixed $index] < $level} {
      lset shares $index [expr {[lindex $shares $index] + 1}]
      incr given
    }
    set index [expr {($index + 1) % [llength $fixed]}]
  }
  return $shares
}

# --------------------------------------------------------------------------
# Stitching
# --------------------------------------------------------------------------

proc scan_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc scan_input_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net   [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

# A constant that the RTL left on a chain pin is taken off, and its tie cell
# and buffers go once they drive nothing.
proc scan_release {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} {
    return
  }
  set driver [lindex [$net getITerms] 0]
  set inst   [$driver getInst]
  if {![$driver isOutputSignal] || ![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    scan_release $input
  }
}

proc scan_connect_input {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    scan_release $old
  }
  $iterm connect $net
}

proc scan_connect_output {port net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set old   [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    scan_release $old
  }
  $bterm connect $net
}

# A chain must not end on the first stage of a synchronizer (rs_sync's
# stage1), so such flops move to the head of their segment.
proc scan_tail_safe {segment} {
  for {set turn 0} {$turn < [llength $segment]} {incr turn} {
    set last [lindex $segment end]
    if {![string match *stage1* [$last getName]]} {
      break
    }
    set segment [linsert [lrange $segment 0 end-1] 0 $last]
  }
  return $segment
}

# Chain from a port through an optional block chain and a flop segment.
#   head: input net at the chain start
#   tail: output port at the chain end
proc scan_chain {head segment tail} {
  set net $head
  foreach flop $segment {
    scan_connect_input [$flop findITerm SI] $net
    set net [scan_output_net $flop QN]
  }
  scan_connect_output $tail $net
}

proc scan_nearest_first {segment x y} {
  if {[llength $segment] < 2} {
    return $segment
  }
  lassign [[lindex $segment 0] getLocation] x0 y0
  lassign [[lindex $segment end] getLocation] x1 y1
  if {abs($x1 - $x) + abs($y1 - $y) < abs($x0 - $x) + abs($y0 - $y)} {
    return [lreverse $segment]
  }
  return $segment
}

proc pin_location {port} {
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chain lengths for the level above and for the floorplan check.
proc scan_record {file chains} {
  set handle [open $file w]
  puts $handle [format "%-6s %-10s %s" chain clock flops]
  foreach chain $chains {
    puts $handle [format "%-6s %-10s %s" {*}$chain]
  }
  close $handle
}
