# ==========================================================================
# check_floorplan.tcl -- placed level against floorplan and scan targets
# ==========================================================================

source flow/common.tcl

# STAGE picks a later database, such as 7_final for the pins of the final
# layout, and REPORT moves the report.
set stage  [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "4_place"}]
set design $build/$stage.odb
set report $build/reports/[expr {$stage eq "4_place" ? "check_floorplan" : "check_floorplan_$stage"}].txt
if {[info exists ::env(REPORT)]} {
  set report $::env(REPORT)
}
set failures 0
set lines {}

proc verdict {ok name detail} {
  global failures lines
  set line [format "%-5s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
  lappend lines $line
  puts $line
}

proc finish {} {
  global failures lines report level
  set last [expr {$failures ? "CHECK FLOORPLAN FAIL ($failures failed)" : "CHECK FLOORPLAN PASS"}]
  puts $last
  set handle [open $report w]
  puts $handle "check_floorplan $level"
  puts $handle [join $lines \n]
  puts $handle $last
  close $handle
  exit [expr {$failures ? 1 : 0}]
}

if {[catch {read_db $design} message]} {
  verdict 0 database "$design cannot be read: $message"
  finish
}
set block [ord::get_db_block]
set die   [$block getDieArea]

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

set target_utilization 48.0
set utilization_margin 4.0
set target_aspect      1.5
set aspect_margin      0.05
set max_channel        12.0
set min_halo           2.0
set top_layer          [dict get {rs_slice M6 rs_engine M7} $level]
set chain_count        [dict get {rs_slice 2 rs_engine 10} $level]

# --------------------------------------------------------------------------
# Helpers
# --------------------------------------------------------------------------

proc box_um {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc layer_level {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

# Die edge that a pin box touches.
proc pin_edge {box} {
  global die
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}

proc pin_box {bterm} {
  return [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
}

# Driver of the net on an input pin, followed back through buffers,
# inverters and clock gates to a port. Returns the port name, or the cell
# where the trace stopped.
proc trace_source {iterm} {
  for {set step 0} {$step < 64} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return "open"
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : "undriven"}]
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match ICG* $cell]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      set iterm [$inst findITerm A]
    } else {
      return "cell [$inst getName] ($cell)"
    }
  }
  return "too deep"
}

