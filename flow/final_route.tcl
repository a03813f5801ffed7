# ==========================================================================
# final_route.tcl -- routing of the final stage's edits on a routed layout
# ==========================================================================
#
# The final stage's steps (final_ports.tcl, final_repair.tcl) add cells to
# the ECO's routed database. Only the new cells move, only the nets that
# they change lose their wires, and the rest of the layout keeps its
# routing and its extracted parasitics.

# Layers and adjustments are those of the route stage, as in the ECO; the
# incremental global route starts before the first edit.
proc final_route_begin {} {
  global level top_signal_layer
  set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
  set_global_routing_layer_adjustment M2-$top_signal_layer 0.25
  if {$level eq "rs_engine"} {
    foreach {layer adjustment} {M2 0.6 M3 0.45 M4 0.15 M5 0.15 M6 0.15 M7 0.15} {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
  global_route -start_incremental
}

# Names and places of every cell, before the edits.
proc final_cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $places
}

# Only cells that were not in before move in legalization.
proc final_legalize {before} {
  set fixed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Nets on a cell that is new, or whose master or place changed.
proc final_touched_nets {before} {
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq
        [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  return $touched
}

# Pins that a stopped detailed route found without access, once each and
# without escapes: the log escapes the brackets of a name and the error
# message does not.
proc final_access_pins {text} {
  set pins {}
  foreach {line pin_name} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    lappend pins [string map {\\ {}} $pin_name]
  }
  return [lsort -unique $pins]
}

# The net on a pin named without escapes; the database keeps the brackets
# of an instance's name escaped.
proc final_pin_net {pin_name} {
  set block [ord::get_db_block]
  set slash [string last / $pin_name]
  set plain [string range $pin_name 0 [expr {$slash - 1}]]
  set inst  [$block findInst [string map {[ \\[ ] \\]} $plain]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $plain]
  }
  if {$inst eq "NULL"} {
    return NULL
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# Routes the touched nets again. The incremental route can stop on pins of
# nets that it did not touch, finding them without access (DRT-1231, one
# line for each thread that meets one). Those nets' wires are then taken
# off too and the route runs again, up to attempts times. The router writes
# nothing back from a stopped run, so each attempt starts from the same
# wires less the ones taken off.
proc final_route_nets {touched step {attempts 3}} {
  global reports
  set block [ord::get_db_block]
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $reports/7_final_${step}_congestion.rpt
  global_connect

  set drc_report $reports/7_final_${step}_drc.rpt
  for {set attempt 1} {1} {incr attempt} {
    file delete $drc_report
    sta::redirect_string_begin
    set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1} message]
    set text [sta::redirect_string_end]
    puts $text
    if {!$failed} {
      break
    }
    set pins [final_access_pins "$text\n$message"]
    if {$attempt >= $attempts || [llength $pins] == 0} {
      return $message
    }
    foreach pin_name $pins {
      set net [final_pin_net $pin_name]
      if {$net eq "NULL"} {
        return "$message at $pin_name, whose net was not found"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      utl::info FLW 804 "Route attempt $attempt stopped at $pin_name: [$net getName] is routed again."
    }
  }
  set violations 0
  if {[file exists $drc_report]} {
    set violations [regexp -all -line {^\s*violation type:} [read [open $drc_report]]]
  }
  if {$violations > 0} {
    return "$violations violations in $drc_report"
  }
  return ""
}

# Extracts the routed layout and times it again with the SDC.
proc final_extract {spef} {
  global kit sdc_file
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  write_spef $spef
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $sdc_file
  unset_case_analysis [get_ports scan_en]
}

# Passes the step's input database and parasitics on as its output.
proc final_keep {odb spef to} {
  global build
  file copy -force $odb $build/$to.odb
  file copy -force $spef $build/$to.spef
}
