# ==========================================================================
# timer_libraries.tcl -- ASAP7 standard cell views for sign-off timing
# ==========================================================================

set kit_lib     $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lib_release {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}

# The clock gate's only CLK to GCLK arc has a condition on ENA and SE, so a
# gate held open by scan_en in shift mode passes no rising edge and its
# registers get no clock arrival. The timer reads a copy of the sequential
# views without that condition, written into FOLDER/liberty.
proc timer_view {file folder} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$count == 0} {
    return $file
  }
  file mkdir $folder/liberty
  set copy $folder/liberty/[file tail $file]
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  return $copy
}

proc read_cells {corner folder} {
  global kit_lib lib_release
  foreach vt {R L SL} {
    dict for {group release} $lib_release {
      set file [glob $kit_lib/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${release}.lib*]
      if {$group eq "SEQ"} {
        set file [timer_view $file $folder]
      }
      read_liberty -corner $corner $file
    }
  }
}
