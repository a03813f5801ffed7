# ==========================================================================
# common.tcl -- ASAP7 libraries, corners and parasitics
# ==========================================================================

set level     $::env(LEVEL)
set build     $::env(BUILD)
set kit       $::env(FLOW_HOME)/platforms/asap7
set kit_lib   $kit/lib/NLDM
set sdc_file  constraints/${level}_func.sdc
set abstract  [file dirname $build]/rs_slice/abstract

if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}
file mkdir $build/reports $build/logs

# --------------------------------------------------------------------------
# Corners
# --------------------------------------------------------------------------

# One session holds one corner when CORNERS names one, as the block views need.
set corners {ss ff}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
set kit_corner  {ss SS tt TT ff FF}
set lib_release {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}

# The kit's fast views group the XOR and half-adder arcs apart from the slow
# views, and some carry timing groups on outputs: both warnings are muted.
suppress_message STA 1111
suppress_message STA 1212

define_corners {*}$corners
foreach corner $corners {
  set tag [dict get $kit_corner $corner]
  foreach vt {R L SL} {
    dict for {group release} $lib_release {
      read_liberty -corner $corner [glob $kit_lib/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_${release}.lib*]
    }
  }

  # SRAMs have one typical view, which serves every corner.
  read_liberty -corner $corner $kit_lib/fakeram7_64x256.lib
  if {$level eq "rs_engine"} {
    read_liberty -corner $corner $kit_lib/fakeram7_128x64.lib
    read_liberty -corner $corner $abstract/rs_slice_${corner}.lib
  }
}

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

set site       asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set top_signal_layer [dict get {rs_slice M6 rs_engine M7} $level]

proc microns {value} {
  return [expr {double($value) / [ord::microns_to_dbu 1]}]
}

# Reads a netlist with its physical views, or a database, and applies the
# settings that need a design.
proc load_design {file} {
  global kit level abstract

  if {[file extension $file] eq ".v"} {
    read_lef $kit/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
      read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $kit/lef/fakeram7_64x256.lef
    if {$level eq "rs_engine"} {
      read_lef $kit/lef/fakeram7_128x64.lef
      read_lef $abstract/rs_slice.lef
    }
    read_verilog $file
    link_design $level
  } else {
    read_db $file
  }

  # Same bar as the kit's flow, plus the flops that have no scan twin.
  set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFL* DFFASRHQN* SDFL* DHL* DLL* ICGx*DC_*
  }

  source $kit/setRC.tcl

  # The kit gives M8 and M9 no resistance, which stops drop analysis.
  set_layer_rc -layer M8 -resistance 8.4E-03
  set_layer_rc -layer M9 -resistance 8.9E-03

  # Clock trunks run on M5, at a third of the kit's clock wire resistance.
  set_wire_rc -clock -layer M5
}

# Hold repair. At the top the kit's HB delay cells, which the platform's
# bar on *xp* cells leaves out, are freed for it alone: HB4xp67 gives about
# 35 ps at FF, where a BUFx2 gives 13 to 15, so one cell does the work of
# two or three buffers. On the tree stage's database of 1.0's placement
# the hold cells fell from 3,121 to 2,091. The slice keeps the buffers
# with which it was signed off.
proc repair_hold {args} {
  global level
  set cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
  if {$level eq "rs_engine"} {
    unset_dont_use $cells
  }
  repair_timing -hold {*}$args
  if {$level eq "rs_engine"} {
    set_dont_use $cells
  }
}