# Scan targets reached from a net through buffers and inverters: flop SI
# pins, block scan inputs and scan output ports.
proc scan_targets {net} {
  set targets {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend targets [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin  [[$iterm getMTerm] getName]
      if {[string match SDFH* $cell] && $pin eq "SI"} {
        lappend targets [list flop $inst]
      } elseif {$cell eq "rs_slice" && [string match scan_in* $pin]} {
        lappend targets [list slice $iterm]
      } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $targets
}

# --------------------------------------------------------------------------
# Perturbation
# --------------------------------------------------------------------------

# CHECK_PERTURB=pin moves the first stream input pin to the opposite edge in
# memory, which the pin checks must catch.
if {[info exists ::env(CHECK_PERTURB)] && $::env(CHECK_PERTURB) eq "pin"} {
  set name  [dict get {rs_slice in_data[0] rs_engine s_axis_tdata[0]} $level]
  set bpin  [lindex [[$block findBTerm $name] getBPins] 0]
  set box   [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  odb::dbBox_destroy $box
  if {$level eq "rs_slice"} {
    odb::dbBox_create $bpin $layer [$die xMin] $y0 [expr {[$die xMin] + $x1 - $x0}] $y1
  } else {
    odb::dbBox_create $bpin $layer $x0 [expr {[$die yMax] - ($y1 - $y0)}] $x1 [$die yMax]
  }
  puts "Moved $name to the opposite edge."
}

# --------------------------------------------------------------------------
# Placement and utilization
# --------------------------------------------------------------------------

set macros {}
set cells  {}
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
verdict [expr {$unplaced == 0}] placement "$unplaced of [llength [$block getInsts]] instances unplaced"

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  if {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set utilization [expr {100.0 * $cell_area / $row_area}]

if {$level eq "rs_slice"} {
  verdict [expr {abs($utilization - $target_utilization) <= $utilization_margin}] utilization \
    [format "%.1f%% of the core less macros and halos (target %.0f +- %.0f)" \
      $utilization $target_utilization $utilization_margin]
} else {
  set width  [microns [$die dx]]
  set height [microns [$die dy]]
  verdict [expr {abs($width / $height - $target_aspect) <= $aspect_margin}] outline \
    [format "%.2f x %.2f um, %.3f:1, long side south (target 3:2)" $width $height [expr {$width / $height}]]
  verdict 1 utilization [format "%.1f%% of the core less macros and halos" $utilization]
}

# --------------------------------------------------------------------------
# Keep-outs
# --------------------------------------------------------------------------

set too_close {}
foreach macro $macros {
  lassign [box_um [$macro getBBox]] mx0 my0 mx1 my1
  set hx0 [expr {$mx0 - $min_halo + 1e-3}]
  set hy0 [expr {$my0 - $min_halo + 1e-3}]
  set hx1 [expr {$mx1 + $min_halo - 1e-3}]
  set hy1 [expr {$my1 + $min_halo - 1e-3}]
  foreach inst $cells {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {$x1 > $hx0 && $x0 < $hx1 && $y1 > $hy0 && $y0 < $hy1} {
      lappend too_close "[$inst getName] near [$macro getName]"
    }
  }
  foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] x0 y0 x1 y1
    if {$x1 > $mx0 && $x0 < $mx1 && $y1 > $my0 && $y0 < $my1} {
      lappend too_close "row [$row getName] under [$macro getName]"
    }
  }
}
verdict [expr {[llength $too_close] == 0}] keep-outs \
  [expr {[llength $too_close] ? "[llength $too_close] within $min_halo um of a macro: [lrange $too_close 0 2]" : "no cell or row within $min_halo um of a macro"}]

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------

set centre_x [expr {[microns [$die dx]] / 2}]
set centre_y [expr {[microns [$die dy]] / 2}]
set wrong {}

proc macro_at {inst west north orient} {
  global centre_x centre_y
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set is_west  [expr {($x0 + $x1) / 2 < $centre_x}]
  set is_north [expr {($y0 + $y1) / 2 > $centre_y}]
  if {$is_west != $west || $is_north != $north || [$inst getOrient] ne $orient} {
    return "[$inst getName] at [format %.1f,%.1f $x0 $y0] [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    return "[$inst getName] not fixed"
  }
  return ""
}

if {$level eq "rs_slice"} {
  # Pair A (banks 0, 1) west with pins turned east, pair B east with pins
  # west; rows 0 and 1 (even banks) south, rows 2 and 3 north.
  foreach inst $macros {
    regexp {u_bank(\d)} [$inst getName] -> index
    set west [expr {$index < 2}]
    set problem [macro_at $inst $west [expr {$index % 2}] [expr {$west ? "MY" : "R0"}]]
    if {$problem ne ""} {
      lappend wrong $problem
    }
  }
  verdict [expr {[llength $macros] == 4 && [llength $wrong] == 0}] macros \
    [expr {[llength $wrong] ? $wrong : "4 banks in the corners, pins facing the array"}]
} else {
  set slices {}
  foreach inst $macros {
    set name [$inst getName]
    if {[regexp {^u_slice(\d)$} $name -> index]} {
      dict set slices $index $inst
      set east  [expr {$index >= 2}]
      set north [expr {$index == 1 || $index == 2}]
      set problem [macro_at $inst [expr {!$east}] $north [expr {$east ? "MY" : "R0"}]]
    } elseif {[regexp {u_bank(\d)} $name -> index]} {
      set west [expr {$index < 4}]
      set problem [macro_at $inst $west [expr {[lindex [box_um [$inst getBBox]] 1] > $centre_y}] \
        [expr {$west ? "MY" : "R0"}]]
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      if {abs(($x0 + $x1) / 2 - $centre_x) > 45.0} {
        set problem "[$inst getName] outside the spine"
      }
    } else {
      set problem "$name is not a slice or a matrix bank"
    }
    if {$problem ne ""} {
      lappend wrong $problem
    }
  }
  verdict [expr {[llength $macros] == 12 && [llength $wrong] == 0}] macros \
    [expr {[llength $wrong] ? $wrong : "slices in the corners, east ones FN, banks in two columns facing inward"}]

  # Channels between the south and north slices of each column
  set channels {}
  foreach {south north} {0 1 3 2} {
    set gap [expr {[microns [[[dict get $slices $north] getBBox] yMin]] - [microns [[[dict get $slices $south] getBBox] yMax]]}]
    lappend channels [format %.2f $gap]
  }
  verdict [expr {[tcl::mathfunc::max {*}$channels] <= $max_channel}] channels \
    "between slices $channels um (at most $max_channel)"
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------

set misplaced {}
set south_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name has no pin"
    continue
  }
  set box   [pin_box $bterm]
  set edge  [pin_edge $box]
  set layer [[$box getTechLayer] getName]
  if {$level eq "rs_slice"} {
    set want_edge east
    set want_layers M6
  } elseif {[regexp {^[sm]_axis_} $name]} {
    set want_edge south
    set want_layers {M5 M7}
    if {$edge eq "south"} {
      lappend south_pins [list [expr {([$box xMin] + [$box xMax]) / 2}] $name]
    }
  } else {
    set want_edge north
    set want_layers {M5 M7}
  }
  if {$edge ne $want_edge || $layer ni $want_layers} {
    lappend misplaced "$name on $layer at the $edge edge"
  }
}
verdict [expr {[llength $misplaced] == 0}] pin-sides \
  [expr {[llength $misplaced] ? "[llength $misplaced] misplaced: [lrange $misplaced 0 3]" : "every port on its edge and layer"}]

if {$level eq "rs_engine"} {
  set ports {}
  foreach bterm [$block getBTerms] {
    lappend ports [$bterm getName]
  }
  source flow/place_pins.tcl
  set expected [concat \
    [byte_run [port_bits $ports s_axis_tdata] [port_bits $ports m_axis_tdata] 0 64] \
    [port_bits $ports s_axis_tuser] s_axis_tvalid s_axis_tready s_axis_tlast \
    [port_bits $ports m_axis_tuser] m_axis_tvalid m_axis_tready m_axis_tlast]
  set actual {}
  foreach pin [lsort -integer -index 0 $south_pins] {
    lappend actual [lindex $pin 1]
  }
  set first_wrong -1
  for {set index 0} {$index < [llength $expected]} {incr index} {
    if {[lindex $expected $index] ne [lindex $actual $index]} {
      set first_wrong $index
      break
    }
  }
  verdict [expr {$first_wrong < 0 && [llength $actual] == [llength $expected]}] pin-order \
    [expr {$first_wrong < 0 ? "[llength $expected] south pins byte-interleaved west to east, side band and handshakes east" : "position $first_wrong holds [lindex $actual $first_wrong], expected [lindex $expected $first_wrong]"}]

  set west [microns [lindex [lsort -integer -index 0 $south_pins] 0 0]]
  set east [microns [lindex [lsort -integer -index 0 $south_pins] end 0]]
  set offset [expr {($west + $east) / 2 - $centre_x}]
  verdict [expr {abs($offset) <= 5.0}] pin-centre \
    [format "south run %.1f to %.1f um, centre %.1f um off the spine centre" $west $east $offset]
}

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------

set flops {}
set plain {}
foreach inst $cells {
  set cell [[$inst getMaster] getName]
  if {[string match SDFH* $cell]} {
    dict set flops $inst 0
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $cell]} {
    lappend plain [$inst getName]
  }
}
verdict [expr {[llength $plain] == 0}] scan-flops \
  "[dict size $flops] scan flops, [llength $plain] flops without scan"

