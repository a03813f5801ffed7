# ==========================================================================
# place_pins_rs_slice.tcl -- slice ports on the spine-facing edge
# ==========================================================================

source flow/place_pins.tcl

# The slice is drawn as the south-west copy, whose spine lies to the east.
# The east copies are mirrored (FN) at the top, so their ports face west.
set edge  east
set layer M6

set block [ord::get_db_block]
set ports [signal_ports]

# --------------------------------------------------------------------------
# Order from south to north
# --------------------------------------------------------------------------

# Data bytes interleave input and output as on the top's south edge. The
# south half carries bytes 0 to 7 and the coefficients of rows 0 and 1,
# whose banks are in the south half, and the north half the rest. Control,
# clock and test ports sit in the band between the halves.
set inputs       [port_bits $ports in_data]
set outputs      [port_bits $ports out_data]
set coefficients [port_bits $ports coef_value]
set bytes        [expr {[llength $inputs] / 8}]

set control {}
foreach port [lsort -dictionary $ports] {
  if {$port ni [concat $inputs $outputs $coefficients]} {
    lappend control $port
  }
}

set order [concat \
  [byte_run $inputs $outputs 0 [expr {$bytes / 2}]] \
  [lrange $coefficients 0 [expr {2 * 16 - 1}]] \
  $control \
  [lrange $coefficients [expr {2 * 16}] end] \
  [byte_run $inputs $outputs [expr {$bytes / 2}] $bytes]]

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

set core [$block getCoreArea]
edge_run $order $layer $edge [microns [$core yMin]] [microns [$core yMax]]
