# ==========================================================================
# floorplan.tcl -- scan netlist, outline, macros, rows and taps
# ==========================================================================

source flow/common.tcl
source flow/scan.tcl

load_design $build/1_synth.v

# --------------------------------------------------------------------------
# Scan flops
# --------------------------------------------------------------------------

# Swapped ahead of sizing, so that the outline counts the scan flops' area.
scan_swap

# --------------------------------------------------------------------------
# Outline and macros
# --------------------------------------------------------------------------

source [dict get {
  rs_slice  flow/floorplan_rs_slice.tcl
  rs_engine flow/floorplan_rs_engine.tcl
} $level]

# --------------------------------------------------------------------------
# Taps
# --------------------------------------------------------------------------

# Every row segment beside a macro gets a tap at each end, which keeps the
# short rows within the kit's tap distance.
tapcell \
  -distance       25 \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------

report_design_area

write_db $build/2_floorplan.odb