set enable_faults 0
dict for {inst unused} $flops {
  if {[trace_source [$inst findITerm SE]] ne "scan_en"} {
    incr enable_faults
  }
}
verdict [expr {$enable_faults == 0}] scan-enable "$enable_faults SE pins not driven from scan_en"

set slice_chains {}
if {$level eq "rs_engine"} {
  set handle [open [file dirname $abstract]/scan_chains.txt]
  gets $handle
  while {[gets $handle line] >= 0} {
    dict set slice_chains [lindex $line 0] [lindex $line 2]
  }
  close $handle
}

set chain_faults {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm scan_in\[$chain\]]
  set net   [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set clocks {}
  set last ""
  while {$net ne "NULL"} {
    set targets [scan_targets $net]
    if {[llength $targets] != 1} {
      lappend chain_faults "chain $chain reaches [llength $targets] scan targets after $length flops"
      break
    }
    lassign [lindex $targets 0] kind target
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain ends at $target"
      }
      break
    } elseif {$kind eq "slice"} {
      set slice [$target getInst]
      set pin   [[$target getMTerm] getName]
      if {[$slice getName] ne "u_slice[expr {$chain / 2}]" || $pin ne "scan_in\[[expr {$chain % 2}]\]"} {
        lappend chain_faults "chain $chain enters [$slice getName]/$pin"
      }
      lappend clocks [trace_source [$slice findITerm core_clk]]
      incr length [dict get $slice_chains [expr {$chain % 2}]]
      set net [[$slice findITerm [string map {scan_in scan_out} $pin]] getNet]
    } else {
      if {[dict get $flops $target]} {
        lappend chain_faults "chain $chain meets [$target getName] again"
        break
      }
      dict set flops $target 1
      lappend clocks [trace_source [$target findITerm CLK]]
      set last $target
      incr length
      set net [[$target findITerm QN] getNet]
    }
  }
  set clocks [lsort -unique $clocks]
  set want [expr {$level eq "rs_engine" && $chain == 9 ? "apb_pclk" : "core_clk"}]
  if {$clocks ne $want} {
    lappend chain_faults "chain $chain clocked by $clocks, expected $want"
  }
  if {$last ne "" && [string match *stage1* [$last getName]]} {
    lappend chain_faults "chain $chain ends on synchronizer stage [$last getName]"
  }
  lappend lengths $length
}

