# ==========================================================================
# parasitic_annotation.tcl -- loaded drivers without parasitics per corner
# ==========================================================================

# A driver without parasitics counts only where its net has loads: unread
# inputs and the tree's dummy loads have none.
proc loaded {name} {
  set pin [get_pins -quiet $name]
  set nets [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  foreach net $nets {
    if {$net eq "NULL"} {
      continue
    }
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other direction] eq "input"} {
        return 1
      }
    }
  }
  return 0
}

# Writes PREFIX_CORNER_unannotated.rpt and gives each corner a verdict.
proc check_annotation {corners prefix} {
  foreach corner $corners {
    set file ${prefix}_${corner}_unannotated.rpt
    report_parasitic_annotation -name $corner -report_unannotated > $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    set partial 0
    set unannotated {}
    set section ""
    foreach line [split $text \n] {
      if {[regexp {Found \d+ unannotated drivers} $line]} {
        set section whole
      } elseif {[regexp {Found (\d+) partially unannotated drivers} $line -> partial]} {
        set section partial
      } elseif {$section eq "whole" && [regexp {^ (\S+)$} $line -> name] && [loaded $name]} {
        lappend unannotated $name
      }
    }
    verdict [expr {[llength $unannotated] == 0 && $partial == 0}] parasitics/$corner \
      [format "%d loaded drivers and %d partly annotated nets without parasitics%s" \
        [llength $unannotated] $partial \
        [expr {[llength $unannotated] ? ": [lrange $unannotated 0 2]" : ""}]]
  }
}
