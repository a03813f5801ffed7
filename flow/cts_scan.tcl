# ==========================================================================
# cts_scan.tcl -- chain order by clock arrival after the tree
# ==========================================================================

# Chains are stitched by location at placement, so neighbours in a chain
# can hang on tree branches that are 200 ps apart, and the shift paths
# between them then need hold buffers by the thousand. Once the tree is
# built, each chain keeps its flops and its ends, and its flops are taken
# in order of falling clock arrival, leaf net by leaf net. Every shift path
# then launches no earlier than it captures, except where a chain leaves a
# slice or a port.

# The next chain pin reached from a net: an SI pin, a slice scan input, an
# output port, or the port buffer in front of one. Other buffers are
# followed.
proc scan_next {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      return [list flop [$iterm getInst]]
    }
    if {[string match scan_in* $pin]} {
      return [list slice $iterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set output [[[$iterm getInst] findITerm Y] getNet]
    set found  [scan_next $output]
    if {[lindex $found 0] eq "port" && [llength [$output getBTerms]] > 0} {
      return [list buffer $iterm]
    }
    if {$found ne ""} {
      return $found
    }
  }
  return ""
}

# Clock arrival of a flop at SS, in ps.
proc scan_arrival {inst} {
  set vertex [lindex [[get_pins [$inst getName]/CLK] vertices] 0]
  set times  [::clock_arrival::at_vertex $vertex rise]
  set value  0.0
  dict for {clock corners} $times {
    set value [expr {max($value, [dict get $corners ss] * 1e12)}]
  }
  return $value
}

# Falling arrival, leaf net by leaf net, and by place within a leaf net.
# Leaf nets within a window of arrival are taken nearest first, since a
# strict order by arrival sends the chain back and forth across the die
# wherever arrival and place do not follow each other: on the top's tree
# with its trunk, the chains' wire grew by 70,000 um and global routing
# overflowed. A shift path inside the window can launch up to its width
# before it captures, which the hold repair after this step covers.
proc scan_clock_order {segment {window 10.0}} {
  set groups {}
  foreach flop $segment {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set leaves {}
  dict for {leaf flops} $groups {
    set xs {}
    set ys {}
    foreach flop $flops {
      lassign [$flop getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    lappend leaves [list [scan_arrival [lindex $flops 0]] [scan_order $flops 5.0] \
      [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  set leaves [lsort -real -decreasing -index 0 $leaves]

  set result {}
  lassign [lindex $leaves 0] - - at_x at_y
  while {[llength $leaves] > 0} {
    set latest [lindex $leaves 0 0]
    set best   0
    set gap    inf
    for {set index 0} {$index < [llength $leaves]} {incr index} {
      lassign [lindex $leaves $index] arrival flops x y
      if {$arrival < $latest - $window} {
        break
      }
      set distance [expr {abs($x - $at_x) + abs($y - $at_y)}]
      if {$distance < $gap} {
        set gap  $distance
        set best $index
      }
    }
    lassign [lindex $leaves $best] - flops at_x at_y
    lappend result {*}$flops
    set leaves [lreplace $leaves $best $best]
  }
  return $result
}

# Chains are read from their input ports, through the slices they pass.
# The input port's buffer, if any, stays at the head of its chain.
proc scan_restitch {} {
  set block   [ord::get_db_block]
  set changed 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
      continue
    }
    set head [$bterm getNet]
    set port_loads [$head getITerms]
    if {[llength $port_loads] == 1} {
      set port_buffer [[lindex $port_loads 0] getInst]
      if {[regexp {^BUF} [[$port_buffer getMaster] getName]]} {
        set head [[$port_buffer findITerm Y] getNet]
      }
    }
    set segment {}
    set next    [scan_next $head]
    while {$next ne "" && [lindex $next 0] ni {port buffer}} {
      lassign $next kind object
      if {$kind eq "slice"} {
        if {[llength $segment] > 0} {
          utl::error FLW 503 "Chain $chain has flops ahead of a slice."
        }
        set port [string map {scan_in scan_out} [[$object getMTerm] getName]]
        set head [[[$object getInst] findITerm $port] getNet]
        set next [scan_next $head]
        continue
      }
      lappend segment $object
      set next [scan_next [[$object findITerm QN] getNet]]
    }
    if {$next eq ""} {
      utl::error FLW 501 "Chain $chain does not reach an output port."
    }

    # A pin that keeps its net is left alone, since taking it off could
    # release the buffer that drives that net.
    set net $head
    foreach flop [scan_tail_safe [scan_clock_order $segment]] {
      set pin [$flop findITerm SI]
      if {[$pin getNet] ne $net} {
        scan_connect_input $pin $net
      }
      set net [scan_output_net $flop QN]
    }
    lassign $next kind object
    if {$kind eq "port"} {
      if {[[[ord::get_db_block] findBTerm $object] getNet] ne $net} {
        scan_connect_output $object $net
      }
    } elseif {[$object getNet] ne $net} {
      scan_connect_input $object $net
    }
    incr changed [llength $segment]
  }
  utl::info FLW 502 "Chains restitched by clock arrival: $changed flops."
}
