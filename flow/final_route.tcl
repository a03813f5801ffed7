# ==========================================================================
# final_route.tcl -- routing of the final stage's edits on a routed layout
# ==========================================================================
#
# The top's ECO (eco.tcl) and the final stage's repair (final_repair.tcl)
# add and change cells on a routed database. Only the new cells move, only
# the nets that they change lose their wires, and the rest of the layout
# keeps its routing and its extracted parasitics.

# Layers and adjustments are those of the route stage; the incremental
# global route starts before the first edit.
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

# Routes the touched nets again, with the nets that earlier attempts of the
# step named (final_step). The incremental route can stop on pins of nets
# that it did not touch, finding them without access (DRT-1231, one line
# for each thread that meets one). A second detailed route in the same
# session does not start clean: in the top's final repair it began with
# 3,130 violations against the first attempt's 2,233 and stalled at 884
# (cfed0cb), where a new session with the same nets taken off had routed
# clean. So the nets of those pins are kept in ::final_access_nets and the
# step runs again in a new session.
#
# With every set, each signal net loses its wires, and those that the step
# did not touch are routed again on the guides that the database holds.
proc final_route_nets {touched step {every 0}} {
  global reports
  set block [ord::get_db_block]
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {$every} {
    set kept 0
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        if {[llength [$net getGuides]] == 0} {
          return "net [$net getName] has no guides to be routed again on"
        }
        odb::dbWire_destroy [$net getWire]
        incr kept
      }
    }
    utl::info FLW 806 "The $step step routes [dict size $touched] touched nets and $kept others again on their guides."
  }
  if {[info exists ::env(FINAL_ROUTE_EXTRA)]} {
    foreach name $::env(FINAL_ROUTE_EXTRA) {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        return "net $name of an earlier attempt was not found"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental -congestion_report_file $reports/7_final_${step}_congestion.rpt
  global_connect

  set drc_report $reports/7_final_${step}_drc.rpt
  file delete $drc_report
  sta::redirect_string_begin
  set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1} message]
  set text [sta::redirect_string_end]
  puts $text
  if {$failed} {
    set ::final_access_nets {}
    foreach pin_name [final_access_pins "$text\n$message"] {
      set net [final_pin_net $pin_name]
      if {$net eq "NULL"} {
        set ::final_access_nets {}
        return "$message at $pin_name, whose net was not found"
      }
      lappend ::final_access_nets [$net getName]
      utl::info FLW 804 "Route of the $step step stopped at $pin_name, on [$net getName]."
    }
    return $message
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

# Routes the touched nets of a step. Where the route stopped at pins
# without access and attempts are left, the step asks final_step for a new
# session with those pins' nets taken off too. Where it fails otherwise,
# or on the last attempt, the step's input database and parasitics pass
# on as its output, the step's report and the log say why. Either way the
# session ends.
proc final_route_or_keep {touched step report odb spef to kept {attempts 3} {every 0}} {
  global build
  set failure [final_route_nets $touched $step $every]
  if {$failure eq ""} {
    return
  }
  set attempt [expr {[info exists ::env(FINAL_ROUTE_ATTEMPT)] ? $::env(FINAL_ROUTE_ATTEMPT) : $attempts}]
  if {[info exists ::final_access_nets] && [llength $::final_access_nets] > 0 && $attempt < $attempts} {
    set earlier [expr {[info exists ::env(FINAL_ROUTE_EXTRA)] ? $::env(FINAL_ROUTE_EXTRA) : {}}]
    set handle [open $build/7_final_${step}_retry.txt w]
    puts $handle [lsort -unique [concat $earlier $::final_access_nets]]
    close $handle
    utl::info FLW 805 "Route attempt $attempt of the $step step stopped at pins without access; it runs again with their nets taken off."
    exit
  }
  set handle [open $report a]
  puts $handle "Routing failed, $kept: $failure"
  close $handle
  final_keep $odb $spef $to
  utl::warn FLW 802 "The $step step's edits were not routed ($failure): $kept."
  exit
}

# Nets that a route of this final stage found without pin access. Two
# routes with different edits (the clock repeaters' 15 nets and the final
# repair's 1,890) stopped at the same two pins of the top's ECO database
# (runs/2026-12-27-top-route-retry.rst), so every later step takes these
# nets off from its first attempt. final.tcl empties the list when the
# stage starts.
proc final_access_file {} {
  global build
  return $build/7_final_access_nets.txt
}

# Runs a final-stage step in sessions of its own until its route needs no
# new session: each attempt takes off the wires of the nets that earlier
# attempts and steps found without pin access (see final_route_nets). The
# step's edits repeat exactly at a fixed thread count, so each attempt
# routes the same edits.
proc final_step {script step} {
  global build
  set retry $build/7_final_${step}_retry.txt
  set known [final_access_file]
  set ::env(FINAL_ROUTE_EXTRA) [expr {[file exists $known] ? [string trim [read [open $known]]] : {}}]
  for {set attempt 1} {1} {incr attempt} {
    file delete $retry
    set ::env(FINAL_ROUTE_ATTEMPT) $attempt
    exec openroad -exit -no_splash -threads $::env(THREADS) $script >@ stdout 2>@ stderr
    if {![file exists $retry]} {
      break
    }
    set ::env(FINAL_ROUTE_EXTRA) [string trim [read [open $retry]]]
    set handle [open $known w]
    puts $handle $::env(FINAL_ROUTE_EXTRA)
    close $handle
    puts "$step: attempt [expr {$attempt + 1}] with $::env(FINAL_ROUTE_EXTRA) taken off"
  }
  file delete $retry
  unset ::env(FINAL_ROUTE_EXTRA) ::env(FINAL_ROUTE_ATTEMPT)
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