set stray 0
dict for {inst used} $flops {
  if {!$used} {
    incr stray
  }
}
if {$stray} {
  lappend chain_faults "$stray scan flops on no chain"
}
verdict [expr {[llength $chain_faults] == 0}] scan-chains \
  [expr {[llength $chain_faults] ? [lrange $chain_faults 0 3] : "$chain_count chains of $lengths flops, one clock each"}]

set balanced [lrange $lengths 0 [expr {$level eq "rs_engine" ? 8 : 1}]]
set spread [expr {[tcl::mathfunc::max {*}$balanced] - [tcl::mathfunc::min {*}$balanced]}]
set allowed [expr {max(2, int(0.01 * [tcl::mathfunc::max {*}$balanced]))}]
verdict [expr {$spread <= $allowed}] scan-balance \
  "core chains differ by $spread flops (at most $allowed)"

# --------------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------------

set layer_faults {}
if {$top_signal_layer ne $top_layer} {
  lappend layer_faults "flow routes signals up to $top_signal_layer"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] == 0} {
    continue
  }
  set layer [[pin_box $bterm] getTechLayer]
  if {[$layer getRoutingLevel] > [layer_level $top_layer]} {
    lappend layer_faults "[$bterm getName] on [$layer getName]"
  }
}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set level_number [[$box getTechLayer] getRoutingLevel]
      if {!$supply && $level_number > [layer_level $top_layer]} {
        lappend layer_faults "[$net getName] on [[$box getTechLayer] getName]"
      }
      if {$supply && $level eq "rs_slice" && $level_number > [layer_level M6]} {
        lappend layer_faults "[$net getName] strap on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach inst $macros {
  foreach box [[$inst getMaster] getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > [layer_level $top_layer]} {
      lappend layer_faults "[[$inst getMaster] getName] blocks [$layer getName]"
    }
  }
}
set range [expr {$level eq "rs_slice" ? "signals and supply M1-M6" : "signals M1-M7, M8-M9 supply only"}]
verdict [expr {[llength $layer_faults] == 0}] routing-layers \
  [expr {[llength $layer_faults] ? [lrange [lsort -unique $layer_faults] 0 3] : $range}]

finish
