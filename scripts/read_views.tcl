# ==========================================================================
# read_views.tcl -- read-back of a level's hand-off views
# ==========================================================================

# sta -no_init -exit scripts/read_views.tcl with LEVEL set

set level       $::env(LEVEL)
set views       [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "build/$level/views"}]
set report      [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "build/$level/reports/views_check.rpt"}]
set slice_views [expr {[info exists ::env(SLICE_VIEWS)] ? $::env(SLICE_VIEWS) : "build/rs_slice/views"}]
set kit         $::env(FLOW_HOME)/platforms/asap7
set corners     {ss tt ff}
set modes       {func shift}
set srams       [dict get {rs_slice {fakeram7_64x256} rs_engine {fakeram7_64x256 fakeram7_128x64}} $level]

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
  global failures lines report level views
  set last [expr {$failures ? "VIEWS CHECK FAIL ($failures failed)" : "VIEWS CHECK PASS"}]
  puts $last
  file mkdir [file dirname $report]
  set handle [open $report w]
  puts $handle "read_views $level $views"
  puts $handle [join $lines \n]
  puts $handle $last
  close $handle
  exit [expr {$failures ? 1 : 0}]
}

# A few names of a list, for a report line.
proc some {names} {
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} {
    lappend shown "and [expr {[llength $names] - 5}] more"
  }
  return [join $shown ", "]
}

# Warnings and errors that the timer printed while running script.
proc messages {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} error]
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^(Warning|Error)} $line]} {
      lappend found [regsub {: \S+ line (\d+),} [string trim $line] {: line \1,}]
    }
  }
  if {$failed} {
    lappend found $error
  }
  return $found
}

