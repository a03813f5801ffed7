# ==========================================================================
# cts_reports.tcl -- slack, clock slew and latency summaries
# ==========================================================================

# Every input pin that the clock reaches from its port, through the tree's
# buffers and inverters and the clock gates, down to the flops and banks.
proc clock_network_pins {port} {
  set block [ord::get_db_block]
  set pins  {}
  set seen  {}
  set nets  [list [[$block findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      if {![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $pins
}

# Worst slew at the clock network's pins, with the pins over a limit.
proc clock_slew_report {file port limit title} {
  set worst 0.0
  set worst_pin ""
  set over {}
  set count 0
  foreach name [clock_network_pins $port] {
    set slew [get_property [get_pins $name] slew_max]
    incr count
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {$slew > $limit} {
      lappend over [list $name $slew]
    }
  }

  set handle [open $file w]
  puts $handle $title
  puts $handle [format "%-24s %10d" "clock pins"           $count]
  puts $handle [format "%-24s %10.1f" "worst slew (ps)"    $worst]
  puts $handle [format "%-24s %10s" "worst pin"            $worst_pin]
  puts $handle [format "%-24s %10.1f" "limit (ps)"         $limit]
  puts $handle [format "%-24s %10d" "pins over the limit"  [llength $over]]
  foreach item [lrange [lsort -real -decreasing -index 1 $over] 0 19] {
    puts $handle [format "  %-40s %8.1f" {*}$item]
  }
  close $handle
  return $worst
}

# Setup and hold slack of each loaded corner.
proc timing_summary {file title} {
  set handle [open $file w]
  puts $handle $title
  puts $handle [format "%-8s %12s %12s %12s %12s" corner "WNS (ps)" "TNS (ps)" "hold (ps)" "hold TNS"]
  foreach corner [sta::scenes] {
    set values {}
    foreach {side kind} {max worst max total min worst min total} {
      set seconds [expr {$kind eq "worst" ? [sta::worst_slack_scene $corner $side]
                                         : [sta::total_negative_slack_scene_cmd $corner $side]}]
      lappend values [expr {$seconds * 1e12}]
    }
    puts $handle [format "%-8s %12.1f %12.1f %12.1f %12.1f" $corner {*}$values]
  }
  close $handle
  puts [read [open $file]]
}

# Clock arrival of the registers on port paths against the mean of all the
# clock's registers, at each loaded corner. Sign-off holds them within 5% of
# the period of that mean. Port registers are found through the logic from
# the inputs, and back from the outputs, up to the first register.
proc port_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach direction {forward backward} {
    set nets {}
    foreach port [$block getBTerms] {
      set io [$port getIoType]
      if {[$port getNet] ne "NULL" && [$port getSigType] eq "SIGNAL"
          && ![regexp {^scan_|_rst_n$|_presetn$} [$port getName]]
          && (($direction eq "forward" && $io eq "INPUT") || ($direction eq "backward" && $io eq "OUTPUT"))} {
        lappend nets [$port getNet]
      }
    }
    set seen {}
    while {[llength $nets] > 0} {
      set net  [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {[dict exists $seen [$net getName]] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {($direction eq "forward" && ![$iterm isInputSignal])
            || ($direction eq "backward" && ![$iterm isOutputSignal])
            || [$master isBlock]} {
          continue
        }
        if {[$inst findITerm CLK] ne "NULL"} {
          if {![string match ICG* [$master getName]]} {
            dict set found [string map {\\ {}} [$inst getName]] 1
          }
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getNet] ne "NULL" && [$other getNet] ne $net
              && (($direction eq "forward" && [$other isOutputSignal])
                  || ($direction eq "backward" && [$other isInputSignal]))} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return $found
}

proc port_register_report {file clock limit} {
  lassign [::clock_arrival::measure $clock] name arrivals means
  set registers [port_registers]

  set handle [open $file w]
  puts $handle [format "%-8s %10s %8s %10s %6s  %s" corner "mean (ps)" ports "worst (ps)" over "worst register"]
  dict for {corner mean} $means {
    set worst 0.0
    set worst_register ""
    set count 0
    set over 0
    dict for {pin corners} $arrivals {
      set register [string map {\\ {}} [get_full_name [$pin instance]]]
      if {![dict exists $registers $register]} {
        continue
      }
      incr count
      set gap [expr {abs([dict get $corners $corner] - $mean) * 1e12}]
      if {$gap > $limit} {
        incr over
      }
      if {$gap > $worst} {
        set worst $gap
        set worst_register $register
      }
    }
    puts $handle [format "%-8s %10.1f %8d %10.1f %6d  %s" $corner [expr {$mean * 1e12}] $count $worst $over $worst_register]
  }
  close $handle
}