# Runs one check at the global level. A check that stops on an error fails.
proc check {name script} {
  if {[catch {uplevel #0 $script} error] == 1} {
    verdict 0 $name "could not run: [lindex [split $error \n] 0]"
  }
}

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

set files [dict create gds $views/$level.gds lef $views/$level.lef netlist $views/$level.v \
  spef $views/$level.spef]
foreach corner $corners {
  dict set files lib_$corner $views/${level}_$corner.lib
}
foreach mode $modes {
  dict set files sdc_$mode $views/${level}_$mode.sdc
}
if {$level eq "rs_engine"} {
  dict set files slice_lib $slice_views/rs_slice_tt.lib
}
set missing {}
dict for {key file} $files {
  if {![file readable $file] || [file size $file] == 0} {
    lappend missing $file
  }
}
verdict [expr {[llength $missing] == 0}] inputs \
  [expr {[llength $missing] ? "missing or empty: [some $missing]" : "[dict size $files] views in $views"}]

proc have {args} {
  global files missing
  foreach key $args {
    if {[dict get $files $key] in $missing} {
      return 0
    }
  }
  return 1
}

proc bus_bits {names} {
  set bits {}
  foreach name $names {
    regexp {\[(\d+)\]$} $name -> index
    lappend bits $index
  }
  return [lsort -integer $bits]
}

# Ports as {name {direction bits}}, bits being the bus indices in order,
# or empty for a single-bit port.
proc port_table {port_iterator direction_of} {
  set table {}
  while {[$port_iterator has_next]} {
    set port [$port_iterator next]
    set bits {}
    if {[$port is_bus]} {
      set members [$port member_iterator]
      set names {}
      while {[$members has_next]} {
        lappend names [get_name [$members next]]
      }
      $members finish
      set bits [bus_bits $names]
    }
    dict set table [regsub {\[.*$} [get_name $port] ""] [list [$direction_of $port] $bits]
  }
  $port_iterator finish
  return $table
}

# Differences of two port tables, as short phrases.
proc compare_ports {reference other} {
  set missing {}
  set extra {}
  set direction {}
  set width {}
  dict for {name entry} $reference {
    if {![dict exists $other $name]} {
      lappend missing $name
      continue
    }
    lassign $entry reference_direction reference_bits
    lassign [dict get $other $name] other_direction other_bits
    if {$reference_direction ne $other_direction} {
      lappend direction "$name $other_direction for $reference_direction"
    }
    if {$reference_bits ne $other_bits} {
      set phrase "$name [llength $other_bits] bits for [llength $reference_bits]"
      set absent [lmap bit $reference_bits {expr {$bit in $other_bits ? [continue] : $bit}}]
      set added  [lmap bit $other_bits {expr {$bit in $reference_bits ? [continue] : $bit}}]
      if {[llength $absent]} {
        append phrase ", without bit [join $absent {, }]"
      }
      if {[llength $added]} {
        append phrase ", with bit [join $added {, }] too"
      }
      lappend width $phrase
    }
  }
  dict for {name entry} $other {
    if {![dict exists $reference $name]} {
      lappend extra $name
    }
  }
  set faults {}
  if {[llength $missing]} {
    lappend faults "missing [some $missing]"
  }
  if {[llength $extra]} {
    lappend faults "not in the netlist [some $extra]"
  }
  if {[llength $direction]} {
    lappend faults "direction [some $direction]"
  }
  if {[llength $width]} {
    lappend faults "width [some $width]"
  }
  return [join $faults "; "]
}

proc port_count {table} {
  set bits 0
  dict for {name entry} $table {
    incr bits [expr {max(1, [llength [lindex $entry 1]])}]
  }
  return "[dict size $table] ports, $bits bits"
}

# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

# The kit's typical views serve only to link and to read the constraints.
# The fast views group the XOR and half-adder arcs apart from the slow ones,
# and some carry timing groups on outputs.
check kit {
  source scripts/timer_libraries.tcl
  suppress_msg 1111 1212
  set found [messages {
    foreach vt {R L SL} {
      dict for {group release} $lib_release {
        read_liberty [glob $kit_lib/asap7sc7p5t_${group}_${vt}VT_TT_nldm_${release}.lib*]
      }
    }
    foreach sram $srams {
      read_liberty $kit_lib/$sram.lib
    }
  }]
  set kit_cells {}
  foreach file [concat [glob $kit/lef/asap7sc7p5t_28_*_1x_220121a.lef] [lmap sram $srams {set sram $kit/lef/$sram.lef}]] {
    set handle [open $file]
    foreach {match name} [regexp -all -line -inline {^MACRO\s+(\S+)} [read $handle]] {
      lappend kit_cells $name
    }
    close $handle
  }
  verdict [expr {[llength $found] == 0 && [llength $kit_cells] > 0}] kit \
    [expr {[llength $found] ? [some $found] : "typical views and [llength $kit_cells] cell names of the kit"}]
}

set linked 0
set netlist_ports {}
check netlist {
  if {[have netlist] && ($level ne "rs_engine" || [have slice_lib])} {
    set found [messages {
      if {$level eq "rs_engine"} {
        read_liberty [dict get $files slice_lib]
      }
      read_verilog [dict get $files netlist]
      link_design -no_black_boxes $level
    }]
    if {[llength $found] == 0} {
      set netlist_ports [port_table [[[sta::top_instance] cell] port_iterator] sta::port_direction]
      set linked 1
      verdict 1 netlist "$level linked, [port_count $netlist_ports], [llength [get_cells *]] instances"
    } else {
      verdict 0 netlist "not linked: [some $found]"
    }
  } else {
    verdict 0 netlist "not read, a view is missing"
  }
}

# --------------------------------------------------------------------------
# LEF
# --------------------------------------------------------------------------

proc read_lef_pins {file macro} {
  set handle [open $file]
  set pins {}
  set size ""
  set inside 0
  set pin ""
  while {[gets $handle line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO {
        set inside [expr {[lindex $words 1] eq $macro}]
      }
      SIZE {
        if {$inside} {
          set size "[lindex $words 1] x [lindex $words 3]"
        }
      }
      PIN {
        if {$inside} {
          set pin [lindex $words 1]
          dict set pins $pin {direction "" use SIGNAL shapes 0}
        }
      }
      DIRECTION {
        if {$pin ne ""} {
          dict set pins $pin direction [string tolower [lindex $words 1]]
        }
      }
      USE {
        if {$pin ne ""} {
          dict set pins $pin use [lindex $words 1]
        }
      }
      RECT - POLYGON {
        if {$pin ne ""} {
          dict with pins $pin {incr shapes}
        }
      }
      END {
        if {$pin ne "" && [lindex $words 1] eq $pin} {
          set pin ""
        } elseif {$inside && [lindex $words 1] eq $macro} {
          set inside 0
        }
      }
    }
  }
  close $handle
  return [list $size $pins]
}

check lef {
  if {[have lef]} {
    lassign [read_lef_pins [dict get $files lef] $level] size pins
    set signals {}
    set directions {}
    set supplies {}
    set bare {}
    dict for {pin entry} $pins {
      if {[dict get $entry shapes] == 0} {
        lappend bare $pin
      }
      if {[dict get $entry use] in {POWER GROUND}} {
        dict set supplies $pin [dict get $entry use]
        continue
      }
      dict lappend signals [regsub {\[\d+\]$} $pin ""] $pin
      dict set directions [regsub {\[\d+\]$} $pin ""] [dict get $entry direction]
    }
    set lef_ports {}
    dict for {name bits} $signals {
      set indices [expr {[regexp {\[\d+\]$} [lindex $bits 0]] ? [bus_bits $bits] : {}}]
      dict set lef_ports $name [list [dict get $directions $name] $indices]
    }

    set faults {}
    if {$size eq ""} {
      lappend faults "no MACRO $level with a SIZE"
    }
    if {[llength $bare]} {
      lappend faults "pins without shapes [some $bare]"
    }
    if {[lsort [dict keys $supplies]] ne {VDD VSS}} {
      lappend faults "supply pins [dict keys $supplies], not VDD and VSS"
    } elseif {[dict get $supplies VDD] ne "POWER" || [dict get $supplies VSS] ne "GROUND"} {
      lappend faults "VDD or VSS of the wrong use"
    }
    if {$linked} {
      set difference [compare_ports $netlist_ports $lef_ports]
      if {$difference ne ""} {
        lappend faults $difference
      }
    } else {
      lappend faults "no netlist to compare with"
    }
    verdict [expr {[llength $faults] == 0}] lef \
      [expr {[llength $faults] ? [join $faults "; "] : "$size um, [port_count $lef_ports] as the netlist, supplies VDD and VSS"}]
  } else {
    verdict 0 lef "not read, the view is missing"
  }
}

# --------------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------------

# write_timing_model gives the supplies as plain input pins, which the
# netlist does not have.
foreach corner $corners {
  check lib_$corner {
    if {![have lib_$corner]} {
      verdict 0 lib_$corner "not read, the view is missing"
      return
    }
    set found [messages {read_liberty [dict get $files lib_$corner]}]
    set cell [get_lib_cells -quiet ${level}_$corner/$level]
    if {[llength $found] || [llength $cell] != 1} {
      verdict 0 lib_$corner "cell ${level}_$corner/$level not read: [some $found]"
      return
    }
    set lib_ports [port_table [$cell liberty_port_iterator] sta::liberty_port_direction]
    foreach supply {VDD VSS} {
      dict unset lib_ports $supply
    }
    set difference [expr {$linked ? [compare_ports $netlist_ports $lib_ports] : "no netlist to compare with"}]
    verdict [expr {$difference eq ""}] lib_$corner \
      [expr {$difference ne "" ? $difference : "[port_count $lib_ports] as the netlist, and VDD and VSS"}]
  }
}

# --------------------------------------------------------------------------
# SPEF
# --------------------------------------------------------------------------

# A driver that is not annotated counts only where its net has a load:
# the tree's dummy loads (clkload) drive nothing.
proc loaded {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {[llength $net] == 0 || $net eq "NULL"} {
    return 0
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $loads] + [llength $outputs] > 0}]
}

check spef {
  if {$linked && [have spef]} {
    set found [messages {read_spef [dict get $files spef]}]
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set unannotated {}
    set unloaded 0
    set section ""
    foreach line [split $text \n] {
      if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
        continue
      }
      set name [string trim $line]
      if {$name eq ""} {
        continue
      }
      if {$section eq "partially unannotated" || [loaded $name]} {
        lappend unannotated $name
      } else {
        incr unloaded
      }
    }
    set faults {}
    if {[llength $found]} {
      lappend faults "[llength $found] reader messages: [some $found]"
    }
    if {[llength $unannotated]} {
      lappend faults "[llength $unannotated] drivers with loads not annotated: [some $unannotated]"
    }
    verdict [expr {[llength $faults] == 0}] spef \
      [expr {[llength $faults] ? [join $faults "; "] : "every net names a net of the netlist, every loaded driver annotated ($unloaded drivers without load left out)"}]
  } else {
    verdict 0 spef "not read, [expr {$linked ? "the view is missing" : "no netlist"}]"
  }
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# The constraints are checked for the objects that they name, not timed, so
# ideal clocks serve and both modes can be read into one session.
foreach mode $modes {
  check sdc_$mode {
    if {!$linked || ![have sdc_$mode]} {
      verdict 0 sdc_$mode "not read, [expr {$linked ? "the view is missing" : "no netlist"}]"
      return
    }
    set found [messages {read_sdc [dict get $files sdc_$mode]}]
    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    set faults {}
    if {[llength $found]} {
      lappend faults "[llength $found] messages: [some $found]"
    }
    if {"core_clk" ni $clocks} {
      lappend faults "no core_clk"
    }
    verdict [expr {[llength $faults] == 0}] sdc_$mode \
      [expr {[llength $faults] ? [join $faults "; "] : "read without a message, clocks [join $clocks {, }]"}]
  }
}

# --------------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------------

# Structures defined, with their element counts, and structures referenced.
proc gds_structures {file} {
  set handle [open $file rb]
  set data [read $handle]
  close $handle
  set size [string length $data]
  set offset 0
  set defined {}
  set referenced {}
  set current ""
  set ended 0
  while {$offset + 4 <= $size} {
    binary scan $data @${offset}Sucu length type
    if {$length < 4} {
      error "record of length $length at byte $offset"
    }
    switch -- $type {
      6 {
        set current [string trimright [string range $data [expr {$offset + 4}] [expr {$offset + $length - 1}]] \0]
        dict set defined $current 0
      }
      18 {
        dict incr referenced [string trimright [string range $data [expr {$offset + 4}] [expr {$offset + $length - 1}]] \0]
      }
      8 - 9 - 10 - 11 - 12 - 21 - 45 {
        dict incr defined $current
      }
      4 {
        set ended 1
        break
      }
    }
    incr offset $length
  }
  if {!$ended} {
    error "no ENDLIB record"
  }
  return [list $defined $referenced]
}

check gds {
  if {[have gds]} {
    if {[catch {gds_structures [dict get $files gds]} result]} {
      verdict 0 gds "not read: $result"
    } else {
      lassign $result defined referenced
      set tops {}
      dict for {name count} $defined {
        if {![dict exists $referenced $name]} {
          lappend tops $name
        }
      }
      set undefined {}
      set unmerged {}
      set unknown {}
      set empty {}
      dict for {name count} $referenced {
        if {![dict exists $defined $name]} {
          if {$name in $srams} {
            lappend undefined $name
          } elseif {$name in $kit_cells} {
            lappend unmerged $name
          } else {
            lappend unknown $name
          }
        } elseif {[dict get $defined $name] == 0} {
          lappend empty $name
        }
      }
      set faults {}
      if {$tops ne [list $level]} {
        lappend faults "top cells [some $tops], not $level alone"
      }
      if {[llength $unmerged]} {
        lappend faults "kit cells without their layout [some $unmerged]"
      }
      if {[llength $unknown]} {
        lappend faults "referenced without a definition [some $unknown]"
      }
      if {[llength $empty]} {
        lappend faults "empty [some $empty]"
      }
      set detail "top $level, [dict size $defined] structures"
      if {[dict exists $defined rs_slice] && $level eq "rs_engine"} {
        append detail ", rs_slice with [dict get $defined rs_slice] elements"
      }
      append detail ", every referenced cell defined"
      if {[llength $undefined]} {
        append detail " but the kit's SRAMs [join $undefined {, }], which have no layout in the kit"
      }
      verdict [expr {[llength $faults] == 0}] gds [expr {[llength $faults] ? [join $faults "; "] : $detail}]
    }
  } else {
    verdict 0 gds "not read, the view is missing"
  }
}

finish
